# ----------------------------------------------------------------------------
# macro_place.tcl    SRAM grid, orientations and channel blockages
# ----------------------------------------------------------------------------

# Four columns and three tiers. Replay fills the two west columns and reorder
# the two east ones; the north tier's middle slots are left to the trackers.
set sram_master  sky130_sram_2kbyte_1rw1r_32x512_8
set column_gap   80.0
set tier_gap     150.0
set east_channel 60.0
set site_width   0.46

# Top edges sit 0.8 um above a multiple of 6.9 um, which routed where 2.5
# and 3.6 um overflowed.
set top_pitch  6.9
set top_offset 0.8

# Slots as {column tier}, tier 0 north, in bank order
set slots(replay)  {{0 0} {0 1} {1 1} {0 2} {1 2}}
set slots(reorder) {{3 0} {2 1} {3 1} {2 2} {3 2}}

# Every tier turns its link port (port 1 of replay, port 0 of reorder) north,
# toward the PHY edge, since the link logic settles in the north band and
# channel A. With the middle tier's link port facing channel B, its data
# crossed the tier and global routing overflowed over it (run flow_3).
set orient(replay)  {R0 R0 R0}
set orient(reorder) {MX MX MX}

# ----------------------------------------------------------------------------
# Find the SRAMs
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {u_(replay|reorder)\W+bank\W+(\d+)\W+u_sram\W+u_macro$} [$inst getName] -> buffer bank]} {
    utl::error FLW 901 "SRAM [$inst getName] belongs to neither buffer"
  }
  dict set found $buffer $bank $inst
}
foreach buffer {replay reorder} {
  if {![dict exists $found $buffer] || [dict size [dict get $found $buffer]] != 5} {
    utl::error FLW 902 "expected five $buffer SRAMs"
  }
}

set master [[lindex [dict values [dict get $found replay]] 0] getMaster]
set sram_width  [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Columns count back from the east channel, on whole sites.
set column_pitch [expr {ceil(($sram_width + $column_gap) / $site_width) * $site_width}]
set east_edge [expr {$core_right - $east_channel}]
set column3 [expr {$core_left + floor(($east_edge - $sram_width - $core_left) / $site_width) * $site_width}]
for {set column 0} {$column < 4} {incr column} {
  set column_x($column) [expr {$column3 - (3 - $column) * $column_pitch}]
}

# The space above and below the stack is shared evenly by the north band
# (transmit and receive) and the south band (packer and unpacker). Each
# lower tier's top is the first grid line at least one tier gap below.
set stack_height [expr {3 * $sram_height + 2 * $tier_gap}]
set band [expr {($core_top - $core_bottom - $stack_height) / 2.0}]
set top  [expr {$core_top - $band}]
set top  [expr {round(($top - $top_offset) / $top_pitch) * $top_pitch + $top_offset}]
for {set tier 0} {$tier < 3} {incr tier} {
  set tier_y($tier) [expr {$top - $sram_height}]
  set top [expr {$tier_y($tier) - $tier_gap}]
  set top [expr {floor(($top - $top_offset) / $top_pitch) * $top_pitch + $top_offset}]
}

# ----------------------------------------------------------------------------
# Place
# ----------------------------------------------------------------------------

foreach buffer {replay reorder} {
  dict for {bank inst} [dict get $found $buffer] {
    lassign [lindex $slots($buffer) $bank] column tier
    set x [expr {round($column_x($column) * $dbu)}]
    set y [expr {round($tier_y($tier) * $dbu)}]
    $inst setOrient [lindex $orient($buffer) $tier]
    $inst setLocation $x $y
    # setLocation places the origin; shift so the box starts at x, y.
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
    set occupied($column,$tier) 1
    puts [format "Placed %-40s %-3s at %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}]]
  }
}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# The placer fills the narrow channels beside the SRAMs, whose side pins and
# through routes then overflow at the mouths. Soft blockages keep global
# placement out of each gap between columns and of the east channel, from
# mouth to mouth; repair buffers may still use them.
proc soft_blockage {block dbu left bottom right top} {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}

for {set tier 0} {$tier < 3} {incr tier} {
  set bottom $tier_y($tier)
  set top    [expr {$bottom + $sram_height}]
  for {set column 0} {$column < 3} {incr column} {
    set next [expr {$column + 1}]
    if {[info exists occupied($column,$tier)] && [info exists occupied($next,$tier)]} {
      soft_blockage $block $dbu [expr {$column_x($column) + $sram_width}] $bottom $column_x($next) $top
    }
  }
  if {[info exists occupied(3,$tier)]} {
    soft_blockage $block $dbu [expr {$column_x(3) + $sram_width}] $bottom $core_right $top
  }
}
