# ----------------------------------------------------------------------------
# handoff_views.tcl    Abstract, netlists, parasitics and timing models
# ----------------------------------------------------------------------------

# Usage: openroad -exit flow/handoff_views.tcl, with HANDOFF_ODB, HANDOFF_DIR
# and HANDOFF_VIEW (layout, or a corner name) in the environment. Each corner
# is written in a session of its own: with several corners loaded, the fast
# view takes the slow corner's clock-to-output delays and hides hold misses
# at the chip level.
set project [file dirname [file dirname [file normalize [info script]]]]
set top     riverton_d2d
set view    $::env(HANDOFF_VIEW)
set output  $::env(HANDOFF_DIR)
set work    $output/work
file mkdir $work

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

if {$view eq "layout"} {
  read_db $::env(HANDOFF_ODB)
  write_abstract_lef -bloat_occupied_layers $output/$top.lef

  # The netlist with supply pins keeps taps, decaps and fill for LVS at the
  # chip level; the one without drops the cells that have no signal pin.
  write_verilog -include_pwr_gnd $output/$top.pg.v
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
      if {![llength $signals]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $output/$top.v
  exit
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's corners: maximum RC at ss, nominal at tt, minimum at ff
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $view]
set kit   $::env(PDK_ROOT)/sky130A

read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$view.lib
read_liberty $project/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(HANDOFF_ODB)

# The flow's technology LEF has no via resistance; the kit's LEF has.
set layer ""
set channel [open $kit/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
foreach line [split [read $channel] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} continue
  if {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} { error "kit layer $layer is not in the database" }
    $cut setResistance $ohms
  }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $output/${top}_$view.spef
read_spef $output/${top}_$view.spef

# ----------------------------------------------------------------------------
# Constraints of the views
# ----------------------------------------------------------------------------

# The models count from the block's pins. A driving cell on the clock ports
# would be counted into every arc, and port delays are the chip's, so both
# are left out of the functional SDC for the views.
set channel [open $project/constraints/${top}_func.sdc]
set text [read $channel]
close $channel
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} { error "continued line in the SDC: $line" }
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} { error "no driving cell or port delay found in the functional SDC" }
set views_sdc $output/${top}_func_views.sdc
set channel [open $views_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# write_timing_model sets the derates aside and keeps one clock-to-output
# table, the latest. Its arcs are kept, and their values are measured again
# below with the SDC's derates: setup and the latest outputs go into the
# max view, hold and the earliest outputs into the min view.
write_timing_model -library_name ${top}_$view $work/${top}_${view}_model.lib
set channel [open $work/${top}_${view}_model.lib]
set model [read $channel]
close $channel

set clocks [lmap clock [all_clocks] { get_name $clock }]
set data_inputs [lmap port [all_inputs] { if {[get_name $port] in $clocks} continue; set port }]
set outputs [all_outputs]

proc ns {seconds} { expr {$seconds * 1e9} }

proc keep_worst {name key value} {
  upvar $name figures
  if {![dict exists $figures {*}$key] || $value > [dict get $figures {*}$key]} {
    dict set figures {*}$key $value
  }
}

# Inputs: launched at each clock's edge, captured by the same clock
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
}

# Ports that reach registers only under set_max_delay (rst_n) are
# asynchronous, and their arcs are left out of the views.
set checks {}
set delayed {}
set clocked {}
foreach port $data_inputs {
  set name [get_name $port]
  foreach side {max min} check {setup hold} {
    foreach transition {rise fall} {
      foreach end [find_timing_paths -${transition}_from $port -path_delay $side \
                     -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_path_delay]} { dict set delayed $name 1 }
        if {[$end is_path_delay] || [$end target_clk] eq "NULL"} continue
        set capture [get_name [$end target_clk]]
        if {[get_name [sta::get_property $end startpoint_clock]] ne $capture} continue
        set data  [ns [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]]
        set clock [ns [$end target_clk_delay]]
        set check_margin [ns [$end margin]]
        set value [expr {$side eq "max" ? $data - $clock + $check_margin : $clock - $data + $check_margin}]
        keep_worst checks [list $name $capture $check $transition] $value
        dict set clocked $name 1
      }
    }
  }
}
set asynchronous [dict filter $delayed script {name flag} { expr {![dict exists $clocked $name]} }]

