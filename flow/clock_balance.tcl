# ----------------------------------------------------------------------------
# clock_balance.tcl    Tree cell sizes and delay on early branches
# ----------------------------------------------------------------------------

# Sourced by flow/post_cts.tcl with the SDC read on the built tree, and by
# flow/post_global_route.tcl with ::balance_parasitics set to
# global_routing. Each buffer and inverter of flow/clock_trunk.tcl is first
# sized to its load. The trees differ in depth and length from branch to
# branch, so every early branch, and then every early register cluster,
# gets delay stages at its input until its latest register or SRAM clock
# pin lies just before the domain's latest at ss. The latest one, which
# sets the insertion delay, is left as it is.

# Clusters and trunks of clkbuf_16 and clkinv_16 alone took 11.3 mW of the
# idle run's 22 mW (run flow_6), so each cell is sized to its load. A slew
# of 0.18 ns at ss on placement estimates is about 0.12 ns at tt, which
# leaves room for the routed wires, whose slews came out up to 1.5 times
# the placement figures at tt. Cells that drive other tree cells are held
# to 0.10 ns: sized to 0.18 as well, most trunk inverters became clkinv_2,
# and insertion delay at ss doubled (6.7 ns on clk_core). A clkbuf_1 gave
# 0.15 ns at tt on the clkbuf_16 after it (run cts_2), so the smallest
# drive is 2. After global routing, cells are only sized up, to 0.20 ns at
# ss (0.13 at tt) at sinks and 0.12 elsewhere.
set ::tree_drives        {2 4 8 16}
if {[info exists ::balance_parasitics] && $::balance_parasitics eq "global_routing"} {
  set tree_slew          {0.20 0.12}
} else {
  set tree_slew          {0.18 0.10}
}

# Chains aim a margin below the latest, since legalization and the later
# repairs moved padded branches up to 0.19 ns later (run cts_1). Each
# delay cell carries a stage delay at ss (ns) at or above its own, so that
# a chain falls short rather than overshoots. A chain ends on a clkbuf_2.
set balance_margin       0.20
set balance_tolerance    0.10
set balance_rounds       6
set ::balance_cells      {sky130_fd_sc_hd__clkdlybuf4s50_1 1.10 sky130_fd_sc_hd__clkbuf_2 0.25}

