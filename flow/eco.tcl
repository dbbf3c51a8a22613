# ----------------------------------------------------------------------------
# eco.tcl    Setup, slew, load and antenna repair on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The session does not take the platform's list of cells barred from
# repair, and the setup repair put a probec_p_8, whose shapes reach met5,
# where the supply check found its VPWR unconnected (PSM-0069, run final_6).
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of the routed wires, as extracted before the edits
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_before_$corner.spef
}

# ----------------------------------------------------------------------------
# Antenna violations as the router's checker reads them
# ----------------------------------------------------------------------------

# For each violating pin, the net and the largest ratio over its limit
set before $::env(REPORTS_DIR)/eco_antennas_before.log
check_antennas -report_file $before
set violations {}
set channel [open $before]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {(?:Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> ratio]} {
  } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required] && $pin ne ""} {
    set excess [expr {$ratio / max($required, 1.0)}]
    set deficit [expr {$ratio - $required}]
    if {![dict exists $violations $pin] || [lindex [dict get $violations $pin] 1] < $excess} {
      dict set violations $pin [list $net $excess $deficit]
    }
  }
}
close $channel
puts "ECO antenna pins: [dict size $violations]"

# Gate area of each input pin, from the cell LEF
set gate_area {}
set channel [open $::env(SC_LEF)]
foreach line [split [read $channel] \n] {
  if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
  if {[regexp {^\s+PIN\s+(\S+)} $line -> lef_pin]} continue
  if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} { dict set gate_area $macro/$lef_pin $area }
}
close $channel

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Masters, locations and net pins before the edits
proc pin_name {iterm} { return [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

set master_before   {}
set location_before {}
foreach inst [$block getInsts] {
  dict set master_before   [$inst getName] [[$inst getMaster] getName]
  dict set location_before [$inst getName] [$inst getLocation]
}
set pins_before {}
foreach net [$block getNets] {
  set pins [lmap iterm [$net getITerms] { pin_name $iterm }]
  dict set pins_before [$net getName] [lsort $pins]
}

# ----------------------------------------------------------------------------
# Clock trees on the extracted wires
# ----------------------------------------------------------------------------

# Nets of a domain's tree from its pin, through buffers, inverters, delay
# cells and gates, with the register and SRAM clock pins below them
proc clock_tree {clock} {
  set nets  {}
  set sinks {}
  set queue [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    lappend nets $net
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set name [[$inst getMaster] getName]
      if {[string match *__sdlclkp_* $name]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|buf)_\d+$} $name]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} { lappend queue [$iterm getNet] }
        }
      } elseif {![string match *__diode_* $name]} {
        lappend sinks $load
      }
    }
  }
  return [list $nets $sinks]
}

proc sta_pin {iterm} { return [get_pins [pin_name $iterm]] }

# Earliest and latest arrival at ss of the sinks below a tree cell
proc arrivals_below {inst} {
  set earliest inf
  set latest   -inf
  set queue [list [[$inst findITerm X] getNet]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      set name [[$cell getMaster] getName]
      if {[string match *__sdlclkp_* $name]} {
        lappend queue [[$cell findITerm GCLK] getNet]
      } elseif {[regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|buf)_\d+$} $name]} {
        foreach iterm [$cell getITerms] {
          if {[$iterm isOutputSignal]} { lappend queue [$iterm getNet] }
        }
      } elseif {![string match *__diode_* $name]} {
        set arrival [get_property [sta_pin $load] arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set earliest [expr {min($earliest, $arrival)}]
        set latest   [expr {max($latest, $arrival)}]
      }
    }
  }
  return [list $earliest $latest]
}

# The trees are balanced on the global routes, which put the long trunks
# to the west band about 0.27 ns later at ss than routing did, while the
# padded branches near the pin came out as estimated: a padded branch set
# clk_lrx insertion at 3.096 ns against 3.0 (run trunk_3). Delay stages
# are taken off the top of each chain whose sinks reach within the margin
# of their domain's insertion limit (the specification's), while the
# earliest sink below the chain stays within the skew room of that limit.
set insertion_limits {clk_core 3.5 clk_ltx 3.0 clk_lrx 3.0 clk_apb 3.5}
set insertion_margin 0.05
set skew_room        0.50

