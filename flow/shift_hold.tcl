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
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

source [file dirname [info script]]/legalize.tcl
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
write_db $::env(RESULTS_DIR)/$::env(SHIFT_STAGE).odb
