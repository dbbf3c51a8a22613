# ----------------------------------------------------------------------------
# idle_power.tcl    Idle against full-load standard-cell power
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "IDLE POWER FAIL: $message"
  exit 1
}

# The report of a command, read back as text
proc report_text {command} {
  set file $::env(POWER_WORK)/report.txt
  file delete $file
  if {[catch {eval $command > $file} message]} {
    fail "$command: $message"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

foreach name {POWER_ODB POWER_SDC POWER_SPEF POWER_SCOPE POWER_IDLE_SAIF POWER_LOAD_SAIF POWER_WORK} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
  }
}
set limit_pct [expr {[info exists env(POWER_LIMIT_PCT)] ? $env(POWER_LIMIT_PCT) : 15.0}]
if {![string is double -strict $limit_pct]} {
  fail "limit $limit_pct is not a number"
}

set cell_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set rc_rules     $env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
foreach file [list $cell_liberty $sram_liberty $rc_rules $env(POWER_ODB) $env(POWER_SDC) \
                $env(POWER_IDLE_SAIF) $env(POWER_LOAD_SAIF)] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

read_liberty $cell_liberty
read_liberty $sram_liberty
read_db $env(POWER_ODB)
read_sdc $env(POWER_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics, nominal RC
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
write_spef $env(POWER_SPEF)
read_spef $env(POWER_SPEF)

# Every driver with a load must carry extracted parasitics. A driver whose net
# has no other pin (an unused half-adder sum, a spare tie cell, an unread
# input) has no wire to extract and is only counted.
set annotation [report_text {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "parasitic annotation report not understood"
}
set loaded {}
set loadless 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "parasitic annotation report names $name, which is not in the design"
  }
  set others 0
  if {$net ne "" && $net ne "NULL"} {
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$others > 0} {
    lappend loaded $name
  } else {
    incr loadless
  }
}
puts "parasitics: $unannotated drivers unannotated ($loadless without loads), $partial partially annotated"
if {[llength $loaded] != 0 || $partial != 0} {
  fail "[llength $loaded] drivers with loads have no parasitics ([lrange $loaded 0 9]), $partial partially annotated"
}

# ----------------------------------------------------------------------------
# Power for one activity file
# ----------------------------------------------------------------------------

# Standard-cell power leaves out the SRAMs (macro group) and pads.
proc cell_power {what saif} {
  read_saif -scope $::env(POWER_SCOPE) $saif

  # Every pin needs activity from the simulation, except those of the diode
  # cells, which the simulation netlist leaves out.
  set activity [report_text {report_activity_annotation -report_unannotated}]
  set annotated 0
  regexp -line {^\s*saif\s+(\d+)} $activity -> annotated
  if {![regexp -line {^\s*unannotated\s+(\d+)} $activity -> unannotated]} {
    set unannotated 0
  }
  set missing {}
  set diodes 0
  set listed 0
  foreach line [split $activity \n] {
    set name [string trim $line]
    if {$name eq "Unannotated pins:"} {
      set listed 1
      continue
    }
    if {!$listed || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [string match "*__diode_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr diodes
    } else {
      lappend missing $name
    }
  }
  puts "$what: $annotated pins with activity from the simulation, $unannotated without ($diodes of them diode pins)"
  if {$annotated == 0} {
    fail "$what: no pin got activity from $saif"
  }
  if {$diodes + [llength $missing] != $unannotated} {
    fail "$what: activity annotation report lists [expr {$diodes + [llength $missing]}] of $unannotated pins"
  }
  if {[llength $missing] != 0} {
    fail "$what: [llength $missing] pins without activity from the simulation ([lrange $missing 0 9])"
  }

  set report [report_text {report_power -digits 6}]
  puts $report
  set groups {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      fail "$what: power report has no $group line"
    }
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} {
        fail "$what: power report value $value on the $group line"
      }
    }
    dict set groups $group [list $internal $switching $leakage $total]
  }
  set cells {}
  foreach index {0 1 2 3} {
    lappend cells [expr {[lindex [dict get $groups Total] $index] - [lindex [dict get $groups Macro] $index]
                         - [lindex [dict get $groups Pad] $index]}]
  }
  lassign $cells internal switching leakage total
  puts [format "%-10s internal %9.3f mW  switching %9.3f mW  leakage %8.5f mW  total %9.3f mW  (%d pins from simulation)" \
          $what [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] $annotated]
  return [list $total $annotated]
}

lassign [cell_power idle $env(POWER_IDLE_SAIF)] idle_power idle_pins
lassign [cell_power full_load $env(POWER_LOAD_SAIF)] load_power load_pins

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$idle_pins != $load_pins} {
  fail "the two activity files annotate $idle_pins and $load_pins pins"
}
if {$load_power <= 0.0} {
  fail "full-load power is not positive"
}
set ratio_pct [expr {100.0 * $idle_power / $load_power}]
puts "Standard cells only. SRAM macro power is excluded from both figures."
puts [format "idle %.3f mW, full load %.3f mW, ratio %.2f%% (limit %.2f%%)" \
        [expr {$idle_power * 1e3}] [expr {$load_power * 1e3}] $ratio_pct $limit_pct]
if {$ratio_pct > $limit_pct} {
  puts "IDLE POWER FAIL"
  exit 1
}
puts "IDLE POWER PASS"
