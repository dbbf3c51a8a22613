# ----------------------------------------------------------------------------
# floorplan.tcl    Outline from the synthesized netlist's area
# ----------------------------------------------------------------------------

# Utilization counts synthesized standard cells and SRAMs over the core,
# before taps, as the floorplan check measures it.
set utilization  0.45
set aspect_ratio 1.6
set site_width   0.46
set row_height   2.72

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

set core_area   [expr {($cell_area + $sram_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width  [expr {$core_height * $aspect_ratio}]

# Whole sites and rows, rounded up so utilization stays at or below target
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# The margin keeps the die at the same aspect ratio as the core.
set margin_y 10.88
set margin_x [expr {round($margin_y * $aspect_ratio / $site_width) * $site_width}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $sram_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
