# ----------------------------------------------------------------------------
# floorplan_check.tcl    Placed design held to the floorplan targets
# ----------------------------------------------------------------------------

# Usage: openroad -exit scripts/floorplan_check.tcl, with CHECK_PLACED (the
# placed database), CHECK_SYNTH (the synthesized database) and CHECK_CONFIG
# (the flow settings) in the environment. Prints a PASS or FAIL line per
# target and exits with 1 on any failure; a missing input fails too.
set core_size          {3364.44 2105.28}
set die_size           {3399.40 2127.04}
set aspect_target      1.6
set aspect_range       0.01
set column_gap_min     80.0
set tier_gap_min       150.0
set east_channel       60.0
set west_band_min      300.0
set halo               10.0
set top_pitch          6.9
set top_offset         0.8
set sram_master        sky130_sram_2kbyte_1rw1r_32x512_8

set ::failures 0
proc report {pass text} {
  if {$pass} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach name {CHECK_PLACED CHECK_SYNTH CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL input $name is not set or not readable"
    exit 1
  }
}

read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Synthesized standard cells and SRAMs over the core, before taps. The
# outline is fixed, so utilization is reported and not judged.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(CHECK_SYNTH)
set synth_block [[$synth_db getChip] getBlock]
set synth_dbu   [$synth_block getDbUnitsPerMicron]
set synth_area  0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $synth_dbu / $synth_dbu}]
}
set utilization [expr {100.0 * $synth_area / ($core_width * $core_height)}]
puts [format "INFO utilization %.2f%% (synthesized cells and SRAMs %.0f um2 over core %.0f um2)" \
  $utilization $synth_area [expr {$core_width * $core_height}]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
report [expr {abs($core_width - [lindex $core_size 0]) < 0.005 && abs($core_height - [lindex $core_size 1]) < 0.005}] \
  [format "core %.2f x %.2f um (expected %.2f x %.2f)" $core_width $core_height {*}$core_size]
report [expr {abs($die_width - [lindex $die_size 0]) < 0.005 && abs($die_height - [lindex $die_size 1]) < 0.005}] \
  [format "die %.2f x %.2f um (expected %.2f x %.2f)" $die_width $die_height {*}$die_size]

set core_aspect [expr {$core_width / $core_height}]
set die_aspect  [expr {double([$die dx]) / [$die dy]}]
report [expr {abs($core_aspect / $aspect_target - 1.0) <= $aspect_range}] \
  [format "core aspect %.4f (%.2f x %.2f um, target %.1f)" $core_aspect $core_width $core_height $aspect_target]
report [expr {abs($die_aspect / $aspect_target - 1.0) <= $aspect_range}] \
  [format "die aspect %.4f (target %.1f)" $die_aspect $aspect_target]

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
report [expr {[llength $srams] == 10}] "[llength $srams] SRAMs (expected 10)"
if {![llength $srams]} {
  puts "floorplan_check: FAIL"
  exit 1
}

set sram_width  [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
set lefts {}
set bottoms {}
foreach inst $srams {
  lappend lefts   [microns [[$inst getBBox] xMin]]
  lappend bottoms [microns [[$inst getBBox] yMin]]
  report [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[$inst getName] fixed ([$inst getPlacementStatus])"
}
set columns [lsort -real -unique $lefts]
set tiers   [lsort -real -decreasing -unique $bottoms]
report [expr {[llength $columns] == 4 && [llength $tiers] == 3}] \
  "grid of [llength $columns] columns and [llength $tiers] tiers (expected 4 and 3)"

if {[llength $columns] == 4 && [llength $tiers] == 3} {
  for {set i 0} {$i < 3} {incr i} {
    set gap [expr {[lindex $columns [expr {$i + 1}]] - [lindex $columns $i] - $sram_width}]
    report [expr {$gap >= $column_gap_min}] [format "gap between columns %d and %d is %.2f um (at least %.0f)" $i [expr {$i + 1}] $gap $column_gap_min]
  }
  for {set i 0} {$i < 2} {incr i} {
    set gap [expr {[lindex $tiers $i] - [lindex $tiers [expr {$i + 1}]] - $sram_height}]
    report [expr {$gap >= $tier_gap_min}] [format "gap between tiers %d and %d is %.2f um (at least %.0f)" $i [expr {$i + 1}] $gap $tier_gap_min]
  }
  set east [expr {$core_right - [lindex $columns 3] - $sram_width}]
  report [expr {$east >= $east_channel && $east < $east_channel + 1.0}] \
    [format "east channel %.2f um (expected %.0f)" $east $east_channel]
  set west [expr {[lindex $columns 0] - $core_left}]
  report [expr {$west >= $west_band_min}] [format "west band %.2f um (at least %.0f)" $west $west_band_min]

  # Slot, buffer and orientation of each SRAM; the north tier's middle
  # slots stay free for the trackers.
  set expected_orient(replay)  {R0 R0 R0}
  set expected_orient(reorder) {MX MX MX}
  foreach inst $srams {
    set column [lsearch -real $columns [microns [[$inst getBBox] xMin]]]
    set tier   [lsearch -real $tiers   [microns [[$inst getBBox] yMin]]]
    set buffer [expr {[string match *u_replay* [$inst getName]] ? "replay" : "reorder"}]
    set west_side [expr {$column < 2}]
    report [expr {$west_side == ($buffer eq "replay") && !($tier == 0 && $column in {1 2})}] \
      "[$inst getName] in column $column, tier $tier"
    set orient [lindex $expected_orient($buffer) $tier]
    report [expr {[$inst getOrient] eq $orient}] "[$inst getName] orientation [$inst getOrient] (expected $orient)"
  }

  foreach bottom $tiers {
    set top [expr {$bottom + $sram_height}]
    set off [expr {fmod($top - $top_offset, $top_pitch)}]
    set off [expr {min($off, $top_pitch - $off)}]
    report [expr {$off < 0.005}] [format "tier top edge %.3f um is %.1f um above a multiple of %.1f um" $top $top_offset $top_pitch]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No row, so no standard cell, within the halo of an SRAM
set intruders 0
set margin [expr {round($halo * [$block getDbUnitsPerMicron]) - 1}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
        [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
      incr intruders
      break
    }
  }
}
report [expr {$intruders == 0}] "$intruders rows within $halo um of an SRAM"

# Soft blockages over each gap between neighbouring SRAMs of a tier and over
# the east channel
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
proc covered {soft left bottom right top} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach box $soft {
    if {[$box xMin] <= round($left * $dbu) + 1 && [$box xMax] >= round($right * $dbu) - 1 &&
        [$box yMin] <= round($bottom * $dbu) + 1 && [$box yMax] >= round($top * $dbu) - 1} { return 1 }
  }
  return 0
}
set channels 0
set uncovered 0
foreach inst $srams {
  set box [$inst getBBox]
  set right  [microns [$box xMax]]
  set bottom [microns [$box yMin]]
  set top    [microns [$box yMax]]
  set neighbour ""
  foreach other $srams {
    if {[[$other getBBox] yMin] == [$box yMin] && [[$other getBBox] xMin] > [$box xMax]} {
      if {$neighbour eq "" || [[$other getBBox] xMin] < [[$neighbour getBBox] xMin]} { set neighbour $other }
    }
  }
  if {$neighbour ne ""} {
    set next [microns [[$neighbour getBBox] xMin]]
    if {$next - $right > 2 * $column_gap_min} continue
  } else {
    set next $core_right
  }
  incr channels
  if {![covered $soft $right $bottom $next $top]} {
    incr uncovered
    puts [format "  channel %.2f..%.2f x %.2f..%.2f has no soft blockage" $right $next $bottom $top]
  }
}
report [expr {$channels > 0 && $uncovered == 0}] "soft blockages over $channels channels, $uncovered uncovered"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set sides {
  phy_tx_*  north   phy_rx_*  north   clk_ltx   north   clk_lrx  north
  fab_*     south   clk_core  south
  apb_*     west    clk_apb   west    rst_n     west    test_mode west
  scan_*    west
}
set misplaced 0
set unplaced 0
set unknown 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
    puts "  $name is not placed"
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set expected $side; break }
  }
  if {$expected eq ""} {
    incr unknown
    puts "  $name belongs to no interface"
    continue
  }
  set edge [edge_of $bterm]
  set x [expr {([[[lindex [$bterm getBPins] 0] getBBox] xMin] + [[[lindex [$bterm getBPins] 0] getBBox] xMax]) / 2}]
  set half_ok 1
  if {[string match phy_tx_* $name] || $name eq "clk_ltx"} { set half_ok [expr {$x < $middle}] }
  if {[string match phy_rx_* $name] || $name eq "clk_lrx"} { set half_ok [expr {$x > $middle}] }
  if {$edge ne $expected || !$half_ok} {
    incr misplaced
    puts "  $name on the $edge edge (expected $expected)"
  }
}
report [expr {$misplaced == 0 && $unplaced == 0 && $unknown == 0}] \
  "pin sides: [llength [$block getBTerms]] ports, $misplaced misplaced, $unplaced unplaced, $unknown unassigned"

