# ----------------------------------------------------------------------------
# eco_clock_plan.tcl    Clock tree repairs chosen on extracted wires
# ----------------------------------------------------------------------------

# Run at tt, which lists the tree inputs over the slew aim, and then at ss,
# which lists the balance's delay stages to take off branches over the
# insertion or skew aim. Each corner has a session of its own, with the
# platform's extraction rules and the functional SDC, as the project's clock
# tree check times it. flow/eco.tcl makes the repairs.
set corner $::env(ECO_CLOCK_CORNER)
set plan   $::env(RESULTS_DIR)/eco_clock_plan.txt

# Limits of the specification, and the aims below them. A repeater is
# counted at 0.15 ns at ss until its wires are extracted again.
set insertion_limits {clk_core 3.5 clk_ltx 3.0 clk_lrx 3.0 clk_apb 3.5}
set skew_limit       0.6
set slew_aim         0.140
set timing_margin    0.10
set repeater_delay   0.15

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(ADDITIONAL_LIBS) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_1_fill.odb

set ::clock_tree_built 1
read_sdc $::env(RIVERTON_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(RESULTS_DIR)/eco_clock_$corner.spef
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

proc is_tree_cell {inst} {
  return [regexp {__(clkbuf|clkinv|clkdlybuf4s\d+)_\d+$|__sdlclkp_} [[$inst getMaster] getName]]
}

proc tree_output {inst} {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} { return [$inst findITerm GCLK] }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc pin_name {iterm} { return [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

# Tree nets of a domain, and its register and SRAM clock pins with their
# late arrival and the tree cells above them. Antenna diodes are no sinks.
proc clock_tree {clock} {
  set nets  {}
  set sinks {}
  set queue [list [list [[[ord::get_db_block] findBTerm $clock] getNet] {}]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net path
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    lappend nets $net
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[string match *__diode_* [[$inst getMaster] getName]]} continue
      if {[is_tree_cell $inst]} {
        lappend queue [list [[tree_output $inst] getNet] [concat $path [list [$inst getName]]]]
      } else {
        lappend sinks [list [pin_name $load] [get_property [get_pins [pin_name $load]] arrival_max_rise] $path]
      }
    }
  }
  return [list $nets $sinks]
}

set clocks [dict keys $insertion_limits]

# ----------------------------------------------------------------------------
# tt: tree inputs over the slew aim
# ----------------------------------------------------------------------------

# A hook buffer or inverter with one tree load over the aim gets a
# repeater on its wire. The loads of a clock gate over the aim are moved
# beside it. Other nets over the aim are listed and left.
if {$corner eq "tt_025C_1v80"} {
  set channel [open $plan w]
  foreach clock $clocks {
    lassign [clock_tree $clock] nets sinks
    foreach net $nets {
      set driver {}
      set loads  {}
      set worst  0.0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          continue
        }
        if {![$iterm isInputSignal] || [string match *__diode_* [[$inst getMaster] getName]]} continue
        set slew [get_property [get_pins [pin_name $iterm]] slew_max]
        set worst [expr {max($worst, $slew)}]
        if {[is_tree_cell $inst]} { lappend loads $iterm }
      }
      if {$driver eq "" || $worst <= $slew_aim} continue
      set cell [$driver getInst]
      if {[string match *__sdlclkp_* [[$cell getMaster] getName]] && [llength $loads]} {
        puts $channel [list move $clock [$cell getName] [format %.3f $worst] [lmap load $loads { [$load getInst] getName }]]
      } elseif {[llength $loads] == 1 && [regexp {^clock_(leaf|trunk)_} [$cell getName]]} {
        puts $channel [list repeat $clock [pin_name $driver] [pin_name [lindex $loads 0]] [format %.3f $worst]]
      } else {
        puts $channel [list left $clock [$net getName] [format %.3f $worst]]
      }
    }
  }
  close $channel
  puts "ECO clock plan at tt written"
  exit
}

# ----------------------------------------------------------------------------
# ss: delay stages off the latest branches
# ----------------------------------------------------------------------------

# Each domain's aim is its insertion limit, or the skew limit above its
# earliest sink, less the margin. Stages of the balance (clkbuf_2) are
# taken off a branch over the aim, the nearest to the sink first, while
# every sink below the stage stays at or above the earliest.
set repeated {}
set channel [open $plan]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "repeat"} { lappend repeated [file dirname [lindex $line 3]] }
}
close $channel

set channel [open $plan a]
foreach clock $clocks {
  lassign [clock_tree $clock] nets sinks
  set projected {}
  foreach sink $sinks {
    lassign $sink pin arrival path
    set added [llength [lmap cell $path { if {$cell ni $repeated} continue; set cell }]]
    dict set projected $pin [list [expr {$arrival + $added * $repeater_delay}] $path]
  }
  set arrivals [lmap {pin item} $projected { lindex $item 0 }]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set aim [expr {min([dict get $insertion_limits $clock], $earliest + $skew_limit) - $timing_margin}]
  puts [format "ECO clock %s: projected latest %.3f ns, earliest %.3f ns, aim %.3f ns" \
    $clock [tcl::mathfunc::max {*}$arrivals] $earliest $aim]
  set taken {}
  foreach pin [dict keys $projected] {
    lassign [dict get $projected $pin] arrival path
    foreach cell [lreverse $path] {
      if {[lindex [dict get $projected $pin] 0] <= $aim} break
      if {![string match clock_pad_* $cell] || $cell in $taken} continue
      set master [[[[ord::get_db_block] findInst $cell] getMaster] getName]
      if {![string match *__clkbuf_* $master]} continue
      set stage [expr {[get_property [get_pins $cell/X] arrival_max_rise] - [get_property [get_pins $cell/A] arrival_max_rise]}]
      set below [dict filter $projected script {other item} { expr {$cell in [lindex $item 1]} }]
      set lowest [tcl::mathfunc::min {*}[lmap {other item} $below { lindex $item 0 }]]
      if {$lowest - $stage < $earliest} continue
      dict for {other item} $below {
        dict set projected $other [list [expr {[lindex $item 0] - $stage}] [lindex $item 1]]
      }
      lappend taken $cell
      puts $channel [list remove $clock $cell [format %.3f $stage] [dict size $below]]
    }
  }
  set over [llength [lmap {pin item} $projected { if {[lindex $item 0] <= $aim} continue; set pin }]]
  puts [format "ECO clock %s: %d stages off, projected latest %.3f ns, %d sinks over the aim" \
    $clock [llength $taken] [tcl::mathfunc::max {*}[lmap {pin item} $projected { lindex $item 0 }]] $over]
}
close $channel