set trimmed {}
dict for {clock limit} $insertion_limits {
  set cap [expr {$limit - $insertion_margin}]
  lassign [clock_tree $clock] nets sinks
  set tops     {}
  set unpadded {}
  foreach sink $sinks {
    set arrival [get_property [sta_pin $sink] arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= $cap} continue
    set top  {}
    set net  [$sink getNet]
    while {$net ne "NULL"} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      if {[string match clock_pad_* [$driver getName]]} { set top $driver }
      set input [expr {[string match *__sdlclkp_* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set net [[$driver findITerm $input] getNet]
    }
    if {$top eq ""} {
      lappend unpadded [list $arrival [pin_name $sink]]
      continue
    }
    dict set tops [$top getName] 1
  }
  if {[llength $unpadded]} {
    lassign [lindex [lsort -real -decreasing -index 0 $unpadded] 0] arrival pin
    utl::warn FLW 955 [format "%s: %d sinks over %.3f ns have no delay stage above them, latest %.3f ns at %s" \
      $clock [llength $unpadded] $cap $arrival $pin]
  }
  foreach name [dict keys $tops] {
    set stage [$block findInst $name]
    lassign [arrivals_below $stage] earliest latest
    while {$latest > $cap} {
      set input  [$stage findITerm A]
      set output [$stage findITerm X]
      set delay  [expr {[get_property [sta_pin $output] arrival_max_rise] - [get_property [sta_pin $input] arrival_max_rise]}]
      if {$earliest - $delay < $cap - $skew_room} break
      set upstream [$input getNet]
      set net      [$output getNet]
      set loads    {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      $input disconnect
      foreach load $loads {
        $load disconnect
        $load connect $upstream
      }
      lappend trimmed $name
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $net
      set earliest [expr {$earliest - $delay}]
      set latest   [expr {$latest - $delay}]
      puts [format "ECO %s: delay stage %s taken off, sinks below it now %.3f to %.3f ns" $clock $name $earliest $latest]
      if {[llength $loads] != 1} break
      set stage [[lindex $loads 0] getInst]
      set name  [$stage getName]
      if {![string match clock_pad_* $name]} break
    }
  }
}
puts "ECO delay stages taken off: [llength $trimmed]"

# Clock nets whose loads see over 0.21 ns at ss are routed again on a rule
# of twice the spacing on met1 to met4. Where the wire itself adds over
# 0.08 ns to the driver's slew, the rule also doubles the width on met2 to
# met4. Every tree input over the specification's 0.150 ns at tt in run
# trunk_3 lay on such a net: upright hops of about 550 um that the router
# left on met2, extracted at 630 to 715 ohm, and clock gates whose wires to
# their two buffers carry as much coupling as ground capacitance. The hops
# over the limit had wires adding 0.089 to 0.116 ns at ss and came within
# it on twice the width, but on an APB trunk hop whose wire added 0.072 ns
# twice the width took the next clkinv_16 input from 0.149 to 0.158 ns at
# tt (runs eco_3 and eco_4).
set wide_slew 0.21
set wire_slew 0.08
if {[$block findNonDefaultRule clock_wide] eq "NULL"} {
  create_ndr -name clock_wide   -width {met2 *2 met3 *2 met4 *2} -spacing {met1 *2 met2 *2 met3 *2 met4 *2}
  create_ndr -name clock_spaced -spacing {met1 *2 met2 *2 met3 *2 met4 *2}
}
set wide_nets {}
foreach clock [dict keys $insertion_limits] {
  lassign [clock_tree $clock] nets sinks
  foreach net $nets {
    if {[$net getNonDefaultRule] ne "NULL" || [$net getBTermCount] > 0} continue
    set worst  0.0
    set source 0.0
    foreach iterm [$net getITerms] {
      set slew [get_property [sta_pin $iterm] slew_max]
      if {![string is double -strict $slew]} continue
      if {[$iterm isOutputSignal]} { set source $slew }
      if {[$iterm isInputSignal] && $slew > $worst} { set worst $slew }
    }
    if {$worst <= $wide_slew} continue
    set rule [expr {$worst - $source > $wire_slew ? "clock_wide" : "clock_spaced"}]
    $net setNonDefaultRule [$block findNonDefaultRule $rule]
    lappend wide_nets [$net getName]
    puts [format "ECO %s: %s on %s, %.3f ns at ss from %.3f at its driver" $clock [$net getName] $rule $worst $source]
  }
}
puts "ECO clock nets on the wider rules: [llength $wide_nets]"

# A pin a little over its limit gets diodes beside it. The metal side-area
# limit of sky130 rises by about 400 for each um2 of diffusion on the net,
# so a diode_2 (0.4347 um2) buys 174; the count carries a margin of 30%
# for the new wire. A pin further over gets a buffer beside it, whose
# larger input gate takes the long wire; the gate itself then sees only
# the buffer's short output wire. One gate's ratio of 2.7 times its limit
# on met5 needed about 30 diodes (run flow_6).
set diode_limit  8
set diode_gain   174.0
set margin       1.3
set buffer_cells {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8
                  sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]

set index 0
dict for {pin violation} $violations {
  lassign $violation net_name excess deficit
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 951 "antenna pin $pin is not in the database"
  }
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set diodes [expr {int(ceil($deficit * $margin / $diode_gain))}]
  if {$diodes <= $diode_limit} {
    for {set i 0} {$i < $diodes} {incr i} {
      set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_[incr index]]
      [$diode findITerm DIODE] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
    }
    puts "ECO $pin: $diodes diodes (ratio [format %.2f $excess] of its limit)"
    continue
  }
  set pin_area [dict get $gate_area [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
  set chosen [lindex $buffer_cells end]
  foreach cell $buffer_cells {
    if {[dict get $gate_area $cell/A] >= $pin_area * $excess * $margin} {
      set chosen $cell
      break
    }
  }
  set name eco_antenna_buffer_[incr index]
  insert_buffer -buffer_cell $chosen -net [get_nets [$net getName]] -load_pins [get_pins $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  set inserted [[[$block findITerm $pin] getNet] getName]
  if {$inserted eq [$net getName]} {
    utl::error FLW 954 "buffer $name was not inserted"
  }
  puts "ECO $pin: $chosen (ratio [format %.2f $excess] of its limit)"
}

# ----------------------------------------------------------------------------
# Long wires over the slew limit
# ----------------------------------------------------------------------------

# Signal pins over the 1.5 ns limit at ss on the extracted wires and over
# 300 um from their driver are listed before the repairs. repair_design
# judges a wire by its length model and left two scan-path hops of about
# 1 mm at 1.67 and 1.53 ns (run eco_4), so such pins get repeaters along
# the straight line after it. At 1.2 ns the list held 742 pins.
set long_slew   1.5
set long_reach  300.0
set clock_nets  {}
foreach clock [dict keys $insertion_limits] {
  lassign [clock_tree $clock] nets sinks
  foreach net $nets { dict set clock_nets [$net getName] 1 }
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set long_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $clock_nets [$net getName]]} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set source [pin_xy $driver]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [distance $source [pin_xy $iterm]] <= $long_reach} continue
    set slew [get_property [sta_pin $iterm] slew_max]
    if {[string is double -strict $slew] && $slew > $long_slew} {
      lappend long_pins [pin_name $iterm]
    }
  }
}
puts "ECO long-wire pins over $long_slew ns at ss: [llength $long_pins]"

