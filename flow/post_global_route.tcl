# ----------------------------------------------------------------------------
# post_global_route.tcl    Trees balanced on global routes, repair, antennas
# ----------------------------------------------------------------------------

# Trees balanced on placement estimates came out with 0.82 ns of clk_core
# skew once routed, against 0.45 at the tree (run flow_6), so their cells
# are sized up and their clusters padded again on the global routes' own
# parasitics.
set ::balance_parasitics global_routing
source [file dirname [info script]]/clock_balance.tcl

# Slew and load are repaired again, with scan_en and test_mode freed from
# their case analysis as after the tree. The load margin is 40%: the
# antenna jumpers and diodes that follow left ten drivers up to 45% over
# their limit at sign-off (worst 270.7 fF against 186.8, run flow_6). The
# padding moves capture clocks later, so hold is repaired again. Both
# repairs read placement estimates, and run inside the incremental route:
# after the padding, the resizer stopped on the global routes' parasitics
# (EST-0104), and legalizing its edits afterwards crashed the router.
global_route -start_incremental
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin 40
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min

# The margin leaves room for the detailed routes, which run longer than
# the global ones; each repair after detailed routing costs another route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
