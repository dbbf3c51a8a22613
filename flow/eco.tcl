# ----------------------------------------------------------------------------
# eco.tcl    Antenna fixes on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Violations as the router's checker reads them
# ----------------------------------------------------------------------------

# For each violating pin, the net and the largest ratio over its limit
set before $::env(REPORTS_DIR)/eco_antennas_before.log
check_antennas -report_file $before
set violations {}
set channel [open $before]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
    set pin [string map {\\ {}} $name]
  } elseif {[regexp {(?:Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> ratio]} {
  } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required] && $pin ne ""} {
    set excess [expr {$ratio / max($required, 1.0)}]
    set deficit [expr {$ratio - $required}]
    if {![dict exists $violations $pin] || [lindex [dict get $violations $pin] 1] < $excess} {
      dict set violations $pin [list $net $excess $deficit]
    }
  }
}
close $channel
puts "ECO antenna pins: [dict size $violations]"

# Gate area of each input pin, from the cell LEF
set gate_area {}
set channel [open $::env(SC_LEF)]
foreach line [split [read $channel] \n] {
  if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
  if {[regexp {^\s+PIN\s+(\S+)} $line -> lef_pin]} continue
  if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} { dict set gate_area $macro/$lef_pin $area }
}
close $channel

if {[dict size $violations] == 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  return
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
set touched {}
set added   {}

# A pin a little over its limit gets diodes beside it. The metal side-area
# limit of sky130 rises by about 400 for each um2 of diffusion on the net,
# so a diode_2 (0.4347 um2) buys 174; the count carries a margin of 30%
# for the new wire. A pin further over gets a buffer beside it, whose
# larger input gate takes the long wire; the gate itself then sees only
# the buffer's short output wire. One gate's ratio of 2.7 times its limit
# on met5 needed about 30 diodes (run flow_6).
set diode_limit  8
set diode_gain   174.0
set margin       1.3
set buffer_cells {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8
                  sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]

set index 0
dict for {pin violation} $violations {
  lassign $violation net_name excess deficit
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 951 "antenna pin $pin is not in the database"
  }
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set diodes [expr {int(ceil($deficit * $margin / $diode_gain))}]
  if {$diodes <= $diode_limit} {
    for {set i 0} {$i < $diodes} {incr i} {
      set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_[incr index]]
      [$diode findITerm DIODE] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      lappend added $diode
    }
    dict set touched [$net getName] 1
    puts "ECO $pin: $diodes diodes (ratio [format %.2f $excess] of its limit)"
    continue
  }
  set pin_area [dict get $gate_area [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
  set chosen [lindex $buffer_cells end]
  foreach cell $buffer_cells {
    if {[dict get $gate_area $cell/A] >= $pin_area * $excess * $margin} {
      set chosen $cell
      break
    }
  }
  set name eco_antenna_buffer_[incr index]
  insert_buffer -buffer_cell $chosen -net [get_nets [$net getName]] -load_pins [get_pins $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    utl::error FLW 954 "buffer $name was not inserted"
  }
  lappend added $buffer
  dict set touched [$net getName] 1
  dict set touched [[[$buffer findITerm X] getNet] getName] 1
  puts "ECO $pin: $chosen (ratio [format %.2f $excess] of its limit)"
}

# Only the new cells move: every other placed cell is locked around the
# legalization, since a moved neighbour would keep its old wires.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# The changed nets alone lose their wires and are routed again.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "ECO nets routed again: $rerouted"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route, fill and write
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_after.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
