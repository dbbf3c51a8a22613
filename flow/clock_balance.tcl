# ----------------------------------------------------------------------------
# clock_balance.tcl    Delay on early clock branches to even arrivals
# ----------------------------------------------------------------------------

# Sourced by flow/post_cts.tcl with the SDC read on the built tree. The
# trees of flow/clock_trunk.tcl differ in depth and length from branch to
# branch, so every early branch, and then every early register cluster,
# gets delay stages at its input until its latest register or SRAM clock
# pin lies just before the domain's latest at ss. The latest one, which
# sets the insertion delay, is left as it is.

# Chains aim a margin below the latest, since legalization and the later
# repairs moved padded branches up to 0.19 ns later (run cts_1). Each
# delay cell carries a stage delay at ss (ns) at or above its own, so that
# a chain falls short rather than overshoots. A chain ends on a clkbuf_2,
# since a clkbuf_1 gave 0.15 ns at tt on the clkbuf_16 after it (run cts_2).
set balance_margin       0.20
set balance_tolerance    0.10
set balance_rounds       6
set balance_cells        {sky130_fd_sc_hd__clkdlybuf4s50_1 1.10 sky130_fd_sc_hd__clkbuf_2 0.25}

# Timer pin of a database pin
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Output of a tree cell (buffer, inverter or gate)
proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Latest clock arrival below an input pin, through buffers and gates
proc branch_latest {iterm} {
  set latest 0.0
  set nets [list]
  set inst [$iterm getInst]
  if {[regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|buf)_\d+$|__sdlclkp_} [[$inst getMaster] getName]]} {
    lappend nets [[tree_output $inst] getNet]
  } else {
    return [get_property [sta_pin $iterm] arrival_max_rise]
  }
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      set name [[$cell getMaster] getName]
      if {[string match *__sdlclkp_* $name]} {
        lappend nets [[$cell findITerm GCLK] getNet]
      } elseif {[regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|buf)_\d+$} $name]} {
        lappend nets [[tree_output $cell] getNet]
      } else {
        set arrival [get_property [sta_pin $load] arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > $latest} { set latest $arrival }
      }
    }
  }
  return $latest
}

# Whether a tree cell drives a register or SRAM clock pin
proc drives_sink {inst} {
  set output [tree_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set name [[[$load getInst] getMaster] getName]
    if {![regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|buf)_\d+$|__sdlclkp_} $name]} { return 1 }
  }
  return 0
}

# Inputs at the ends of a domain's trunks (gates and the buffers below the
# root), or with leaves set, the inputs of the cells that drive registers
# and SRAM clock pins
proc branch_heads {clock leaves} {
  set block [ord::get_db_block]
  set heads {}
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set tree [regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|buf)_\d+$|__sdlclkp_} [[$inst getMaster] getName]]
      if {$leaves ? $tree && ![drives_sink $inst] : [string match clock_trunk_* [$inst getName]]} {
        lappend nets [[tree_output $inst] getNet]
      } else {
        lappend heads $load
      }
    }
  }
  return $heads
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set middle_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]

# Branches first, then the clusters within them, against the latest branch.
# The branch stages are legalized before the clusters are measured.
array set target   {}
array set inserted {}
foreach leaves {0 1} {
  foreach clock {clk_core clk_ltx clk_lrx clk_apb} {
    if {!$leaves} { set inserted($clock) 0 }
    for {set round 0} {$round < $balance_rounds} {incr round} {
      set latest {}
      foreach head [branch_heads $clock $leaves] {
        lappend latest [list [branch_latest $head] $head]
      }
      if {![info exists target($clock)]} {
        set target($clock) [tcl::mathfunc::max {*}[lmap item $latest { lindex $item 0 }]]
      }

      # Chains are topped up in later rounds. Their stages stand one row
      # apart toward the middle of the core.
      set changed 0
      foreach item $latest {
        lassign $item arrival head
        set deficit [expr {$target($clock) - $balance_margin - $arrival}]
        if {$deficit <= $balance_tolerance} continue
        set box [[$head getInst] getBBox]
        set x [expr {[$box xMin] / double($dbu)}]
        set y [expr {[$box yMin] / double($dbu)}]
        set row [expr {$y < $middle_y ? 2.72 : -2.72}]
        set load $head
        foreach {cell delay} $balance_cells {
          set stages [expr {int(floor($deficit / $delay))}]
          for {set i 0} {$i < $stages} {incr i} {
            set y [expr {$y + $row}]
            insert_buffer -buffer_cell $cell -load_pins [sta_pin $load] -location [list $x $y] \
              -buffer_name clock_pad_$clock -net_name clock_pad_$clock
            foreach iterm [[$load getNet] getITerms] {
              if {[$iterm isOutputSignal]} { set load [[$iterm getInst] findITerm A] }
            }
            set deficit [expr {$deficit - $delay}]
            incr inserted($clock)
            set changed 1
          }
        }
      }
      if {!$changed} break
      estimate_parasitics -placement
    }
    if {$leaves} {
      set arrivals [lmap item $latest { lindex $item 0 }]
      utl::info FLW 942 [format "%s: %d delay stages, latest cluster %.3f ns, clusters within %.3f ns" \
        $clock $inserted($clock) [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    }
  }
  if {!$leaves} {
    detailed_placement
    estimate_parasitics -placement
  }
}
