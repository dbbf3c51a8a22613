# ----------------------------------------------------------------------------
# flow_check.tcl    Constraints and macros of a placed design
# ----------------------------------------------------------------------------

# Usage: openroad -exit scripts/flow_check.tcl, with CHECK_ODB (a placed
# database) in the environment, and optionally CHECK_CONSTRAINTS (the folder
# of the SDC files, constraints/ by default). Each mode's SDC is read on the
# database: a name that matches nothing fails, and under the functional
# constraints every timing endpoint must be constrained. Each SRAM must lie
# inside the core on the manufacturing grid, fixed and apart from the
# others. Supplies are judged by scripts/floorplan_check.tcl. Prints PASS or
# FAIL per item and exits with 1 on any failure; a missing input fails too.
set project  [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit_lib  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram     sky130_sram_2kbyte_1rw1r_32x512_8
set constraints $project/constraints
if {[info exists ::env(CHECK_CONSTRAINTS)]} { set constraints $::env(CHECK_CONSTRAINTS) }

set ::failures 0
proc report {pass text} {
  if {$pass} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  puts "FAIL input CHECK_ODB is not set or not readable"
  exit 1
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $project/build/flow/views/$sram.lef
read_liberty $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $project/build/flow/views/${sram}_TT_1p8V_25C.lib
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each object query of the SDC that finds nothing is counted, unless it is
# asked with -quiet.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [original_COMMAND {*}$args]
    if {$found eq "" && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND [lindex $args end]"
    }
    return $found
  }]
}

# Unconstrained endpoints, from check_setup's listing
proc unconstrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set count 0
  set first ""
  regexp {There are (\d+) unconstrained endpoints\.\s*\n\s*(\S+)} $text -> count first
  return [list $count $first]
}

# Shift constraints create their clock on the same ports, so they are read
# last and judged for names alone.
foreach {mode sdc endpoints} {
  func  riverton_d2d_func.sdc  1
  shift riverton_d2d_shift.sdc 0
} {
  set ::unmatched {}
  if {[catch {read_sdc $constraints/$sdc} message]} {
    report 0 "$mode constraints: read_sdc stopped: $message"
    continue
  }
  report [expr {![llength $::unmatched]}] \
    "$mode constraints: [llength $::unmatched] queries match nothing[expr {[llength $::unmatched] ? ", first [lindex $::unmatched 0]" : ""}]"
  if {$endpoints} {
    lassign [unconstrained_endpoints] count first
    report [expr {$count == 0}] \
      "$mode constraints: $count unconstrained endpoints[expr {$count ? ", first $first" : ""}]"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
report [expr {[llength $macros] == 10}] "macros: [llength $macros] SRAMs placed, 10 expected"

foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set overlaps {}
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps [$other getName]
    }
  }
  report [expr {$inside && $on_grid && $fixed && ![llength $overlaps]}] \
    "macro $name [$inst getOrient]: inside core $inside, on grid $on_grid, fixed $fixed, overlaps [llength $overlaps]"
}

if {$::failures} {
  puts "FAIL flow check: $::failures items"
  exit 1
}
puts "PASS flow check"
exit 0
