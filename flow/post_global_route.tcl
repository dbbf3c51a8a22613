# ----------------------------------------------------------------------------
# post_global_route.tcl    Antenna repair on the global routes
# ----------------------------------------------------------------------------

# The margin leaves room for the detailed routes, which run longer than
# the global ones; each repair after detailed routing costs another route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
