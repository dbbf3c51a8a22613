# ----------------------------------------------------------------------------
# power_breakdown.tcl    Standard-cell power by domain, gate and class
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "POWER BREAKDOWN FAIL: $message"
  exit 1
}

foreach name {POWER_ODB POWER_SDC POWER_SPEF POWER_SCOPE POWER_IDLE_SAIF POWER_LOAD_SAIF POWER_TABLE} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
  }
}

set cell_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
foreach file [list $cell_liberty $sram_liberty $env(POWER_ODB) $env(POWER_SDC) $env(POWER_SPEF) \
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
read_spef $env(POWER_SPEF)

set block [ord::get_db_block]
set corner [sta::cmd_scene]

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

proc is_gate {master} {
  return [regexp {__s?dlclkp_} $master]
}

proc is_register {master} {
  return [regexp {__(s?e?df|dl[xr]|dlxbn|dlxtn|dlxtp)} $master]
}

proc is_physical {master} {
  return [regexp {__(fill|decap|tapvpwrvgnd|diode)} $master]
}

# Class of every instance, keyed by name: {domain class group}
set classes [dict create]

proc mark {inst domain class group} {
  global classes
  set name [$inst getName]
  if {![dict exists $classes $name]} {
    dict set classes $name [list $domain $class $group]
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Everything a clock net reaches, from the pin to the register clock pins.
# Cells between the pin and the first gate are the ungated tree, cells after
# a gate belong to that gate's tree, and any other cell with a clock input
# (the test clock selection, the clock monitor) is tree logic of the part it
# sits in.
proc walk {net domain group depth} {
  global classes
  if {$depth > 64} {
    fail "clock net [$net getName] is more than 64 cells deep"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      if {[$iterm getIoType] ne "INPUT"} continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $classes [$inst getName]]} continue
    set pin [[$iterm getMTerm] getName]
    if {[is_gate $master]} {
      if {$pin ne "CLK"} {
        mark $inst $domain logic $group
        continue
      }
      set name [$inst getName]
      mark $inst $domain gate $name
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          walk [$out getNet] $domain $name [expr {$depth + 1}]
        }
      }
    } elseif {[is_register $master]} {
      if {$pin in {CLK CLK_N GATE GATE_N}} {
        mark $inst $domain register $group
      }
    } else {
      mark $inst $domain tree $group
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          walk [$out getNet] $domain $group [expr {$depth + 1}]
        }
      }
    }
  }
}

set domains {clk_core clk_ltx clk_lrx clk_apb}
foreach domain $domains {
  set bterm [$block findBTerm $domain]
  if {$bterm eq "NULL"} {
    fail "no clock pin $domain"
  }
  walk [$bterm getNet] $domain ungated 0
}

# ----------------------------------------------------------------------------
# Logic by domain
# ----------------------------------------------------------------------------

# A logic cell counts to the domain of the first register whose output
# reaches it, in breadth-first order from every register at once.
set frontier {}
dict for {name value} $classes {
  if {[lindex $value 1] eq "register"} {
    lappend frontier [list [$block findInst $name] [lindex $value 0]]
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach item $frontier {
    lassign $item inst domain
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach iterm [[$out getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock] || [dict exists $classes [$load getName]]} continue
        set master [[$load getMaster] getName]
        if {[is_register $master] || [is_gate $master]} continue
        mark $load $domain logic ""
        lappend next [list $load $domain]
      }
    }
  }
  set frontier $next
}

# ----------------------------------------------------------------------------
# Power for one activity file
# ----------------------------------------------------------------------------

proc add {name key power} {
  upvar $name sums
  if {![dict exists $sums $key]} {
    dict set sums $key 0.0
  }
  dict set sums $key [expr {[dict get $sums $key] + $power}]
}

proc class_power {saif} {
  global block corner classes
  read_saif -scope $::env(POWER_SCOPE) $saif
  set sums [dict create]
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical [$master getName]]} continue
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]
    if {![string is double -strict $power]} {
      fail "no power for [$inst getName]"
    }
    set name [$inst getName]
    if {[dict exists $classes $name]} {
      lassign [dict get $classes $name] domain class group
    } else {
      lassign {other logic ""} domain class group
    }
    # Registers and trees behind gates are summed per gate as well.
    if {$class in {register tree} && $group ne "ungated"} {
      add sums [list $domain gated $group $class] $power
      set key [list $domain "$class behind gates"]
    } elseif {$group eq "ungated"} {
      set key [list $domain "$class ungated"]
    } else {
      set key [list $domain "$class "]
    }
    add sums $key $power
    set total [expr {$total + $power}]
  }
  return [list $sums $total]
}

lassign [class_power $env(POWER_IDLE_SAIF)] idle idle_total
lassign [class_power $env(POWER_LOAD_SAIF)] load load_total

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc value {sums key} {
  return [expr {[dict exists $sums $key] ? [dict get $sums $key] * 1e3 : 0.0}]
}

set table [open $env(POWER_TABLE) w]
puts $table [format "%-10s %-26s %10s %10s" domain part idle_mW load_mW]
foreach domain [concat $domains other] {
  foreach part {"tree ungated" "register ungated" "gate " "tree behind gates" "register behind gates" "logic " "logic ungated"} {
    set key [list $domain $part]
    set a [value $idle $key]
    set b [value $load $key]
    if {$a == 0.0 && $b == 0.0} continue
    puts $table [format "%-10s %-26s %10.3f %10.3f" $domain [string trim $part] $a $b]
  }
}
puts $table [format "%-10s %-26s %10.3f %10.3f" all total [expr {$idle_total * 1e3}] [expr {$load_total * 1e3}]]
puts $table ""
puts $table [format "%-10s %-44s %-9s %10s %10s" domain gate class idle_mW load_mW]
set gated {}
dict for {key power} $idle {
  if {[llength $key] == 4} {
    lappend gated $key
  }
}
dict for {key power} $load {
  if {[llength $key] == 4 && $key ni $gated} {
    lappend gated $key
  }
}
foreach key [lsort -index 2 $gated] {
  lassign $key domain - group class
  puts $table [format "%-10s %-44s %-9s %10.3f %10.3f" $domain $group $class [value $idle $key] [value $load $key]]
}
close $table
puts "POWER BREAKDOWN written to $env(POWER_TABLE)"