# clk_ltx and clk_lrx above the gap between their buffer's two columns
if {[info exists columns] && [llength $columns] == 4} {
  foreach {clock first} {clk_ltx 0 clk_lrx 2} {
    set bterm [$block findBTerm $clock]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set gap_left  [expr {[lindex $columns $first] + $sram_width}]
    set gap_right [lindex $columns [expr {$first + 1}]]
    report [expr {$x > $gap_left && $x < $gap_right}] \
      [format "%s at x %.2f um, above the gap %.2f..%.2f um" $clock $x $gap_left $gap_right]
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set settings [open $::env(CHECK_CONFIG) r]
set config [read $settings]
close $settings
foreach {name expected} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met5} {
  set value ""
  regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)" $config -> value
  report [expr {$value eq $expected}] "$name is '$value' (expected $expected)"
}

# Signal pins on met1 to met5, supply pins on met5
set top_level [[[ord::get_db_tech] findLayer met5] getRoutingLevel]
set high 0
set supply_pins 0
set supply_off 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        if {[$layer getName] ne "met5"} { incr supply_off }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
report [expr {$high == 0}] "$high signal pin shapes above met5"
report [expr {$supply_pins > 0 && $supply_off == 0}] "$supply_pins supply pin shapes, $supply_off off met5"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of every instance on a supply net, and each grid joined
# from its pins down to the rails and the SRAM rings
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} { incr loose }
  }
}
report [expr {$loose == 0}] "$loose instance supply pins off the supply nets"
# Before legalization cells sit off the rails, so the grid is then judged
# from its pins to the rails and SRAM rings alone (-floorplanning).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set off_rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  if {([[$inst getBBox] yMin] - [$core yMin]) % $row_height != 0} { incr off_rows }
}
set grid_mode [expr {$off_rows ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  set joined [expr {![catch {check_power_grid -net $net {*}$grid_mode} result] && $result == 1}]
  report $joined "power grid of $net is connected[expr {$off_rows ? " (rails only, $off_rows cells not yet legalized)" : ""}]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Eight chains, two per clock domain and of equal length within it, stitched
# as the chain file lists them, with no chain ending on a synchronizer's
# first stage.
set chain_domains {clk_core {0 1} clk_ltx {2 3} clk_lrx {4 5} clk_apb {6 7}}
set balance_tolerance 2

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__((clk)?buf_\d+|clkinv_\d+|clkdlybuf4s\d+_\d+)$} [[$inst getMaster] getName]]} {
      # The tree hook drives long wires through pairs of inverters.
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The register that drives a data net, through buffers
proc data_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} { return $inst }
    if {![regexp {__(buf|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s)_\d+$} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The net that reaches SCD of a chain's first register: scan_in through its
# scan_en gate
# Net behind any buffers that the repair put on a wire
proc source_net {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s)_\d+$} [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc gated_input {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {__and2_} $master]} {
        return [[[$iterm getInst] findITerm X] getNet]
      }
      if {[regexp {__buf_\d+$} $master]} { set next [[[$iterm getInst] findITerm X] getNet] }
    }
    if {$next eq ""} { return $net }
    set net $next
  }
  return $net
}

