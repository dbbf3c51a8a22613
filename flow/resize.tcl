# ----------------------------------------------------------------------------
# resize.tcl    Buffers and case analysis before design repair
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

# ----------------------------------------------------------------------------
# Test inputs freed for the repair
# ----------------------------------------------------------------------------

# repair_design leaves nets under case analysis alone, and scan_en and
# test_mode, held by it, reach every scan flip-flop, clock gate and reset
# synchronizer. They are freed for this step so that the repair buffers them
# for slew and capacitance; later steps read the constraints with the case
# analysis again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ----------------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------------

# The flow buffers ports before the chains are stitched, when scan_in is
# still unread and scan_out tied off, so these ports get their buffers here.
proc port_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inward {block point distance} {
  set core [$block getCoreArea]
  lassign $point x y
  set x [expr {max([$core xMin] + $distance, min($x, [$core xMax] - $distance))}]
  set y [expr {max([$core yMin] + $distance, min($y, [$core yMax] - $distance))}]
  return [list $x $y]
}

# Buffers are made in the database, which the timer follows.
proc add_buffer {block master name input output location} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set scan_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} continue
  set net [$bterm getNet]
  set name [string map {[ _ ] _} [$bterm getName]]
  set location [inward $block [port_center $bterm] [expr {20 * $dbu}]]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    set inner [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $loads { $iterm disconnect; $iterm connect $inner }
    add_buffer $block $buffer port_buffer_$name $net $inner $location
  } else {
    # The port keeps its net, whose name the netlist gives the port.
    set inner [odb::dbNet_create $block ${name}_driver]
    foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $inner }
    add_buffer $block $buffer port_buffer_$name $inner $net $location
  }
  incr scan_buffers
}
puts "Scan port buffers: $scan_buffers"

# ----------------------------------------------------------------------------
# SRAM pin buffers
# ----------------------------------------------------------------------------

# Each SRAM signal pin gets a buffer just outside the macro's halo. Without
# it, long wires reach the pins: din and addr slew exceeded the limit, dout
# exceeded the macro's load limit, and six met4 wires into the pins broke
# the antenna rule with diodes beside them (run flow_4).
proc pin_side_location {block inst iterm offset} {
  set macro [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distance [dict create \
    west  [expr {$x - [$macro xMin]}] \
    east  [expr {[$macro xMax] - $x}] \
    south [expr {$y - [$macro yMin]}] \
    north [expr {[$macro yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  switch $side {
    west  { set x [expr {[$macro xMin] - $offset}] }
    east  { set x [expr {[$macro xMax] + $offset}] }
    south { set y [expr {[$macro yMin] - $offset}] }
    north { set y [expr {[$macro yMax] + $offset}] }
  }
  return [inward $block [list $x $y] $offset]
}

set sram_buffers 0
set offset [expr {14 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  set prefix [string map {\\ {} . _ [ _ ] _} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [regexp {^clk} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name ${prefix}_[string map {[ _ ] _} $pin]
    set location [pin_side_location $block $inst $iterm $offset]
    if {[$iterm isInputSignal]} {
      # A tied pin needs no buffer.
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq "" || [regexp {__conb_} [[[$driver getInst] getMaster] getName]]} continue
      set inner [odb::dbNet_create $block ${name}_pin]
      $iterm disconnect
      $iterm connect $inner
      add_buffer $block $buffer sram_buffer_$name $net $inner $location
    } else {
      if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} continue
      set outer [odb::dbNet_create $block ${name}_load]
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        $other disconnect
        $other connect $outer
      }
      foreach bterm [$net getBTerms] { $bterm disconnect; $bterm connect $outer }
      add_buffer $block $buffer sram_buffer_$name $net $outer $location
    }
    incr sram_buffers
  }
}
puts "SRAM pin buffers: $sram_buffers"

# The new cells join the power nets and the timer's netlist.
global_connect
estimate_parasitics -placement
