# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by location
# ----------------------------------------------------------------------------

# Two chains per clock domain, equal in length within the domain, never
# crossing a domain. A register whose output feeds only the data pin of one
# other register of its domain (a synchronizer's first stage, for one) is
# followed by that register in the chain, so no chain ends on it and its
# output reaches nothing else. The order goes to SCAN_CHAIN_FILE for the
# shift simulation.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_ports {
  clk_core {0 1}
  clk_ltx  {2 3}
  clk_lrx  {4 5}
  clk_apb  {6 7}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [[$inst getMaster] getName]]
}

proc is_scan_register {inst} {
  return [regexp {__(sdfrtp|sdfxtp|sedfxtp|sdfstp)_\d+$} [[$inst getMaster] getName]]
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__sdlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {block name} {
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Registers by domain
# ----------------------------------------------------------------------------

set domain_of {}
foreach inst [$block getInsts] {
  if {![is_scan_register $inst]} continue
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    utl::error FLW 931 "[$inst getName] is stitched already"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_ports $root]} {
    utl::error FLW 932 "[$inst getName] is clocked from '$root', not a domain root"
  }
  dict set domain_of $inst $root
  dict lappend members $root $inst
}

# ----------------------------------------------------------------------------
# Runs of registers that must stay together
# ----------------------------------------------------------------------------

# successor: the only load of a register's output is the D pin of another
# register of the same domain.
set successor {}
set predecessor {}
dict for {inst root} $domain_of {
  set loads [net_loads [[$inst findITerm Q] getNet]]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set next [$load getInst]
  if {$next eq $inst || [[$load getMTerm] getName] ne "D"} continue
  if {![dict exists $domain_of $next] || [dict get $domain_of $next] ne $root} continue
  dict set successor $inst $next
  dict set predecessor $next $inst
}

set runs {}
dict for {inst root} $domain_of {
  if {[dict exists $predecessor $inst]} continue
  set run [list $inst]
  while {[dict exists $successor [lindex $run end]]} {
    lappend run [dict get $successor [lindex $run end]]
  }
  dict lappend runs $root $run
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Each domain's runs are split in two at the median along the longer side of
# their spread, then each half is walked from its scan input to the nearest
# run head not yet taken.
proc nearest_walk {runs start} {
  set order {}
  lassign $start x y
  set left {}
  foreach run $runs {
    lappend left [list {*}[center [lindex $run 0]] {*}[center [lindex $run end]] $run]
  }
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      lassign $entry rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $left $best] - - x y run
    set left [lreplace $left $best $best]
    lappend order {*}$run
  }
  return $order
}

set chains {}
dict for {root ports} $chain_ports {
  if {![dict exists $runs $root]} {
    utl::error FLW 933 "no scan registers in domain $root"
  }
  set domain_runs [dict get $runs $root]
  set keyed {}
  set xs {}
  set ys {}
  foreach run $domain_runs {
    lassign [center [lindex $run 0]] x y
    lappend keyed [list $x $y $run]
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set keyed [lsort -integer -index $axis $keyed]

  set total [llength [dict get $members $root]]
  set halves {{} {}}
  set count 0
  foreach entry $keyed {
    set run [lindex $entry 2]
    set half [expr {$count + [llength $run] / 2.0 <= $total / 2.0 ? 0 : 1}]
    lset halves $half [concat [lindex $halves $half] [list $run]]
    incr count [llength $run]
  }

  foreach port_index $ports half {0 1} {
    set start [port_location $block "scan_in\[$port_index\]"]
    dict set chains $port_index [list $root [nearest_walk [lindex $halves $half] $start]]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Both ends of a chain are gated by scan_en: scan_in reaches the first SCD
# only in shift, and scan_out keeps its tied-low value outside shift. The
# scan ports then carry no path in functional mode.
set scan_enable [[$block findBTerm scan_en] getNet]
set and_master  [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2]

# The gate goes on the row and site nearest the register, so that its rails
# meet the grid before legalization.
proc gate_with_enable {block master name input_net output_net enable_net location} {
  set gate [odb::dbInst_create $block $master $name]
  [$gate findITerm A] connect $input_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm X] connect $output_net
  lassign $location x y
  set nearest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $y) + ($x < [$box xMin] || $x > [$box xMax] ? 1e9 : 0)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $row
      set nearest_distance $distance
    }
  }
  set box [$nearest getBBox]
  set site [[$nearest getSite] getWidth]
  set x [expr {[$box xMin] + min(([$box xMax] - [$box xMin]) / $site - 2, max(0, ($x - [$box xMin]) / $site)) * $site}]
  $gate setOrient [$nearest getOrient]
  $gate setLocation $x [$box yMin]
  set placed [$gate getBBox]
  $gate setLocation [expr {2 * $x - [$placed xMin]}] [expr {2 * [$box yMin] - [$placed yMin]}]
  $gate setPlacementStatus PLACED
}

dict for {port_index entry} $chains {
  lassign $entry root order

  set input_bterm [$block findBTerm "scan_in\[$port_index\]"]
  set input_net   [$input_bterm getNet]
  if {[llength [net_loads $input_net]]} {
    utl::error FLW 936 "scan_in\[$port_index\] already drives a load"
  }
  set previous_net [odb::dbNet_create $block "scan_in_gated_$port_index"]
  gate_with_enable $block $and_master "scan_in_gate_$port_index" \
    $input_net $previous_net $scan_enable [center [lindex $order 0]]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
  }

  # Replace the tie (or the port buffer's tie) that drives scan_out.
  set output_bterm [$block findBTerm "scan_out\[$port_index\]"]
  set output_net   [$output_bterm getNet]
  set driver [net_driver $output_net]
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    set output_net [[[$driver getInst] findITerm A] getNet]
    set driver [net_driver $output_net]
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
    if {![regexp {__conb_} [[$tie getMaster] getName]]} {
      utl::error FLW 934 "scan_out\[$port_index\] is driven by [$tie getName], not a tie"
    }
    $driver disconnect
    set tie_used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set tie_used 1 }
    }
    if {!$tie_used} { odb::dbInst_destroy $tie }
  }

  gate_with_enable $block $and_master "scan_out_gate_$port_index" \
    $previous_net $output_net $scan_enable [center [lindex $order end]]
}

global_connect

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

# One header line per chain (index, clock, length), then its registers from
# scan input to scan output.
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
dict for {port_index entry} [lsort -stride 2 -integer -index 0 $chains] {
  lassign $entry root order
  set length_um 0.0
  lassign [port_location $block "scan_in\[$port_index\]"] x y
  foreach inst $order {
    lassign [center $inst] cx cy
    set length_um [expr {$length_um + (abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
    set x $cx
    set y $cy
  }
  puts $chain_file "chain $port_index $root [llength $order]"
  foreach inst $order { puts $chain_file [$inst getName] }
  utl::info FLW 935 [format "scan chain %d (%s): %d registers, %.0f um" \
    $port_index $root [llength $order] $length_um]
}
close $chain_file