# ----------------------------------------------------------------------------
# Clock gates beside their buffers
# ----------------------------------------------------------------------------

# Each gate stands at its domain's clock pin with a buffer for each half of
# its registers, and legalization left those buffers up to 110 um from the
# gate. The sdlclkp_4 is the strongest gate, and the interval clock gate of
# the reorder buffer drove 0.05 pF to 0.160 ns at tt against the
# specification's 0.150 (run final_6). A gate whose buffers see over
# 0.21 ns at ss is moved to the middle of its buffers. A gate behind a
# delay stage weaker than a clkbuf_4 stays, since that stage would then
# drive the long wire: four such clock inputs reached 0.162 to 0.179 ns at
# tt once their gates were moved (run eco_7).
set gate_slew     0.21
set weak_strength 4
set moved_gates   {}
foreach clock [dict keys $insertion_limits] {
  lassign [clock_tree $clock] nets sinks
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match *__sdlclkp_* [[[$driver getInst] getMaster] getName]]} continue
    set worst 0.0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_xy $iterm] x y
      lappend xs $x
      lappend ys $y
      set slew [get_property [sta_pin $iterm] slew_max]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    if {$worst <= $gate_slew || [llength $xs] == 0} continue
    set gate   [$driver getInst]
    set before [pin_xy $driver]
    set stage  [net_driver [[$gate findITerm CLK] getNet]]
    if {$stage ne "" && [regexp {_(\d+)$} [[[$stage getInst] getMaster] getName] -> strength] && $strength < $weak_strength} {
      puts [format "ECO %s: gate %s left behind %s, %.3f ns at ss" $clock [$gate getName] [[$stage getInst] getName] $worst]
      continue
    }
    set box    [[$gate getMaster] getWidth]
    set x      [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    $gate setLocation [expr {round($x * $dbu - $box / 2)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    lappend moved_gates $gate
    puts [format "ECO %s: gate %s moved from (%.1f, %.1f) toward (%.1f, %.1f), %.3f ns at ss" \
      $clock [$gate getName] {*}$before $x $y $worst]
  }
}
puts "ECO clock gates moved: [llength $moved_gates]"

# ----------------------------------------------------------------------------
# Setup on the extracted wires
# ----------------------------------------------------------------------------

# Setup is repaired before the slew repairs, which leave every net on its
# placement estimate. The flow's report read +0.08 ns where the extracted
# wires gave -0.218 ns at ss, at the scrub clock gate of the replay buffer
# behind a long wire (run final_6). Nets that the repair changes have no
# parasitics of their own (EST-0027) unless an estimate is set up, and with
# none a margin of 0.05 ns read +0.081 ns and came out at -0.179 ns once
# routed. The placement estimate is therefore set first and the extracted
# wires read over it, so that only the changed nets are estimated, and the
# margin covers the 0.3 ns by which the estimate missed that path.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_before_$corner.spef
}
repair_timing -setup -setup_margin 0.3 -verbose