# Clock insertion: earliest and latest arrival at any register clock pin,
# rise to rise and fall to fall
set insertion {}
foreach clock $clocks {
  foreach pin [all_registers -clock_pins -clock $clock] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      foreach transition {rise fall} mark {^ v} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> source edge]} continue
          if {$source ne $clock || $edge ne $mark} continue
          set value [ns [expr {[$path arrival] - [[sta::find_clock $clock] time $transition]}]]
          if {$side eq "min"} { set value [expr {-$value}] }
          keep_worst insertion [list $clock $side $transition] $value
        }
        $paths finish
      }
    }
  }
}

# Outputs: latest and earliest arrival after the launching edge, at each
# load of the model's table
set index {}
regexp {index_1\("([^"]+)"\)} $model -> index
set loads [lmap load [split $index ,] { string trim $load }]
if {![llength $loads]} { error "no load index in the timing model" }

set arrivals {}
foreach load $loads {
  set_load $load $outputs
  foreach port $outputs {
    set name [get_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach side {max min} {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock edge] || $clock ni $clocks} continue
          set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
          set value [ns [expr {[$path arrival] - $edge_time}]]
          if {$side eq "min"} { set value [expr {-$value}] }
          keep_worst arrivals [list $name $clock $side $transition $load] $value
        }
        $paths finish
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Max and min views
# ----------------------------------------------------------------------------

proc figure {name key sign} {
  upvar #0 $name figures
  if {![dict exists $figures {*}$key]} { error "no flat figure for [join $key {, }]" }
  format %.5f [expr {$sign * [dict get $figures {*}$key]}]
}

# A timing group is held back until its closing brace, so that the arcs of
# an asynchronous port can be dropped whole.
foreach side {max min} {
  set lines {}
  set group {}
  set depth 0
  set pin ""
  set related ""
  set type ""
  set table ""
  set filled 0
  set dropped 0
  foreach line [split $model \n] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type
    regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
    if {[regexp {^\s*timing\(\)} $line]} { set related $pin; set type ""; set table ""; set depth 0 }
    regsub {^library \(\S+\)} $line "library (${top}_${view}_$side)" line

    if {[regexp {^(\s*values\(")[^"]*("\);\s*)$} $line -> head tail] && ![dict exists $asynchronous $pin]} {
      set transition [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
      set values {}
      switch -glob -- $type,$table {
        setup_rising,*_constraint {
          set values [figure checks [list $pin $related setup $transition] 1]
        }
        hold_rising,*_constraint {
          set values [figure checks [list $pin $related hold $transition] 1]
        }
        rising_edge,cell_* {
          set values [lmap load $loads { figure arrivals [list $pin $related $side $transition $load] [expr {$side eq "max" ? 1 : -1}] }]
        }
        min_clock_tree_path,cell_* {
          set values [figure insertion [list $pin min $transition] -1]
        }
        max_clock_tree_path,cell_* {
          set values [figure insertion [list $pin max $transition] 1]
        }
        rising_edge,*_transition {}
        default { error "unexpected table $table in a $type arc of $pin" }
      }
      if {[llength $values]} {
        set line $head[join $values ,]$tail
        incr filled
      }
    }

    if {[regexp {^\s*timing\(\)} $line] || [llength $group]} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth > 0} continue
      if {[dict exists $asynchronous $pin]} {
        incr dropped
      } else {
        lappend lines {*}$group
      }
      set group {}
      continue
    }
    lappend lines $line
  }
  set channel [open $output/${top}_${view}_$side.lib w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  puts "Timing view $side at $view: $filled tables measured, $dropped arcs of [dict keys $asynchronous] left out"
}
