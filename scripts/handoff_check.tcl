# ----------------------------------------------------------------------------
# handoff_check.tcl    Hand-off views read back against flat timing
# ----------------------------------------------------------------------------

# Usage: openroad -exit scripts/handoff_check.tcl (steps flat and views), or
# tclsh scripts/handoff_check.tcl (step compare), with CHECK_STEP,
# CHECK_CORNER, HANDOFF_DIR and, for the flat step, HANDOFF_ODB in the
# environment. Each step writes or reads HANDOFF_DIR/check/CORNER.STEP.tsv.
set project [file dirname [file dirname [file normalize [info script]]]]
set top     riverton_d2d
set step    $::env(CHECK_STEP)
set corner  $::env(CHECK_CORNER)
set views   [file normalize $::env(HANDOFF_DIR)]
set results $views/check
file mkdir $results
file delete $results/$corner.$step.tsv

# Figures may differ by 10 ps. The chip reads clock-to-output from the
# model's load table between two of its points, and the views hold five
# decimals. A view without the block's 5% derates misses by far more (up
# to 0.65 ns at ss on run flow_6).
set tolerance 0.010

proc report_text {command} {
  sta::redirect_string_begin
  uplevel #0 $command
  return [sta::redirect_string_end]
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Boundary figures
# ----------------------------------------------------------------------------

# Every figure counts from the clock's edge at the block's clock pin. Port
# delays of 0 ns against each clock are set, and clock uncertainty taken
# out, since both are the chip's. An input's setup is its period less the
# worst setup slack from it, and its hold the negated worst hold slack. An
# output's latest arrival is its period less the worst setup slack, and its
# earliest the worst hold slack. Only paths launched and captured by one
# clock count, and none under set_max_delay.
proc boundary_figures {path} {
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  set inputs [lmap port [all_inputs] { if {[get_name $port] in $clocks} continue; set port }]
  set outputs [all_outputs]

  set_clock_uncertainty 0 [all_clocks]
  foreach clock $clocks {
    set_input_delay  0 -clock $clock -add_delay $inputs
    set_output_delay 0 -clock $clock -add_delay $outputs
  }

  set figures {}
  foreach direction {from to} ports [list $inputs $outputs] {
    foreach port $ports {
      foreach side {max min} {
        foreach transition {rise fall} {
          set ends [find_timing_paths -${transition}_$direction $port -path_delay $side \
                      -group_path_count 100000 -endpoint_path_count 1]
          foreach end $ends {
            if {[$end is_unconstrained] || [$end is_path_delay] || [$end target_clk] eq "NULL"} continue
            if {$direction eq "from" && [$end is_output_delay]} continue
            set clock [get_name [$end target_clk]]
            if {[get_name [sta::get_property $end startpoint_clock]] ne $clock} continue
            set slack  [expr {[$end slack] * 1e9}]
            set period [get_property [get_clocks $clock] period]
            switch $direction,$side {
              from,max { set kind setup;  set value [expr {$period - $slack}] }
              from,min { set kind hold;   set value [expr {-$slack}] }
              to,max   { set kind latest; set value [expr {$period - $slack}] }
              to,min   { set kind earliest; set value [expr {-$slack}] }
            }
            set key [list [get_name $port] $clock $kind $transition]
            if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
              dict set figures $key $value
            }
          }
        }
      }
    }
  }

  # The earliest output arrival is kept negated until here.
  set channel [open $path w]
  dict for {key value} $figures {
    if {[lindex $key 2] eq "earliest"} { set value [expr {-$value}] }
    puts $channel [join [concat $key [format %.5f $value]] \t]
  }
  close $channel
}

# Insertion: earliest and latest arrival of the rising edge at the
# registers, the edge of the views' clock tree arcs that is compared
proc flat_insertion {path} {
  set report [report_text { report_clock_latency -digits 5 }]
  set channel [open $path a]
  set clock ""
  set found 0
  foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      if {$from ne "rise" || $to ne "rise"} continue
      puts $channel [join [list $clock $clock insertion_min rise $early] \t]
      puts $channel [join [list $clock $clock insertion_max rise $late] \t]
      incr found
    }
  }
  close $channel
  if {$found != [llength [all_clocks]]} {
    error "report_clock_latency gave $found of [llength [all_clocks]] clock latencies"
  }
}

# ----------------------------------------------------------------------------
# Flat block
# ----------------------------------------------------------------------------

if {$step eq "flat"} {
  set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  read_liberty $kit/sky130_fd_sc_hd__$corner.lib
  read_liberty $project/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_db $::env(HANDOFF_ODB)
  read_spef $views/${top}_$corner.spef

  # Every driver with a load must be annotated. A driver whose net has no
  # other pin has no wire to extract.
  set annotation [report_text { report_parasitic_annotation -report_unannotated }]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unreadable annotation report"
  }
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "annotation report names $name, which is not in the design"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] || $partial} {
    error "${top}_$corner.spef: [llength $loaded] loaded drivers unannotated ([lrange $loaded 0 4]), $partial partially"
  }

  set ::clock_tree_built 1
  read_sdc $views/${top}_func_views.sdc
  set_propagated_clock [all_clocks]

  # Mean arrival at the registers, which the chip's tree is balanced to
  set channel [open $results/$corner.mean.tsv w]
  foreach clock [all_clocks] {
    puts $channel [join [list [get_name $clock] [format %.5f [mean_clock_arrival [get_name $clock]]]] \t]
  }
  close $channel

  boundary_figures $results/$corner.flat.tsv
  flat_insertion $results/$corner.flat.tsv
  exit
}