# ----------------------------------------------------------------------------
# Slew and load
# ----------------------------------------------------------------------------

# Slew and load are repaired on the extracted wires, with scan_en and
# test_mode freed from their case analysis as in the flow's own repairs.
# The load margin is the flow's, not the 40% of the repair after global
# routing: on the extracted wires 40% made 971 load repairs and 358
# buffers, against 1 and 7 at 20%.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# The new nets have no parasitics in that repair (EST-0027), so a buffer
# that it adds can drive a long wire unseen: a clkbuf_1 over 0.9 mm came
# out at 4.5 ns at ss once routed. The repair is run again on placement
# estimates of every net, which see the new wires.
estimate_parasitics -placement
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# A listed pin still far from its driver gets a buf_8 every 450 um along
# the line, and at least one halfway, with the loads of its net that lie
# within 150 um of it (an antenna diode beside it among them). Each pin is
# looked up on its own, since a list of escaped names reaches get_pins as
# one string.
set repeater_reach 450.0
set group_reach    150.0
set repeaters      0
foreach name $long_pins {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net    [$iterm getNet]
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set target [pin_xy $iterm]
  set source [pin_xy $driver]
  set reach  [distance $source $target]
  if {$reach <= $long_reach} continue
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [distance $target [pin_xy $load]] <= $group_reach} {
      lappend loads [pin_name $load]
    }
  }
  set segments [expr {max(2, int(ceil($reach / $repeater_reach)))}]
  for {set step [expr {$segments - 1}]} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / $segments}]
    set x [expr {[lindex $source 0] + ([lindex $target 0] - [lindex $source 0]) * $fraction}]
    set y [expr {[lindex $source 1] + ([lindex $target 1] - [lindex $source 1]) * $fraction}]
    set buffer eco_long_buffer_[incr repeaters]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets [$net getName]] \
      -load_pins [lmap load $loads { get_pins $load }] -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
    set inserted [[net_driver [[$block findITerm [lindex $loads 0]] getNet]] getInst]
    if {[$inserted getName] eq [[$driver getInst] getName]} {
      utl::error FLW 956 "buffer $buffer was not inserted"
    }
    set loads [list [$inserted getName]/A]
  }
  puts [format "ECO long wire %s: %d repeaters over %.0f um" $name [expr {$segments - 1}] $reach]
}
puts "ECO long-wire repeaters: $repeaters"

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------

