# ----------------------------------------------------------------------------
# post_cts.tcl    Constraints on the built tree, then timing repair
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival at the port registers, which only
# exists once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(RIVERTON_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
