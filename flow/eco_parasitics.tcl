# ----------------------------------------------------------------------------
# eco_parasitics.tcl    Extraction and electrical counts around the ECO
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set stage $::env(ECO_STAGE)

# Extraction reorders the routed wires in the database, and the detailed
# router then reads diagonal segments in them (DRT-1010), so it runs in a
# session of its own. Each corner is extracted with the kit's rules for
# it, maximum RC at slow and minimum at fast, as sign-off extracts them.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {corner extreme} {slow max fast min} {
  extract_parasitics -ext_model_file $rules.$extreme.calibre
  write_spef $::env(RESULTS_DIR)/eco_${stage}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_${stage}_$corner.spef
}

# Pins over their limit at ss, counted as sign-off counts them (antenna
# diode pins included)
set counts {}
foreach check {max_slew max_capacitance max_fanout} {
  set report $::env(REPORTS_DIR)/eco_${stage}_$check.rpt
  report_check_types -scenes slow -$check -violators > $report
  set channel [open $report]
  lappend counts [regexp -all -line {VIOLATED} [read $channel]]
  close $channel
}
puts "ECO $stage at ss: slew [lindex $counts 0], capacitance [lindex $counts 1], fanout [lindex $counts 2]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
