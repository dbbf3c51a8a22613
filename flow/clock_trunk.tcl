# ----------------------------------------------------------------------------
# clock_trunk.tcl    Clock trees from each pin to gates and registers
# ----------------------------------------------------------------------------

# Every clock tree is built here, and the flow's tree builder is kept off
# it. Left to itself, the builder put 3 to 13 buffers ahead of each gate to
# balance it against the ungated registers, and each gate then drove a
# second tree across its register group, up to 5.2 ns at ss (run cts_1).
source [file dirname [info script]]/legalize.tcl

set ::trunk_block    [ord::get_db_block]
set ::trunk_dbu      [$::trunk_block getDbUnitsPerMicron]
set ::trunk_buffer   [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::trunk_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]

# Tree shape (um). The wire each cell drives is held so that its edge
# stays within 0.15 ns at tt with placement parasitics, and near 0.10 ns
# at register, gate and SRAM clock pins. A clkbuf_16 then drives about
# 0.1 pF and a clkinv_16 about 0.17 pF, one of whose inputs is 0.038 pF.
# Clusters of 32 registers within 200 um and trunk wires of 1,000 um gave
# up to 0.17 and 0.36 ns (run cts_2). Every cell is placed here at its
# largest drive and sized to its load by flow/clock_balance.tcl.
set ::cluster_sinks     16
set ::cluster_span      140
set ::driver_fanout     10
set ::driver_wire       400
set ::buffer_fanout     8
set ::buffer_wire       200
set ::hop_length        550
set ::root_fanout       8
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

# Whether a straight wire from (x0, y0) to (x1, y1) passes over an SRAM
proc crosses_macro {x0 y0 x1 y1} {
  set steps [expr {max(1, int((abs($x1 - $x0) + abs($y1 - $y0)) / 10.0))}]
  for {set i 1} {$i < $steps} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($steps)}]
    foreach box $::macro_boxes {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 1 }
    }
  }
  return 0
}

# Whether either L-shaped wire between two points stays off every SRAM
proc open_path {x0 y0 x1 y1} {
  return [expr {!([crosses_macro $x0 $y0 $x1 $y0] || [crosses_macro $x1 $y0 $x1 $y1]) ||
                !([crosses_macro $x0 $y0 $x0 $y1] || [crosses_macro $x0 $y1 $x1 $y1])}]
}

# A hop whose wire would have to pass over an SRAM is aimed at a corner of
# that SRAM instead, in the channel beside it. The router otherwise took
# such wires around the SRAM on met1 and met2, up to 1.6 mm for a 0.59 mm
# hop, and the stage after it saw 0.57 ns of slew at tt (run final_1).
# Returns the corner nearest the path, or the target itself when an L-shaped
# wire reaches it. Corners within 20 um are passed over: a stage placed at
# a corner stands a little off it, and aiming at the same corner again
# stacked 79 stages on one branch (run trunk_2).
proc hop_target {x0 y0 x1 y1} {
  if {[info level] > 40 || [open_path $x0 $y0 $x1 $y1]} { return [list $x1 $y1] }
  set best {}
  set best_length inf
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    foreach corner [list [list $left $bottom] [list $left $top] [list $right $bottom] [list $right $top]] {
      lassign [free_point {*}$corner] cx cy
      if {abs($cx - $x0) + abs($cy - $y0) < 20.0} continue
      if {![open_path $x0 $y0 $cx $cy]} continue
      set length [expr {abs($cx - $x0) + abs($cy - $y0) + abs($x1 - $cx) + abs($y1 - $cy)}]
      if {$length < $best_length} {
        set best_length $length
        set best [list $cx $cy]
      }
    }
  }
  return [expr {[llength $best] ? $best : [list $x1 $y1]}]
}

