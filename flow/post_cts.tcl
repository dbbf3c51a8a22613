# ----------------------------------------------------------------------------
# post_cts.tcl    Constraints on the built tree, then timing repair
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival at the port registers, which only
# exists once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(RIVERTON_SDC)
estimate_parasitics -placement

# Branch balancing ahead of repair
source [file dirname [info script]]/clock_balance.tcl

# The tree hook moves every clock gate to its clock pin, up to 2 mm from
# the logic that computes its enable, so those nets are buffered again
# (one had a 4.3 ns slew and failed the gating check by 0.34 ns). scan_en
# and test_mode reach the moved gates too, and are freed from their case
# analysis for this repair: held, they kept 2.3 ns of slew at the gates'
# SCE pins to sign-off (run flow_6).
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# Setup, then hold with HOLD_SLACK_MARGIN at both corners. The fast corner
# sets the hold fixes, among them the delay on the PHY receive inputs, whose
# window opens 1.0 ns after the clock pin while the tree adds up to 3.0 ns.
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
