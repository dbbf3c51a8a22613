# ----------------------------------------------------------------------------
# clock_geometry.tcl    Core and SRAM outlines for clock tree cells
# ----------------------------------------------------------------------------

# Sourced by flow/clock_trunk.tcl, which places the trees, and by
# flow/eco.tcl, which places repeaters on their routed wires.
set ::macro_clearance 6

set block         [ord::get_db_block]
set dbu           [$block getDbUnitsPerMicron]
set ::geometry_dbu $dbu
set core_box [$block getCoreArea]
set ::core_limits [list \
  [expr {[$core_box xMin] / double($dbu) + 5}] \
  [expr {[$core_box yMin] / double($dbu) + 5}] \
  [expr {[$core_box xMax] / double($dbu) - 15}] \
  [expr {[$core_box yMax] / double($dbu) - 5}]]

set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::macro_boxes [list \
    [expr {[$box xMin] / double($dbu) - $::macro_clearance}] \
    [expr {[$box yMin] / double($dbu) - $::macro_clearance}] \
    [expr {[$box xMax] / double($dbu) + $::macro_clearance}] \
    [expr {[$box yMax] / double($dbu) + $::macro_clearance}]]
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
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::geometry_dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::geometry_dbu}]]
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
# wire reaches it.
proc hop_target {x0 y0 x1 y1} {
  if {[info level] > 40 || [open_path $x0 $y0 $x1 $y1]} { return [list $x1 $y1] }
  set best {}
  set best_length inf
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    foreach corner [list [list $left $bottom] [list $left $top] [list $right $bottom] [list $right $top]] {
      lassign [free_point {*}$corner] cx cy
      if {abs($cx - $x0) + abs($cy - $y0) < 1.0} continue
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
