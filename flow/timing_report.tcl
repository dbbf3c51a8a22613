# ----------------------------------------------------------------------------
# timing_report.tcl    Slack per clock at the slow and fast corners
# ----------------------------------------------------------------------------

# Usage: make -C $FLOW_HOME run RUN_SCRIPT=flow/timing_report.tcl with
# REPORT_STAGE (3_place, for example) in the environment, and REPORT_SDC to
# time a mode other than the stage's own constraints (the shift mode's SDC).
# Before the tree, clocks are ideal; parasitics are estimated from placement
# up to global routing and extracted with the platform's rules once the
# design is routed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb

set stage [string index $::env(REPORT_STAGE) 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
if {[info exists ::env(REPORT_SDC)] && $::env(REPORT_SDC) ne ""} {
  read_sdc $::env(REPORT_SDC)
  set mode [lindex [split [file rootname [file tail $::env(REPORT_SDC)]] _] end]
} else {
  read_sdc $::env(RESULTS_DIR)/$::env(REPORT_STAGE).sdc
  set mode func
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Extraction fills the database, not the timer, so its SPEF is read back.
if {$stage >= 5 && $::env(REPORT_STAGE) ne "5_1_grt"} {
  set spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

set report_dir $::env(REPORTS_DIR)
set summary [open $report_dir/$::env(REPORT_STAGE)_${mode}_timing_summary.txt w]

# ----------------------------------------------------------------------------
# Slack per capture clock and check
# ----------------------------------------------------------------------------

# Every endpoint's worst path, grouped by the clock that captures it and by
# the kind of check (setup, hold, recovery, removal, output, crossing bound):
# late paths at the slow corner, early paths at the fast one.
puts $summary [format "%-6s %-10s %-9s %10s %12s %9s %9s" corner clock check "WNS (ns)" "TNS (ns)" failing endpoints]
foreach {corner delay} {slow max fast min} {
  set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set stats {}
  foreach path $paths {
    set slack [get_property $path slack]
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_property $clock name]}]
    set kind  [$path check_role]
    if {[$path is_path_delay]} { set kind bound }
    if {[$path is_output_delay]} { set kind output_$delay }
    set key "$clock $kind"
    if {![dict exists $stats $key]} { dict set stats $key [list $slack 0.0 0 0] }
    lassign [dict get $stats $key] worst total failing count
    set worst [expr {min($worst, $slack)}]
    incr count
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set stats $key [list $worst $total $failing $count]
  }
  foreach key [lsort [dict keys $stats]] {
    lassign $key clock kind
    lassign [dict get $stats $key] worst total failing count
    puts $summary [format "%-6s %-10s %-9s %10.3f %12.3f %9d %9d" $corner $clock $kind $worst $total $failing $count]
  }
}
puts $summary ""
puts $summary "worst setup slack [format %.3f [worst_slack -corner slow -max]] ns"
puts $summary "total negative setup slack [format %.3f [total_negative_slack -corner slow -max]] ns"
puts $summary "worst hold slack [format %.3f [worst_slack -corner fast -min]] ns"
puts $summary "total negative hold slack [format %.3f [total_negative_slack -corner fast -min]] ns"
close $summary

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end > $report_dir/$::env(REPORT_STAGE)_${mode}_timing_endpoints.txt
report_checks -corner slow -path_delay max -group_path_count 3 \
  -fields {slew cap fanout} -digits 3 > $report_dir/$::env(REPORT_STAGE)_${mode}_timing_paths.txt
report_checks -corner fast -path_delay min -group_path_count 3 \
  -fields {slew cap fanout} -digits 3 > $report_dir/$::env(REPORT_STAGE)_${mode}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/$::env(REPORT_STAGE)_${mode}_electrical.txt

puts [exec cat $report_dir/$::env(REPORT_STAGE)_${mode}_timing_summary.txt]
