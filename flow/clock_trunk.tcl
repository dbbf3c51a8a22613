# ----------------------------------------------------------------------------
# clock_trunk.tcl    Clock trees from each pin to gates and registers
# ----------------------------------------------------------------------------

# Every clock tree is built here, and the flow's tree builder is kept off
# it. Left to itself, the builder put 3 to 13 buffers ahead of each gate to
# balance it against the ungated registers, and each gate then drove a
# second tree across its register group, up to 5.2 ns at ss (run cts_1).
source [file dirname [info script]]/legalize.tcl

set ::trunk_block  [ord::get_db_block]
set ::trunk_dbu    [$::trunk_block getDbUnitsPerMicron]
set ::trunk_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# Tree shape (um)
set ::cluster_sinks     32
set ::cluster_span      200
set ::driver_fanout     10
set ::driver_wire       1000
set ::driver_step       900
set ::entry_distance    100
set ::macro_clearance   6

set core_box [$::trunk_block getCoreArea]
set ::core_limits [list \
  [expr {[$core_box xMin] / double($::trunk_dbu) + 5}] \
  [expr {[$core_box yMin] / double($::trunk_dbu) + 5}] \
  [expr {[$core_box xMax] / double($::trunk_dbu) - 15}] \
  [expr {[$core_box yMax] / double($::trunk_dbu) - 5}]]

set ::macro_boxes {}
foreach inst [$::trunk_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::macro_boxes [list \
    [expr {[$box xMin] / double($::trunk_dbu) - $::macro_clearance}] \
    [expr {[$box yMin] / double($::trunk_dbu) - $::macro_clearance}] \
    [expr {[$box xMax] / double($::trunk_dbu) + $::macro_clearance}] \
    [expr {[$box yMax] / double($::trunk_dbu) + $::macro_clearance}]]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# A point inside the core and off every SRAM, moved to the nearest free edge
proc free_point {x y} {
  lassign $::core_limits left bottom right top
  set x [expr {min(max($x, $left), $right)}]
  set y [expr {min(max($y, $bottom), $top)}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::trunk_dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::trunk_dbu}]]
}

