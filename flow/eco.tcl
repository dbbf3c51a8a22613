# ----------------------------------------------------------------------------
# eco.tcl    Antenna fixes on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file dirname [info script]]/eco_names.tcl

# ----------------------------------------------------------------------------
# Violations as the router's checker reads them
# ----------------------------------------------------------------------------

set before $::env(REPORTS_DIR)/eco_antennas_before.log
check_antennas -report_file $before

set violations {}
set channel [open $before]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
    dict set violations $pin $net
  }
}
close $channel
puts "ECO antenna pins: [dict size $violations]"

# ECO_ANTENNA=0 writes the database with its names mended only.
if {[info exists ::env(ECO_ANTENNA)] && $::env(ECO_ANTENNA) eq "0"} {
  set violations {}
}

# ----------------------------------------------------------------------------
# Buffer beside each violating gate
# ----------------------------------------------------------------------------

# The long wire then ends on a buffer of larger gate area, and the gate
# that broke the rule sees only the buffer's short output wire. Diodes
# beside these pins did not clear them in the flow's five rounds.
if {[dict size $violations] > 0} {
remove_fillers
global_route -start_incremental

set touched {}
set index 0
dict for {pin net_name} $violations {
  set pin   [string map {\\ {}} $pin]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 951 "antenna pin $pin is not in the database"
  }
  lassign [[$iterm getInst] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set net [[$iterm getNet] getName]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -net [get_nets $net] \
    -load_pins [get_pins $pin] -location $location \
    -buffer_name eco_antenna_$index -net_name eco_antenna_net_$index
  lappend touched $net eco_antenna_net_$index
  incr index
}

detailed_placement
check_placement -verbose

# Touched nets are routed again from scratch.
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route, fill and write
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_after.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