# ----------------------------------------------------------------------------
# Views under a wrapper
# ----------------------------------------------------------------------------

if {$step eq "views"} {
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
  read_lef $views/$top.lef
  read_liberty -max $views/${top}_${corner}_max.lib
  read_liberty -min $views/${top}_${corner}_min.lib

  # The views' SDC derates the SRAM cells by name.
  read_liberty $project/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

  # Wrapper with the block's signal pins as its ports
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} { error "$top.lef has no macro $top" }
  set buses {}
  set lef_pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    lappend lef_pins $name
    set direction [string tolower [$term getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set channel [open $results/${top}_wrapper.v w]
  puts $channel "module ${top}_wrapper ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $top u_block (\n[join $connections ,\n]\n  );"
  puts $channel "endmodule"
  close $channel

  read_verilog $results/${top}_wrapper.v
  link_design ${top}_wrapper

  # The Liberty cell must have exactly the LEF's signal pins.
  foreach library {max min} {
    set cell [get_lib_cells ${top}_${corner}_$library/$top]
    set liberty_pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      if {$name in {VDD VSS} || [dict exists $buses $name] && [llength [dict get $buses $name]]} continue
      lappend liberty_pins $name
    }
    set missing [lmap name $lef_pins { if {$name in $liberty_pins} continue; set name }]
    set extra   [lmap name $liberty_pins { if {$name in $lef_pins} continue; set name }]
    if {[llength $missing] || [llength $extra]} {
      error "$library view and LEF differ: not in Liberty [lrange $missing 0 9], not in LEF [lrange $extra 0 9]"
    }
  }

  # The views hold the block's own derates, so the chip sets none on it.
  set ::clock_tree_built 1
  read_sdc $views/${top}_func_views.sdc
  set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
  set_timing_derate -late  1.0 -cell_delay [get_cells u_block]
  set_propagated_clock [all_clocks]

  boundary_figures $results/$corner.views.tsv

  # OpenSTA reports no internal latency for a model clock pin that launches
  # no output (clk_lrx), so insertion is read from the clock tree path arcs:
  # the earliest from the min view, the latest from the max view.
  set channel [open $results/$corner.views.tsv a]
  foreach side {min max} {
    set pin ""
    set type ""
    set found 0
    foreach line [split [read_text $views/${top}_${corner}_$side.lib] \n] {
      regexp {^\s*pin\("([^"]+)"\)} $line -> pin
      regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type
      if {[regexp {^\s*cell_rise\(scalar\)} $line]} { set rising 1; continue }
      if {$type eq "${side}_clock_tree_path" && [info exists rising] &&
          [regexp {^\s*values\("([^"]+)"\)} $line -> value]} {
        puts $channel [join [list $pin $pin insertion_$side rise $value] \t]
        incr found
      }
      unset -nocomplain rising
    }
    if {$found != [llength [all_clocks]]} {
      error "${top}_${corner}_$side.lib has $found ${side}_clock_tree_path arcs for [llength [all_clocks]] clocks"
    }
  }
  close $channel
  exit
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

if {$step ne "compare"} { error "unknown CHECK_STEP $step" }

foreach side {flat views} {
  set figures($side) {}
  set path $results/$corner.$side.tsv
  if {![file exists $path]} { error "missing $path" }
  foreach line [split [string trim [read_text $path]] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
      error "unparsed line in $path: $line"
    }
    dict set figures($side) [lrange $fields 0 3] [lindex $fields 4]
  }
  if {![dict size $figures($side)]} { error "no figures in $path" }
}

set report [open $results/$corner.report w]
set failures 0
set worst 0.0
set worst_key ""
set rows 0
set keys [lsort -unique [concat [dict keys $figures(flat)] [dict keys $figures(views)]]]
puts $report [format "%-22s %-9s %-13s %-5s %9s %9s %8s  %s" port clock figure edge flat views diff result]
foreach key $keys {
  set row [format "%-22s %-9s %-13s %-5s" {*}$key]
  foreach side {flat views} {
    set value($side) [expr {[dict exists $figures($side) $key] ? [dict get $figures($side) $key] : ""}]
  }
  if {$value(flat) eq "" || $value(views) eq ""} {
    set missing [expr {$value(flat) eq "" ? "flat" : "views"}]
    puts $report "$row [format %9s $value(flat)] [format %9s $value(views)] [format %8s -]  FAIL, not in $missing"
    incr failures
    continue
  }
  set difference [expr {$value(views) - $value(flat)}]
  set result [expr {abs($difference) > $tolerance ? "FAIL" : "ok"}]
  if {$result eq "FAIL"} { incr failures }
  if {abs($difference) > abs($worst)} { set worst $difference; set worst_key $key }
  puts $report "$row [format {%9.3f %9.3f %8.4f} $value(flat) $value(views) $difference]  $result"
  incr rows
}
set summary [format "%s: %d figures compared, %d failed, worst difference %+.4f ns (%s), tolerance %.3f ns" \
               $corner [llength $keys] $failures $worst $worst_key $tolerance]
puts $report $summary
close $report
puts $summary
if {$failures} {
  puts "See $results/$corner.report"
  exit 1
}
