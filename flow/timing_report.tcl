# ----------------------------------------------------------------------------
# timing_report.tcl    Slack per clock at the slow corner
# ----------------------------------------------------------------------------

# Usage: make -C $FLOW_HOME run RUN_SCRIPT=flow/timing_report.tcl with
# REPORT_STAGE (3_place, for example) in the environment. Before the tree,
# clocks are ideal and parasitics are estimated from placement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

set corner slow
set report_dir $::env(REPORTS_DIR)
set summary [open $report_dir/$::env(REPORT_STAGE)_timing_summary.txt w]

# ----------------------------------------------------------------------------
# Slack per capture clock and check
# ----------------------------------------------------------------------------

# Every endpoint's worst path, grouped by the clock that captures it and by
# the kind of check (setup, recovery, output, crossing bound).
set paths [find_timing_paths -corner $corner -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set stats {}
foreach path $paths {
  set slack [get_property $path slack]
  set clock [get_property $path endpoint_clock]
  set clock [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_property $clock name]}]
  set kind  [$path check_role]
  if {[$path is_path_delay]} { set kind bound }
  if {[$path is_output_delay]} { set kind output }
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

puts $summary [format "%-10s %-7s %10s %12s %9s %9s" clock check "WNS (ns)" "TNS (ns)" failing endpoints]
foreach key [lsort [dict keys $stats]] {
  lassign $key clock kind
  lassign [dict get $stats $key] worst total failing count
  puts $summary [format "%-10s %-7s %10.3f %12.3f %9d %9d" $clock $kind $worst $total $failing $count]
}
puts $summary ""
puts $summary "worst slack [format %.3f [worst_slack -corner $corner -max]] ns"
puts $summary "total negative slack [format %.3f [total_negative_slack -corner $corner -max]] ns"
close $summary

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end > $report_dir/$::env(REPORT_STAGE)_timing_endpoints.txt
report_checks -corner $corner -path_delay max -group_path_count 3 \
  -fields {slew cap fanout} -digits 3 > $report_dir/$::env(REPORT_STAGE)_timing_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/$::env(REPORT_STAGE)_electrical.txt

puts [exec cat $report_dir/$::env(REPORT_STAGE)_timing_summary.txt]
