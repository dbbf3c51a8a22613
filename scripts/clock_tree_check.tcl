# ----------------------------------------------------------------------------
# clock_tree_check.tcl    Insertion delay, skew and slew of each clock tree
# ----------------------------------------------------------------------------

# Usage: openroad -exit scripts/clock_tree_check.tcl, with CHECK_ODB (a
# database with its clock trees built) in the environment. Each corner is
# timed in a session of its own. Latency is the late clock arrival, with the
# SDC's derates, from the clock port to every register and SRAM clock pin of
# the domain; skew is the spread of those arrivals. A routed database is
# extracted with the platform's rules, an unrouted one estimated from
# placement. The slew at every clock input of the tree (register, clock
# gate and SRAM clock pins, and the inputs of the tree's buffers and
# inverters) is judged against the specification's limit at tt and reported
# at ss and ff. Prints PASS or FAIL per domain and corner and exits with 1
# on any failure; a missing input or an empty domain fails too.
set insertion_limit {
  clk_core 3.5
  clk_ltx  3.0
  clk_lrx  3.0
  clk_apb  3.5
}
set skew_limit       0.6
set pin_slew_limit   0.150
set pin_slew_corner  tt_025C_1v80
set corners          {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

set script   [file normalize [info script]]
set project  [file dirname [file dirname $script]]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views    $project/build/flow/views
set kit_lib  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram     sky130_sram_2kbyte_1rw1r_32x512_8

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  puts "FAIL input CHECK_ODB is not set or not readable"
  exit 1
}

# ----------------------------------------------------------------------------
# One session per corner
# ----------------------------------------------------------------------------

if {![info exists ::env(CHECK_CORNER)]} {
  set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 8}]
  set failed 0
  foreach corner $corners {
    set ::env(CHECK_CORNER) $corner
    if {[catch {exec openroad -no_splash -threads $threads -exit $script 2>@1} output]} {
      set failed 1
    }
    foreach line [split $output \n] {
      if {[regexp {^(PASS|FAIL|INFO) } $line]} { puts $line }
    }
    if {![regexp {\nDONE } "\n$output"]} {
      puts "FAIL corner $corner: the session ended early"
      puts [join [lrange [split $output \n] end-10 end] \n]
      set failed 1
    }
  }
  puts [expr {$failed ? "FAIL clock trees" : "PASS clock trees"}]
  exit $failed
}

set corner $::env(CHECK_CORNER)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram.lef
read_liberty $kit_lib/sky130_fd_sc_hd__$corner.lib
read_liberty $views/${sram}_TT_1p8V_25C.lib
read_db $::env(CHECK_ODB)

set ::clock_tree_built 1
read_sdc $project/constraints/riverton_d2d_func.sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Extraction fills the database, not the timer, so its SPEF is read back.
if {$routed} {
  set spef_channel [file tempfile spef .spef]
  close $spef_channel
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef

  # Ports and ties carry no extracted net; anything beyond a few thousand
  # drivers means the extraction did not reach the timer.
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 2000} {
    puts "FAIL $corner: the extracted parasitics did not reach the timer"
    exit 1
  }
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Tree traversal
# ----------------------------------------------------------------------------

# A dummy load of the tree builder: a cell whose output drives nothing
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

# From a clock port through buffers, inverters and clock gates to the
# sinks. Any load that is neither a tree cell nor a register or SRAM clock
# pin fails.
proc tree_pins {port_name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set tree {}
  set inputs {}
  set sinks {}
  set strays {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    # The tree builder's dummy loads drive nothing.
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set name   [$master getName]
      set pin    [$inst getName]/[[$iterm getMTerm] getName]
      if {[regexp {__sdlclkp_} $name]} {
        lappend tree $pin [$inst getName]/GCLK
        lappend inputs $pin
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|buf)_\d+$} $name]} {
        set output [$inst findITerm [expr {[string match *__clkinv_* $name] ? "Y" : "X"}]]
        lappend tree $pin [$inst getName]/[[$output getMTerm] getName]
        lappend inputs $pin
        lappend nets [$output getNet]
      } elseif {[$master isBlock] && [regexp {^clk\d$} [[$iterm getMTerm] getName]]} {
        lappend sinks $pin
      } elseif {[regexp {__(s?e?df|dl)[a-z]*_\d+$} $name] && [[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
        lappend sinks $pin
      } elseif {[dummy_load $inst]} {
        lappend tree $pin
      } else {
        lappend strays $pin
      }
    }
  }
  return [list $tree [concat $inputs $sinks] $sinks $strays]
}

# ----------------------------------------------------------------------------
# Latency and skew per domain
# ----------------------------------------------------------------------------

set failed 0
set clock_slew_limit ""
set sdc_channel [open $project/constraints/riverton_d2d_func.sdc]
foreach line [split [read $sdc_channel] \n] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    regexp {\s([0-9]*\.?[0-9]+)\s} " $line " -> clock_slew_limit
  }
}
close $sdc_channel

dict for {clock limit} $insertion_limit {
  lassign [tree_pins $clock] tree inputs sinks strays
  if {[llength $strays]} {
    puts "FAIL $clock $corner: the tree reaches [llength $strays] pins that are not clock sinks, first [lindex $strays 0]"
    set failed 1
  }
  if {![llength $sinks]} {
    puts "FAIL $clock $corner: no sinks found"
    set failed 1
    continue
  }
  set latest   -inf
  set earliest inf
  foreach name $sinks {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL $clock $corner: no clock arrival at $name"
      set failed 1
      continue
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $name
    }
  }
  set skew [expr {$latest - $earliest}]
  set macros [llength [lsearch -all -regexp $sinks {/clk\d$}]]

  set verdict [expr {$latest <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s %s %s insertion %.3f ns (limit %.1f) at %s, %d sinks of which %d SRAM" \
    $verdict $clock $corner $latest $limit $latest_pin [llength $sinks] $macros]

  set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s %s %s skew %.3f ns (limit %.1f), earliest %.3f ns at %s" \
    $verdict $clock $corner $skew $skew_limit $earliest $earliest_pin]

  # Clock-path slew, judged where the SDC limits it
  set worst_slew 0.0
  foreach name [concat $tree $sinks] {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $name
    }
  }
  if {$clock_slew_limit ne ""} {
    set verdict [expr {$worst_slew <= $clock_slew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "%s %s %s clock slew %.3f ns (limit %.3f) at %s over %d pins" \
      $verdict $clock $corner $worst_slew $clock_slew_limit $worst_slew_pin [llength [concat $tree $sinks]]]
  } else {
    puts [format "INFO %s %s clock slew %.3f ns at %s over %d pins (no clock-path limit in the SDC)" \
      $clock $corner $worst_slew $worst_slew_pin [llength [concat $tree $sinks]]]
  }

  # Slew at every clock input, judged at tt only
  set over       0
  set worst_slew -inf
  foreach name $inputs {
    set slew [get_property [get_pins $name] slew_max]
    if {![string is double -strict $slew]} {
      puts "FAIL $clock $corner: no slew at $name"
      set failed 1
      continue
    }
    if {$slew > $pin_slew_limit} { incr over }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $name
    }
  }
  set verdict INFO
  if {$corner eq $pin_slew_corner} {
    set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
  }
  puts [format "%s %s %s clock pin slew %.3f ns (limit %.3f at tt) at %s, %d of %d pins over" \
    $verdict $clock $corner $worst_slew $pin_slew_limit $worst_slew_pin $over [llength $inputs]]
}

puts "DONE $corner"
exit $failed
