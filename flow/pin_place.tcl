# ----------------------------------------------------------------------------
# pin_place.tcl    Port placement by interface and edge
# ----------------------------------------------------------------------------

# PHY on the north edge, fabric on the south, APB, reset and test on the
# west. Horizontal edges take met2 pins and vertical edges met3 pins.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_left + $core_right) / 2.0}]

# Ports of a group in bus order: data bits first, then the controls
proc ports_matching {block patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend group [$bterm getName] }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  if {![llength $names]} { utl::error FLW 911 "no port matches $patterns" }
  return $names
}

# Spread pins evenly over [from, to] along an edge, on the layer's tracks.
# A clock given as {name position} takes the slot nearest its position.
proc place_row {edge names from to {clock {}}} {
  set count [expr {[llength $names] + ([llength $clock] ? 1 : 0)}]
  set step  [expr {($to - $from) / double($count)}]
  set slots {}
  for {set i 0} {$i < $count} {incr i} { lappend slots [expr {$from + ($i + 0.5) * $step}] }
  if {[llength $clock]} {
    lassign $clock clock_name clock_position
    set nearest 0
    for {set i 1} {$i < $count} {incr i} {
      if {abs([lindex $slots $i] - $clock_position) < abs([lindex $slots $nearest] - $clock_position)} { set nearest $i }
    }
    set slots [lreplace $slots $nearest $nearest]
    place_one $edge $clock_name $clock_position
  }
  foreach name $names position $slots { place_one $edge $name $position }
}

proc place_one {edge name position} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set die_top   [expr {[[$block getDieArea] yMax] / double($dbu)}]
  switch $edge {
    north { set layer met2; set pitch 0.46; set offset 0.23 }
    south { set layer met2; set pitch 0.46; set offset 0.23 }
    west  { set layer met3; set pitch 0.68; set offset 0.34 }
    east  { set layer met3; set pitch 0.68; set offset 0.34 }
  }
  set position [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
  switch $edge {
    north { set location [list $position $die_top];   set size {0.28 2.0} }
    south { set location [list $position 0];           set size {0.28 2.0} }
    west  { set location [list 0 $position];           set size {2.0 0.3} }
    east  { set location [list $die_right $position];  set size {2.0 0.3} }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Clock entry points
# ----------------------------------------------------------------------------

# clk_ltx and clk_lrx enter above the gap between the two columns of their
# buffer, which leads down to channel B; clk_core enters mid-south.
proc column_gap_middle {block dbu pattern} {
  set lefts {}
  set width 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} continue
    lappend lefts [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set width [expr {[[$inst getBBox] getDX] / double($dbu)}]
  }
  set columns [lsort -real -unique $lefts]
  if {[llength $columns] != 2} { utl::error FLW 912 "expected two SRAM columns matching $pattern" }
  return [expr {([lindex $columns 0] + $width + [lindex $columns 1]) / 2.0}]
}

set ltx_x [column_gap_middle $block $dbu {u_replay\W+bank}]
set lrx_x [column_gap_middle $block $dbu {u_reorder\W+bank}]

# ----------------------------------------------------------------------------
# North: PHY
# ----------------------------------------------------------------------------

place_row north [ports_matching $block {phy_tx_data* phy_tx_start phy_tx_valid}] \
  $core_left $core_middle [list clk_ltx $ltx_x]
place_row north [ports_matching $block {phy_rx_data* phy_rx_start phy_rx_valid}] \
  $core_middle $core_right [list clk_lrx $lrx_x]

# ----------------------------------------------------------------------------
# South: fabric
# ----------------------------------------------------------------------------

place_row south [ports_matching $block {fab_in_data* fab_in_valid fab_in_ready}] \
  $core_left $core_middle
place_row south [ports_matching $block {fab_out_data* fab_out_valid fab_out_ready}] \
  $core_middle $core_right
place_one south clk_core $core_middle

# ----------------------------------------------------------------------------
# West: test, reset and APB
# ----------------------------------------------------------------------------

# Test ports in the north part of the edge, then rst_n and the APB ports,
# with clk_apb in the middle of the APB group.
set test_ports [ports_matching $block {test_mode scan_en scan_in* scan_out*}]
set apb_ports  [ports_matching $block {rst_n apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot* apb_prdata* apb_pready apb_pslverr apb_irq}]
set west_split [expr {$core_top - ($core_top - $core_bottom) * [llength $test_ports] / double([llength $test_ports] + [llength $apb_ports])}]

place_row west [lreverse $test_ports] $west_split $core_top
place_row west [lreverse $apb_ports] $core_bottom $west_split \
  [list clk_apb [expr {($core_bottom + $west_split) / 2.0}]]
