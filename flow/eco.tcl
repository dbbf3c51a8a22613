# ----------------------------------------------------------------------------
# eco.tcl    Antenna and electrical fixes on the routed database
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
# Edits
# ----------------------------------------------------------------------------

# ECO_REPAIR=0 leaves out the electrical repair.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]

if {[dict size $violations] > 0 || $repair} {
remove_fillers
global_route -start_incremental

# Masters and net pins before the edits
set master_before {}
foreach inst [$block getInsts] { dict set master_before [$inst getName] [[$inst getMaster] getName] }
set pins_before {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  dict set pins_before [$net getName] [lsort $pins]
}

# A buffer beside each gate that breaks the antenna rule. The long wire then
# ends on a buffer of larger gate area, and the gate sees only the buffer's
# short output wire. Diodes beside these pins did not clear them in the
# flow's five rounds.
set index 0
dict for {pin net_name} $violations {
  set pin   [string map {\\ {}} $pin]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 951 "antenna pin $pin is not in the database"
  }
  lassign [[$iterm getInst] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -net [get_nets [[$iterm getNet] getName]] \
    -load_pins [get_pins $pin] -location $location \
    -buffer_name eco_antenna_$index -net_name eco_antenna_net_$index
  incr index
}

# The tree hook moved the clock gates to the clock pins after the
# placement repair, and the later repairs left scan_en alone under its
# case analysis, so its wires to the gates' SCE pins reached 2.3 ns of slew
# at ss (sign-off of run flow_6). The repair runs here with the test inputs
# free, at the flow's margins.
if {$repair} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
}

# Only new and resized cells move: every other placed cell is locked around
# the legalization, since a moved neighbour would keep its old wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $master_before $name] || [dict get $master_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "ECO changed cells: [llength $changed]"

# Nets of changed cells and nets whose pins changed are routed again.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr rerouted }
}
puts "ECO nets routed again: $rerouted"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route, fill and write
# ----------------------------------------------------------------------------

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. The pin is read back from this stage's log, its
# net's wires are destroyed too, and the route is run again.
set stage_log $::env(LOG_DIR)/6_0_eco.log
for {set attempt 0} {$attempt < 8} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1}]} {
    break
  }
  set channel [open $stage_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {[llength $pins] == 0} {
    utl::error FLW 952 "detailed route failed without a pin access error"
  }
  set pin      [lindex $pins end]
  set divider  [string last / $pin]
  set inst     [$block findInst [string range $pin 0 [expr {$divider - 1}]]]
  set iterm    NULL
  if {$inst ne "NULL"} { set iterm [$inst findITerm [string range $pin [expr {$divider + 1}] end]] }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 953 "no net at $pin"
  }
  puts "ECO routes the net at $pin again"
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  global_route -start_incremental
  global_route -end_incremental
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_after.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
