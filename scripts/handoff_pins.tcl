# ----------------------------------------------------------------------------
# handoff_pins.tcl    Pin table by edge and layer from the LEF
# ----------------------------------------------------------------------------

# Usage: tclsh scripts/handoff_pins.tcl BLOCK.lef, which prints the table of
# the integration notes in reStructuredText.
set channel [open [lindex $argv 0]]
set lines [split [read $channel] \n]
close $channel

set width  ""
set height ""
set pin    ""
set pins   {}
foreach line $lines {
  regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { dict set pins $pin {} }
  if {$pin eq ""} continue
  regexp {^\s*DIRECTION\s+(\S+)} $line -> direction
  regexp {^\s*USE\s+(\S+)} $line -> use
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] && ![dict size [dict get $pins $pin]]} {
    dict set pins $pin [dict create direction [string tolower $direction] use $use layer $layer \
                          x [expr {($x0 + $x1) / 2.0}] y [expr {($y0 + $y1) / 2.0}]]
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin} { set pin "" }
}
if {$width eq "" || ![dict size $pins]} { error "no macro size or pins in [lindex $argv 0]" }

# Edge of each signal pin; buses are grouped by edge and layer
set groups {}
dict for {name shape} $pins {
  if {![dict size $shape]} { error "pin $name has no shape" }
  if {[dict get $shape use] in {POWER GROUND}} continue
  set x [dict get $shape x]
  set y [dict get $shape y]
  set distances [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set along [expr {$edge in {west east} ? $y : $x}]
  set base $name
  set bit ""
  regexp {^(\w+)\[(\d+)\]$} $name -> base bit
  set key [list $edge [dict get $shape layer] $base [dict get $shape direction]]
  dict lappend groups $key [list $bit $along]
}

puts ".. list-table::"
puts "   :header-rows: 1"
puts "   :widths: 30 12 10 10 38"
puts ""
puts "   * - Pins"
puts "     - Direction"
puts "     - Edge"
puts "     - Layer"
puts "     - Span along the edge (um)"
foreach edge {north south west east} {
  foreach key [lsort -index 2 [dict keys $groups]] {
    lassign $key pin_edge layer base direction
    if {$pin_edge ne $edge} continue
    set members [dict get $groups $key]
    set bits [lmap member $members { lindex $member 0 }]
    set positions [lmap member $members { lindex $member 1 }]
    set label $base
    if {[lindex $bits 0] ne ""} {
      set label "$base\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
      if {[llength $bits] == 1} { set label "$base\[$bits\]" }
    }
    puts "   * - ``$label``"
    puts "     - $direction"
    puts "     - $edge"
    puts "     - $layer"
    puts [format "     - %.1f to %.1f" [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
  }
}
