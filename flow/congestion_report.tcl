# ----------------------------------------------------------------------------
# congestion_report.tcl    Global routing overflow of a placed database
# ----------------------------------------------------------------------------

# Usage: make -C $FLOW_HOME run RUN_SCRIPT=flow/congestion_report.tcl with
# REPORT_STAGE in the environment. The placed database has no clock tree, so
# this estimates the signal routing only.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
source $::env(FASTROUTE_TCL)
source [file dirname [info script]]/global_route.tcl

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_congestion.rpt
