# ----------------------------------------------------------------------------
# tmr_count.tcl    Flip-flop count of each triplicated tracker copy
# ----------------------------------------------------------------------------

# Usage: tclsh scripts/tmr_count.tcl NETLIST PACKAGE LIBERTY...
# Synthesis merges registers with equal inputs, which would leave a voter
# reading one flip-flop three times. Every copy_a, copy_b and copy_c group
# under the trackers must hold its own flip-flops, bit for bit, and each
# bitmap copy exactly WINDOW of them.
if {[llength $argv] < 3} {
  puts "FAIL usage: tclsh scripts/tmr_count.tcl NETLIST PACKAGE LIBERTY..."
  exit 2
}
lassign $argv netlist package
set liberties [lrange $argv 2 end]

set bitmaps {u_tracker_tx.u_sent u_tracker_rx.u_received}
set failed 0

proc report {verdict text} {
  upvar #0 failed failed
  if {$verdict eq "FAIL"} { set failed 1 }
  puts "$verdict $text"
}

proc read_lines {path} {
  if {[catch {open $path r} channel]} {
    puts "FAIL cannot read $path"
    exit 2
  }
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------

set window ""
foreach line [read_lines $package] {
  regexp {^\s*localparam\s+int\s+WINDOW\s*=\s*(\d+)\s*;} $line -> window
}
if {$window eq ""} {
  puts "FAIL no WINDOW localparam in $package"
  exit 2
}

# ----------------------------------------------------------------------------
# Flip-flop cells
# ----------------------------------------------------------------------------

# A cell is a flip-flop if its Liberty group holds an ff group.
set flop_cells {}
foreach liberty $liberties {
  set cell ""
  foreach line [read_lines $liberty] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} continue
    if {$cell ne "" && [regexp {^\s*ff\s*\(} $line]} { dict set flop_cells $cell 1 }
  }
}
if {![dict size $flop_cells]} {
  puts "FAIL no flip-flop cells found in $liberties"
  exit 2
}

# ----------------------------------------------------------------------------
# Copies in the netlist
# ----------------------------------------------------------------------------

# Flip-flops are named after the register bit they hold, with a suffix from
# the flop map ($_DFF_PN0_ and the like). Wires keep the register names even
# where the flip-flop is gone, so a copy that lost all its flops still shows.
set copy_pattern {^(u_tracker_(?:tx|rx)\.\S*?)\.copy_([abc])(?:\[(\d+)\])?(?:\$\S*)?$}
set flops {}
set wires {}
set instances 0
foreach line [read_lines $netlist] {
  if {[regexp {^\s*wire\s+(?:\[[^\]]*\]\s*)?\\?(\S+)\s*;} $line -> name]} {
    if {[regexp $copy_pattern $name -> group copy]} { dict set wires $group 1 }
    continue
  }
  if {![regexp {^\s*(\S+)\s+\\?(\S+)\s*\($} $line -> cell name]} continue
  incr instances
  if {![dict exists $flop_cells $cell]} continue
  if {[regexp $copy_pattern $name -> group copy index]} {
    dict lappend flops $group $copy [expr {$index eq "" ? 0 : $index}]
  }
}
if {!$instances} {
  puts "FAIL no cell instances read from $netlist"
  exit 2
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach bitmap $bitmaps {
  if {![dict exists $flops $bitmap]} {
    report FAIL "$bitmap: no copy flip-flops found (expected 3 x $window)"
  }
}

foreach group [lsort [dict keys $wires]] {
  if {![dict exists $flops $group]} {
    report FAIL "$group: copies named in the netlist hold no flip-flops"
  }
}

dict for {group pairs} $flops {
  set bits {a {} b {} c {}}
  foreach {copy index} $pairs { dict lappend bits $copy $index }
  set counts {}
  foreach copy {a b c} {
    dict set bits $copy [lsort -integer -unique [dict get $bits $copy]]
    lappend counts [llength [dict get $bits $copy]]
  }
  set text "$group: copy_a [lindex $counts 0], copy_b [lindex $counts 1], copy_c [lindex $counts 2]"

  if {$group in $bitmaps} {
    set expected {}
    for {set i 0} {$i < $window} {incr i} { lappend expected $i }
    set verdict PASS
    foreach copy {a b c} {
      if {[dict get $bits $copy] ne $expected} { set verdict FAIL }
    }
    report $verdict "$text (bitmap, expected $window each)"
  } else {
    set same [expr {[dict get $bits a] eq [dict get $bits b] && [dict get $bits a] eq [dict get $bits c]}]
    set verdict [expr {$same && [lindex $counts 0] > 0 ? "PASS" : "FAIL"}]
    report $verdict "$text (voted register, copies must match bit for bit)"
  }
}

set total [dict size $flops]
if {$failed} {
  puts "tmr_count: FAIL ($total groups checked, WINDOW $window)"
  exit 1
}
puts "tmr_count: PASS ($total groups checked, WINDOW $window)"
