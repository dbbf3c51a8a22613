# ----------------------------------------------------------------------------
# floorplan.tcl    Fixed core and die outline
# ----------------------------------------------------------------------------

# The outline is fixed, so that later RTL changes keep the SRAM grid, pin
# sides and power grid in place. It is the outline that 45% utilization
# gave the synthesized netlist of run flow_6 at an aspect ratio of 1.6, in
# whole sites (0.46 um) and rows (2.72 um). The margins are four rows
# above and below the core and 38 sites either side of it.
set core_width  3364.44
set core_height 2105.28
set margin_x    17.48
set margin_y    10.88

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" \
  [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Synthesized standard cells and SRAMs over the core, before taps, as the
# floorplan check measures it; reported, not held to a target.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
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
puts [format "Floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, die %s, utilization %.2f%%" \
  $cell_area $sram_area $core_width $core_height $::env(DIE_AREA) \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