# Point a distance along an L-shaped wire from (x0, y0) to (x1, y1) that
# stays off the SRAMs, the horizontal leg first where both do, or on the
# straight line where neither does. A point on the straight line toward a
# corner could fall inside an SRAM, and free_point then moved it to the
# nearest edge, at times the far side: the next hop then ran round the SRAM
# row, up to 1.8 mm routed for 0.7 mm (run eco_2).
proc path_point {x0 y0 x1 y1 distance} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$length <= 0.0} { return [free_point $x1 $y1] }
  set distance [expr {min($distance, $length)}]
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner cx cy
    if {[crosses_macro $x0 $y0 $cx $cy] || [crosses_macro $cx $cy $x1 $y1]} continue
    set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
    if {$distance <= $first} {
      set part [expr {$distance / $first}]
      return [free_point [expr {$x0 + $part * ($cx - $x0)}] [expr {$y0 + $part * ($cy - $y0)}]]
    }
    set part [expr {($distance - $first) / ($length - $first)}]
    return [free_point [expr {$cx + $part * ($x1 - $cx)}] [expr {$cy + $part * ($y1 - $cy)}]]
  }
  set part [expr {$distance / $length}]
  return [free_point [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]]
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# A clkbuf_16 (or with an output Y, a clkinv_16) at (x, y) with a new
# output net; returns the instance. The net takes the instance's name with
# a suffix, since the SPEF name map cannot hold one name twice.
proc trunk_buffer {prefix x y {output X}} {
  set name [format "%s_%d" $prefix [incr ::trunk_count($prefix)]]
  set master [expr {$output eq "Y" ? $::trunk_inverter : $::trunk_buffer}]
  set inst [odb::dbInst_create $::trunk_block $master $name]
  set net  [odb::dbNet_create $::trunk_block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm $output] connect $net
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
# driver takes its loads directly while their wire stays within its budget
# (inverter or buffer). Otherwise the loads are split in parts across their
# longer sides, four below an inverter and two below a buffer, and each part
# is reached through a pair of clkinv_16: the first beside the driver, the
# second up to one hop toward the part. Every long wire thus has a single
# load, and the pair keeps the polarity. A clkinv_16 stage at ss takes about
# 0.4 ns a mm against 0.6 for clkbuf_16 stages with 1,000 um of wire.
proc tree_drive {net x y loads prefix inverter} {
  set fanout [expr {$inverter ? $::driver_fanout : $::buffer_fanout}]
  set budget [expr {$inverter ? $::driver_wire : $::buffer_wire}]
  if {[llength $loads] <= $fanout && [load_wire $x $y $loads] <= $budget} {
    foreach load $loads { [lindex $load 2] connect $net }
    return
  }
  # Loads that all lie beyond a hop are approached first by a pair of
  # clkinv_16 on a line of single-load wires.
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set entry_x  [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set entry_y  [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
  if {$inverter && $distance > $::hop_length} {
    lassign [hop_target $x $y $entry_x $entry_y] aim_x aim_y
    set aim    [expr {max(1.0, abs($aim_x - $x) + abs($aim_y - $y))}]
    set reach  [expr {min(2 * $::hop_length, $aim)}]
    set points {}
    foreach along [list [expr {$reach / 2.0}] $reach] {
      lappend points [path_point $x $y $aim_x $aim_y $along]
    }
    lassign [lindex $points end] end_x end_y
    set progress [expr {$aim_x == $entry_x && $aim_y == $entry_y ? $::hop_length / 2.0 : 0.0}]
    if {abs($entry_x - $end_x) + abs($entry_y - $end_y) < $distance - $progress || \
        ($progress == 0.0 && [open_path $end_x $end_y $entry_x $entry_y])} {
      set drive_net $net
      foreach point $points {
        set stage [trunk_buffer $prefix {*}$point Y]
        [$stage findITerm A] connect $drive_net
        set drive_net [[$stage findITerm Y] getNet]
      }
      lassign [instance_center $stage] stage_x stage_y
      tree_drive $drive_net $stage_x $stage_y $loads $prefix 1
      return
    }
  }

  set parts [list $loads]
  if {[llength $loads] > 1} {
    set parts [split_half $loads]
    if {$inverter} {
      set halves $parts
      set parts {}
      foreach half $halves {
        if {[llength $half] > 1} {
          lappend parts {*}[split_half $half]
        } else {
          lappend parts $half
        }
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
    if {[llength $part] == 1 && $distance <= $budget} {
      [lindex $part 0 2] connect $net
      continue
    }
    lassign [hop_target $x $y $entry_x $entry_y] aim_x aim_y
    set first [trunk_buffer $prefix $x $y Y]
    [$first findITerm A] connect $net
    lassign [path_point $x $y $aim_x $aim_y $::hop_length] child_x child_y
    set second [trunk_buffer $prefix $child_x $child_y Y]
    [$second findITerm A] connect [[$first findITerm Y] getNet]
    lassign [instance_center $second] child_x child_y
    tree_drive [[$second findITerm Y] getNet] $child_x $child_y $part $prefix 1
  }
}

# Tree from a gate's output at (x, y): a buffer at (x, y) for each half of
# the loads. The gate is weak, and four buffers, spread over up to 180 um
# once legalized, gave 0.22 ns at tt on its output (run cts_2).
proc fan_out {net x y loads prefix} {
  set halves [list $loads]
  if {[llength $loads] > 1 && [load_wire $x $y $loads] > $::buffer_wire} {
    set halves [split_half $loads]
  }
  foreach half $halves {
    set inst [trunk_buffer $prefix $x $y]
    [$inst findITerm A] connect $net
    tree_drive [[$inst findITerm X] getNet] $x $y $half $prefix 0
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

    # An SRAM clock pin gets a clkbuf_16 of its own beside it.
    if {[llength $sinks] == 1 && [[[lindex $sinks 0 2] getInst] isBlock]} {
      set box    [[lindex $sinks 0 2] getBBox]
      set driver [trunk_buffer clock_leaf_$clock [expr {([$box xMin] + [$box xMax]) / 2.0 / $::trunk_dbu}] \
                                                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::trunk_dbu}]]
      [lindex $sinks 0 2] connect [[$driver findITerm X] getNet]
      set loads [list [list {*}[instance_center $driver] [$driver findITerm A]]]
      lappend stub_nets [$gated getName]
    } else {
      set loads [cluster_buffers $sinks $::cluster_sinks $::cluster_span clock_leaf_$clock]
    }
    fan_out $gated $root_x $root_y $loads clock_leaf_$clock
  }

  # Ungated registers in clusters
  set clusters [cluster_buffers $registers $::cluster_sinks $::cluster_span clock_leaf_$clock]
  tree_drive $port_net $root_x $root_y $clusters clock_trunk_$clock 0

  # Root buffers at the pin, each taking up to eight gates or cluster
  # buffers, or two clkinv_16. The port's driver (a clkbuf_8 in the SDC)
  # gave 0.29 ns at tt on the gates and trunk buffers of a whole domain.
  set roots {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend roots $iterm }
  }
  set weight $::root_fanout
  foreach iterm $roots {
    $iterm disconnect
    set load [expr {[string match *__clkinv_* [[[$iterm getInst] getMaster] getName]] ? 4 : 1}]
    if {$weight + $load > $::root_fanout} {
      set root [trunk_buffer clock_trunk_$clock $root_x $root_y]
      [$root findITerm A] connect $port_net
      set weight 0
    }
    $iterm connect [[$root findITerm X] getNet]
    incr weight $load
  }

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

# The flow's next step clones every clock inverter beside each of its
# loads, which would put the long wire of each trunk pair back on the cell
# ahead of it (0.28 ns at tt, run cts_2). The trees hold no other inverter,
# so the step is skipped.
proc ::repair_clock_inverters {} {
  utl::info FLW 943 "Clock inverters are the trunk pairs; no cloning."
}