set chains {}
if {![info exists ::env(CHECK_CHAINS)] || ![file readable $::env(CHECK_CHAINS)]} {
  report 0 "scan chain file CHECK_CHAINS is not set or not readable"
} else {
  set channel [open $::env(CHECK_CHAINS)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
      set current $index
      dict set chains $index [list $clock $length {}]
    } elseif {$line ne "" && [info exists current]} {
      set entry [dict get $chains $current]
      lset entry 2 [concat [lindex $entry 2] [list $line]]
      dict set chains $current $entry
    }
  }
  close $channel
}

set scan_registers 0
foreach inst [$block getInsts] {
  if {[regexp {__(sdfrtp|sdfxtp|sedfxtp|sdfstp)_\d+$} [[$inst getMaster] getName]]} { incr scan_registers }
}
set stitched 0
dict for {clock indices} $chain_domains {
  set lengths {}
  foreach index $indices {
    if {![dict exists $chains $index]} {
      report 0 "scan chain $index is missing"
      continue
    }
    lassign [dict get $chains $index] chain_clock length names
    lappend lengths [llength $names]
    incr stitched [llength $names]
    set foreign 0
    set broken 0
    set previous_net [gated_input $block $index]
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
        incr broken
        continue
      }
      if {[clock_root [[$inst findITerm CLK] getNet]] ne $clock} { incr foreign }
      if {[source_net [[$inst findITerm SCD] getNet]] ne [source_net $previous_net]} { incr broken }
      set previous_net [[$inst findITerm Q] getNet]
    }
    # The last register reaches scan_out through its scan_en gate.
    set output_driver ""
    set output_net [source_net [[$block findBTerm "scan_out\[$index\]"] getNet]]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isOutputSignal]} { set output_driver [$iterm getInst] }
    }
    if {$output_driver eq "" || [source_net [[$output_driver findITerm A] getNet]] ne [source_net $previous_net]} { incr broken }

    # A first stage takes its D pin from a register of another domain,
    # through buffers at most. A register that only sends into another
    # domain is no first stage.
    set last [$block findInst [lindex $names end]]
    set ends_on_first_stage [expr {[string match *first_stage* [lindex $names end]]}]
    if {$last ne "NULL"} {
      set source [data_source [[$last findITerm D] getNet]]
      if {$source ne "" && [clock_root [[$source findITerm CLK] getNet]] ne $clock} {
        set ends_on_first_stage 1
      }
    }
    report [expr {$chain_clock eq $clock && $foreign == 0 && $broken == 0 && !$ends_on_first_stage}] \
      "scan chain $index ($clock): [llength $names] registers, $foreign from other domains, $broken breaks, ends on a first stage $ends_on_first_stage"
  }
  if {[llength $lengths] == 2} {
    set spread [expr {abs([lindex $lengths 0] - [lindex $lengths 1])}]
    report [expr {$spread <= $balance_tolerance}] \
      "scan chains of $clock: lengths [join $lengths { and }], differ by at most $balance_tolerance"
  }
}
report [expr {$stitched == $scan_registers && $stitched > 0}] \
  "scan: $stitched of $scan_registers scan registers on a chain"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$::failures} {
  puts "floorplan_check: FAIL ($::failures)"
  exit 1
}
puts "floorplan_check: PASS"