# Port registers more than this below their domain's mean are padded up to
# it; sign-off allows 0.5 ns either side of the mean at ss, and routing
# moved clk_core's by up to 0.58 (run flow_6).
set port_tolerance       0.15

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

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# Worst slew at ss at the inputs that a tree cell drives
proc load_slew {inst} {
  set worst 0.0
  foreach load [[[tree_output $inst] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set slew [get_property [sta_pin $load] slew_max]
    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
  }
  return $worst
}

# The hook's buffers and inverters of one domain with their depth below
# the clock pin, from the root down
proc tree_cells {clock} {
  set cells {}
  set nets [list [list [[[ord::get_db_block] findBTerm $clock] getNet] 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set name [[$inst getMaster] getName]
      if {[string match *__sdlclkp_* $name]} {
        lappend nets [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
      } elseif {[regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|buf)_\d+$} $name]} {
        if {[regexp {^clock_(leaf|trunk)_} [$inst getName]]} { lappend cells $inst $depth }
        lappend nets [list [[tree_output $inst] getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $cells
}

# Edits on placement estimates, or after global routing on its own
# parasitics, with the edited nets routed again incrementally. Parasitics
# are estimated only outside the incremental routing, which otherwise
# stops with EST-0104.
proc begin_edits {} {
  if {$::balance_parasitics eq "global_routing"} { global_route -start_incremental }
}

proc end_edits {} {
  global_connect
  if {$::balance_parasitics eq "global_routing"} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# One drive step up or down from a tree cell's own
proc resize {inst step} {
  regexp {__(clkbuf|clkinv)_(\d+)$} [[$inst getMaster] getName] -> family size
  set index [expr {max(0, min([llength $::tree_drives] - 1, [lsearch $::tree_drives $size] + $step))}]
  replace_cell [$inst getName] sky130_fd_sc_hd__${family}_[lindex $::tree_drives $index]
}

# Each buffer and inverter of the hook gets the smallest drive that keeps
# the slew at its loads within the target (sinks, other tree cells). The
# trees are sized a depth at a time, deepest first, from the smallest drive
# up; a cell's load then holds its final inputs. A resized cell loses its
# nets' parasitics, so they are estimated again after every step. A last
# pass sizes up any cell left over, also after global routing, when
# nothing is sized down (grow_only).
proc size_trees {clocks targets grow_only} {
  lassign $targets sink_target tree_target
  set levels {}
  set target {}
  set all {}
  foreach clock $clocks {
    foreach {inst depth} [tree_cells $clock] {
      dict lappend levels $depth $inst
      dict set target $inst [expr {[drives_sink $inst] ? $sink_target : $tree_target}]
      lappend all $inst
    }
  }
  if {!$grow_only} {
    foreach depth [lsort -integer -decreasing [dict keys $levels]] {
      set pending [dict get $levels $depth]
      foreach inst $pending { resize $inst -9 }
      foreach drive [lrange $::tree_drives 1 end] {
        end_edits
        set over {}
        foreach inst $pending {
          if {[load_slew $inst] > [dict get $target $inst]} { lappend over $inst }
        }
        foreach inst $over { resize $inst 1 }
        set pending $over
        if {![llength $over]} break
      }
    }
  }
  if {!$grow_only} { end_edits }
  set grown 0
  for {set round 0} {$round < [llength $::tree_drives]} {incr round} {
    set over {}
    foreach inst $all {
      if {[load_slew $inst] > [dict get $target $inst] && ![string match *_16 [[$inst getMaster] getName]]} {
        lappend over $inst
      }
    }
    if {![llength $over]} break
    begin_edits
    foreach inst $over { resize $inst 1 }
    end_edits
    incr grown [llength $over]
  }
  foreach clock $clocks {
    set counts {}
    set worst 0.0
    foreach {inst depth} [tree_cells $clock] {
      dict incr counts [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
      set worst [expr {max($worst, [load_slew $inst])}]
    }
    utl::info FLW 944 [format "%s: worst load slew %.3f ns; %s" $clock $worst \
      [join [lmap master [lsort -dictionary [dict keys $counts]] { format "%d %s" [dict get $counts $master] $master }] ", "]]
  }
  utl::info FLW 945 "Tree cells sized up in the last pass: $grown"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Clock pins of the registers that a data port reaches, or is reached
# from, through logic alone; scan, test, reset and clock ports aside
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set forward {}
  set backward {}
  foreach port [$block getBTerms] {
    if {[regexp {^(clk_|rst_n$|scan_|test_mode$)} [$port getName]] || [$port getNet] eq "NULL"} continue
    if {[$port getIoType] eq "INPUT"} { lappend forward [$port getNet] } else { lappend backward [$port getNet] }
  }
  while {[llength $forward]} {
    set net [lindex $forward 0]
    set forward [lrange $forward 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[$inst isBlock]} continue
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        dict set found $clock_pin 1
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend forward [$iterm getNet] }
        }
      }
    }
  }
  set seen {}
  while {[llength $backward]} {
    set net [lindex $backward 0]
    set backward [lrange $backward 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[$inst isBlock]} continue
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        dict set found $clock_pin 1
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend backward [$iterm getNet] }
        }
      }
    }
  }
  return $found
}
set ::port_pins [port_registers]