proc centroid {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set sum_x [expr {$sum_x + [lindex $load 0]}]
    set sum_y [expr {$sum_y + [lindex $load 1]}]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

proc span {loads} {
  set xs [lsort -real [lmap load $loads { lindex $load 0 }]]
  set ys [lsort -real [lmap load $loads { lindex $load 1 }]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# A clkbuf_16 at (x, y) with a new output net; returns the instance.
proc trunk_buffer {prefix x y} {
  set name [format "%s_%d" $prefix [incr ::trunk_count($prefix)]]
  set inst [odb::dbInst_create $::trunk_block $::trunk_buffer $name]
  set net  [odb::dbNet_create $::trunk_block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lassign [free_point $x $y] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $::trunk_dbu) - $width / 2}] [expr {round($y * $::trunk_dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Loads {x y iterm} cut in two across their longer side until every part
# holds at most `count` loads within `size` um
proc bisect {loads count size} {
  if {[llength $loads] <= $count && [span $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $count $size] \
                 [bisect [lrange $sorted $half end] $count $size]]
}

# One clkbuf_16 at the centroid of each part, driving it; returns the
# buffers as loads {x y iterm}.
proc cluster_buffers {loads count size prefix} {
  set buffers {}
  foreach part [bisect $loads $count $size] {
    lassign [centroid $part] x y
    set inst [trunk_buffer $prefix $x $y]
    set net  [[$inst findITerm X] getNet]
    foreach load $part { [lindex $load 2] connect $net }
    lappend buffers [list {*}[instance_center $inst] [$inst findITerm A]]
  }
  return $buffers
}

# Wire a driver at (x, y) would see on loads {x y iterm}: the bounding box
# half perimeter, grown for the branches of a larger net
proc load_wire {x y loads} {
  set xs [concat $x [lmap load $loads { lindex $load 0 }]]
  set ys [concat $y [lmap load $loads { lindex $load 1 }]]
  set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$half_perimeter * (1.0 + 0.15 * max(0, [llength $loads] - 2))}]
}

# Tree from a driver's net at (x, y) to loads {x y iterm}, top down. A
# driver takes its loads directly while their wire stays within the budget;
# otherwise they are split in up to four parts across their longer sides,
# and each part gets a buffer on the way toward it, at most one step away.
# The step bounds a buffer's wire, and every path runs toward its loads.
proc tree_drive {net x y loads prefix} {
  if {[llength $loads] <= $::driver_fanout && [load_wire $x $y $loads] <= $::driver_wire} {
    foreach load $loads { [lindex $load 2] connect $net }
    return
  }
  set parts [list $loads]
  if {[llength $loads] > 1} {
    set parts {}
    foreach half [split_half $loads] {
      if {[llength $half] > 1} {
        lappend parts {*}[split_half $half]
      } else {
        lappend parts $half
      }
    }
  }
  foreach part $parts {
    set xs [lmap load $part { lindex $load 0 }]
    set ys [lmap load $part { lindex $load 1 }]
    set entry_x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set entry_y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    if {abs($entry_x - $x) + abs($entry_y - $y) < $::entry_distance} {
      lassign [centroid $part] entry_x entry_y
    }
    set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
    if {[llength $part] == 1 && $distance <= $::driver_wire} {
      [lindex $part 0 2] connect $net
      continue
    }
    set fraction [expr {$distance > $::driver_step ? $::driver_step / $distance : 1.0}]
    lassign [free_point [expr {$x + $fraction * ($entry_x - $x)}] \
                        [expr {$y + $fraction * ($entry_y - $y)}]] child_x child_y
    set inst [trunk_buffer $prefix $child_x $child_y]
    [$inst findITerm A] connect $net
    lassign [instance_center $inst] child_x child_y
    tree_drive [[$inst findITerm X] getNet] $child_x $child_y $part $prefix
  }
}

# Tree from a net at (x, y) whose driver is weak (a gate or the port): a
# buffer at (x, y) for each quarter of the loads. The trunks that set the
# insertion delay start here, and one buffer driving all four directions
# cost 0.7 to 0.9 ns.
proc fan_out {net x y loads prefix} {
  set quarters [list $loads]
  if {[llength $loads] > 1 && [load_wire $x $y $loads] > $::driver_wire} {
    set quarters {}
    foreach half [split_half $loads] {
      if {[llength $half] > 1} {
        lappend quarters {*}[split_half $half]
      } else {
        lappend quarters $half
      }
    }
  }
  foreach quarter $quarters {
    set inst [trunk_buffer $prefix $x $y]
    [$inst findITerm A] connect $net
    tree_drive [[$inst findITerm X] getNet] $x $y $quarter $prefix
  }
}

# Loads {x y iterm} in two halves across their longer side
proc split_half {loads} {
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# ----------------------------------------------------------------------------
# Trunks per domain
# ----------------------------------------------------------------------------

set stub_nets {}
foreach clock {clk_core clk_ltx clk_lrx clk_apb} {
  set port     [$::trunk_block findBTerm $clock]
  set port_net [$port getNet]
  set gates     {}
  set registers {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend registers [list {*}[instance_center $inst] $iterm]
    }
  }
  foreach iterm $gates { $iterm disconnect }
  foreach load $registers { [lindex $load 2] disconnect }

  # Gates at the pin, so that a stopped or idle domain stops its trees from
  # the pin on. Each gate drives trunks of its own through buffers beside
  # it, since the gate is weak: to its register clusters, or to the clock
  # pin of its SRAM, which then has a strong driver near it.
  set pin    [$port getBBox]
  set pin_x  [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $::trunk_dbu}]
  set pin_y  [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $::trunk_dbu}]
  lassign [free_point $pin_x $pin_y] root_x root_y

  foreach iterm $gates {
    set gate  [$iterm getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} { lappend sinks [list {*}[instance_center [$load getInst]] $load] }
    }
    foreach load $sinks { [lindex $load 2] disconnect }
    $gate setLocation [expr {round($root_x * $::trunk_dbu)}] [expr {round($root_y * $::trunk_dbu)}]
    $gate setPlacementStatus PLACED
    $iterm connect $port_net

    if {[llength $sinks] == 1 && [[[lindex $sinks 0 2] getInst] isBlock]} {
      set box   [[lindex $sinks 0 2] getBBox]
      set loads [list [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::trunk_dbu}] \
                            [expr {([$box yMin] + [$box yMax]) / 2.0 / $::trunk_dbu}] [lindex $sinks 0 2]]]
      lappend stub_nets [$gated getName]
    } else {
      set loads [cluster_buffers $sinks $::cluster_sinks $::cluster_span clock_leaf_$clock]
    }
    fan_out $gated $root_x $root_y $loads clock_leaf_$clock
  }

  # Ungated registers in clusters
  set clusters [cluster_buffers $registers $::cluster_sinks $::cluster_span clock_leaf_$clock]
  fan_out $port_net $root_x $root_y $clusters clock_trunk_$clock

  utl::info FLW 941 [format "%s: %d gates, %d ungated registers, %d buffers" \
    $clock [llength $gates] [llength $registers] \
    [expr {$::trunk_count(clock_trunk_$clock) + $::trunk_count(clock_leaf_$clock)}]]
}

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------

# The branches are balanced after the flow's tree step, by
# flow/clock_balance.tcl. That step cannot be left out, so it is given only
# the nets from the SRAM gates to their drivers, which hold no register and
# are left as they are.
set ::env(CTS_ARGS) [list -clk_nets [join $stub_nets " "]]
global_connect
