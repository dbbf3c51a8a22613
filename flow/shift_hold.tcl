# ----------------------------------------------------------------------------
# shift_hold.tcl    Hold repair in shift mode on the built tree
# ----------------------------------------------------------------------------

# Usage: make -C $FLOW_HOME run RUN_SCRIPT=flow/shift_hold.tcl, with
# SHIFT_STAGE (4_cts) and SHIFT_SDC in the environment; the stage's database
# is rewritten. Shift runs every domain on one test clock, so paths between
# domains, which the functional constraints leave without a hold check, are
# timed for hold there. The scan flip-flops' D checks carry no condition on
# SCE, so a crossing's first stage is held to them even while it shifts. The
# repair runs in a session of its own, because the two modes' clocks share
# their ports.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SHIFT_STAGE).odb

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# After global routing the trees are balanced again and capture clocks move,
# so shift hold is repaired a second time on the global routes (one path
# missed by 4 ps at ff in sign-off of run final_1). The new buffers are
# routed incrementally, and the parasitics inside the incremental routing
# are placement estimates, as in flow/post_global_route.tcl.
set routed [expr {$::env(SHIFT_STAGE) eq "5_1_grt"}]
if {$routed} {
  estimate_parasitics -global_routing
  report_worst_slack -min
  global_route -start_incremental
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
  report_worst_slack -min
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

source [file dirname [info script]]/legalize.tcl
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

if {$routed} {
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -min
write_db $::env(RESULTS_DIR)/$::env(SHIFT_STAGE).odb