# New and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $master_before $name] || [dict get $master_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
lappend changed {*}$moved_gates
puts "ECO changed cells: [llength $changed]"

# Only the changed cells move: every other placed cell is locked around
# the legalization, since a moved neighbour would keep its old wires.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Moved gates after legalization
foreach gate $moved_gates {
  set output [$gate findITerm GCLK]
  set reach  {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend reach [format %.0f [distance [pin_xy $output] [pin_xy $iterm]]] }
  }
  puts "ECO gate [$gate getName]: buffers at $reach um"
}

# ----------------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------------

# Nets on changed or moved cells, and nets whose pins changed
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $changed $inst] < 0 && [dict get $location_before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}

# The router stops (DRT-1231) where it reroutes a piece of an untouched
# net beside a changed one and finds no access point on that net's pin
# (a flop's RESET_B in the first trial), and a second route in the same
# session starts every net from its guides. The stage is therefore run
# again from the start, with the nets of the pins met so far routed anew
# as well; the list is kept in eco_access_pins.txt.
set access_pins $::env(RESULTS_DIR)/eco_access_pins.txt
if {[file exists $access_pins]} {
  set channel [open $access_pins]
  foreach pin [split [string trim [read $channel]] \n] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 953 "no net at $pin"
    }
    dict set touched [[$iterm getNet] getName] 1
  }
  close $channel
}

foreach name $wide_nets { dict set touched $name 1 }

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "ECO nets routed again: $rerouted"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------

proc route_changed_nets {} {
  set drc $::env(REPORTS_DIR)/eco_route_drc.rpt
  if {[catch {detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1} message]} {
    set channel [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set text "$message\n[read $channel]"
    close $channel
    set known {}
    if {[file exists $::env(RESULTS_DIR)/eco_access_pins.txt]} {
      set channel [open $::env(RESULTS_DIR)/eco_access_pins.txt]
      set known [split [string trim [read $channel]] \n]
      close $channel
    }
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not} $text] {
      if {$pin ni $known && $pin ni $pins} { lappend pins $pin }
    }
    if {[llength $pins] == 0} {
      error $message
    }
    set channel [open $::env(RESULTS_DIR)/eco_access_pins.txt a]
    puts $channel [join $pins \n]
    close $channel
    utl::error FLW 952 "pins without access point, to be routed anew: $pins"
  }
  set channel [open $drc]
  set markers [regexp -all {violation type:} [read $channel]]
  close $channel
  puts "ECO router markers: $markers"
}

route_changed_nets

# Rerouted long nets can break the antenna rules again, and so can the
# neighbours that the wider clock rules push aside: three rounds left two
# nets over (12, 3, 5 and 2 nets in run eco_3).
set round 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_after.log] > 0 && $round < 6} {
  repair_antennas
  route_changed_nets
  incr round
}

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