# Late arrival at ss at each register clock pin of a domain
proc register_arrivals {clock} {
  set arrivals {}
  set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set name [[$inst getMaster] getName]
      if {[string match *__sdlclkp_* $name]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|buf)_\d+$} $name]} {
        lappend nets [[tree_output $inst] getNet]
      } elseif {![$inst isBlock]} {
        set arrival [get_property [sta_pin $load] arrival_max_rise]
        if {[string is double -strict $arrival]} { dict set arrivals $load $arrival }
      }
    }
  }
  return $arrivals
}

# Mean of every register and widest distance of a port register from it
proc port_spread {clock} {
  set arrivals [register_arrivals $clock]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set spread 0.0
  set count 0
  dict for {pin arrival} $arrivals {
    if {![dict exists $::port_pins $pin]} continue
    set spread [expr {max($spread, abs($arrival - $mean))}]
    incr count
  }
  return [list $mean $spread $count]
}

# ----------------------------------------------------------------------------
# Delay stages
# ----------------------------------------------------------------------------

# Chains are topped up in later rounds. Their stages stand one row apart
# toward the middle of the core. Returns the number of stages inserted.
# The stages are made in the database, since the timer's insert_buffer
# left the parasitics of the global routes unreadable (EST-0104).
proc pad_branch {head deficit clock} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set middle_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]
  set box [[$head getInst] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set row [expr {round(($y / double($dbu) < $middle_y ? 2.72 : -2.72) * $dbu)}]
  set load $head
  set stages 0
  foreach {cell delay} $::balance_cells {
    set master [[ord::get_db] findMaster $cell]
    for {set i 0} {$i < int(floor($deficit / $delay))} {incr i} {
      set y [expr {$y + $row}]
      while {[$block findInst [set name clock_pad_${clock}_[incr ::pad_count]]] ne "NULL"} {}
      set stage [odb::dbInst_create $block $master $name]
      set net   [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      set upstream [$load getNet]
      $load disconnect
      $load connect $net
      [$stage findITerm X] connect $net
      [$stage findITerm A] connect $upstream
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      set load [$stage findITerm A]
      incr stages
    }
    set deficit [expr {$deficit - floor($deficit / $delay) * $delay}]
  }
  return $stages
}

# Delay stages in series below a branch head, top first, and the input
# that they pad
proc pad_chain {head} {
  set stages {}
  set load $head
  while {[string match clock_pad_* [[$load getInst] getName]]} {
    set next {}
    foreach iterm [[[tree_output [$load getInst]] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend next $iterm }
    }
    if {[llength $next] != 1} break
    lappend stages [$load getInst]
    set load [lindex $next 0]
  }
  return [list $stages $load]
}

# The stage's loads go back on the net that drives it
proc remove_stage {stage} {
  set input    [$stage findITerm A]
  set upstream [$input getNet]
  set net      [[tree_output $stage] getNet]
  set loads    {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  $input disconnect
  foreach load $loads {
    $load disconnect
    $load connect $upstream
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
}

# Branches padded on placement estimates can come out later than their
# domain's latest unpadded branch once global routes show a wire taken
# round an SRAM row. u_reorder.bank[3]'s SRAM clock got 0.80 ns of stages
# on placement and reached 3.27 ns at ss on the global routes, against
# 3.24 ns for the latest unpadded branch (run final_3). Stages are taken
# off the top of such a chain while the branch stays within the tolerance
# of its aim.
proc trim_branches {clock margin tolerance} {
  set chains {}
  set unpadded 0.0
  foreach head [branch_heads $clock 0] {
    set latest [branch_latest $head]
    lassign [pad_chain $head] stages padded
    set padding [expr {[get_property [sta_pin $padded] arrival_max_rise] - [get_property [sta_pin $head] arrival_max_rise]}]
    set unpadded [expr {max($unpadded, $latest - $padding)}]
    if {[llength $stages]} { lappend chains [list $latest $stages $padded] }
  }
  set aim [expr {$unpadded - $margin}]
  set plans {}
  foreach chain $chains {
    lassign $chain latest stages padded
    set loads [concat [lmap stage [lrange $stages 1 end] { $stage findITerm A }] [list $padded]]
    foreach stage $stages load $loads {
      if {$latest <= $aim + $tolerance} break
      set delay [expr {[get_property [sta_pin $load] arrival_max_rise] - [get_property [sta_pin [$stage findITerm A]] arrival_max_rise]}]
      if {$latest - $delay < $aim - $tolerance} break
      lappend plans $stage
      set latest [expr {$latest - $delay}]
    }
  }
  if {[llength $plans]} {
    begin_edits
    foreach stage $plans { remove_stage $stage }
    end_edits
  }
  utl::info FLW 946 [format "%s: %d delay stages removed, latest unpadded branch %.3f ns" $clock [llength $plans] $unpadded]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

set clocks {clk_core clk_ltx clk_lrx clk_apb}
set ::pad_count 0
if {![info exists ::balance_parasitics]} { set ::balance_parasitics placement }
set global_routing [expr {$::balance_parasitics eq "global_routing"}]

size_trees $clocks $tree_slew $global_routing
if {!$global_routing} {
  detailed_placement
  estimate_parasitics -placement
} else {
  foreach clock $clocks { trim_branches $clock $balance_margin $balance_tolerance }
}

# Branches first, then the clusters within them, against the latest branch;
# after global routing only the clusters are padded again. The branch
# stages are legalized before the clusters are measured.
array set target   {}
array set inserted {}
foreach clock $clocks { set inserted($clock) 0 }
set passes [expr {$global_routing ? "1" : "0 1"}]
foreach leaves $passes {
  for {set round 0} {$round < $balance_rounds} {incr round} {
    set plans {}
    foreach clock $clocks {
      set latest {}
      foreach head [branch_heads $clock $leaves] {
        lappend latest [list [branch_latest $head] $head]
      }
      if {![info exists target($clock)]} {
        set target($clock) [tcl::mathfunc::max {*}[lmap item $latest { lindex $item 0 }]]
      }
      foreach item $latest {
        lassign $item arrival head
        set deficit [expr {$target($clock) - $balance_margin - $arrival}]
        if {$deficit > $balance_tolerance} { lappend plans [list $head $deficit $clock] }
      }
    }
    if {![llength $plans]} break
    begin_edits
    foreach plan $plans {
      lassign $plan head deficit clock
      incr inserted($clock) [pad_branch $head $deficit $clock]
    }
    end_edits
  }
  if {!$leaves} {
    detailed_placement
    estimate_parasitics -placement
  }
}

# Port registers are then drawn up to the mean of their domain, to keep them
# within the port skew limit once routed.
for {set round 0} {$round < $balance_rounds} {incr round} {
  set plans {}
  foreach clock $clocks {
    lassign [port_spread $clock] mean
    foreach head [branch_heads $clock 1] {
      set below {}
      foreach load [[[tree_output [$head getInst]] getNet] getITerms] {
        if {[dict exists $::port_pins $load]} { lappend below [get_property [sta_pin $load] arrival_max_rise] }
      }
      if {![llength $below]} continue
      set deficit [expr {$mean - [tcl::mathfunc::max {*}$below]}]
      if {$deficit > $port_tolerance} { lappend plans [list $head $deficit $clock] }
    }
  }
  if {![llength $plans]} break
  begin_edits
  foreach plan $plans {
    lassign $plan head deficit clock
    incr inserted($clock) [pad_branch $head $deficit $clock]
  }
  end_edits
}

foreach clock $clocks {
  set arrivals [dict values [register_arrivals $clock]]
  lassign [port_spread $clock] mean spread count
  utl::info FLW 942 [format "%s: %d delay stages, latest register %.3f ns, registers within %.3f ns, %d port registers within %.3f ns of the mean %.3f ns" \
    $clock $inserted($clock) [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $count $spread $mean]
}
