# ----------------------------------------------------------------------------
# scan_insert.tcl    Scan flip-flops in place of plain ones
# ----------------------------------------------------------------------------

# Each plain flip-flop becomes its scan twin of the same drive, with SCE on
# scan_en. SCD stays open until the chains are stitched by location after
# global placement (flow/scan_stitch.tcl).
set block [ord::get_db_block]
set db    [ord::get_db]

array set scan_twin {
  dfrtp  sdfrtp
  dfxtp  sdfxtp
  edfxtp sedfxtp
  dfstp  sdfstp
}

# ----------------------------------------------------------------------------
# Registers that shift cannot use
# ----------------------------------------------------------------------------

# A register whose asynchronous clear or preset is not held inactive by
# test_mode and rst_n in shift would lose the shifted pattern, so it stays a
# plain flip-flop. Shift's case analysis is applied for the query only.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

set unheld {}
foreach inst [$block getInsts] {
  if {![regexp {__(dfrtp|dfstp)_\d+$} [[$inst getMaster] getName]]} continue
  foreach pin_name {RESET_B SET_B} {
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] ne "1"} {
      lappend unheld [$inst getName]
    }
  }
}

set_case_analysis 0 [get_ports test_mode]
unset_case_analysis [get_ports rst_n]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} $master_name -> function drive]} continue
  if {![info exists scan_twin($function)]} {
    if {[regexp {^(s?e?df|dfb|dl)} $function]} {
      utl::error FLW 921 "no scan twin for $master_name ([$inst getName])"
    }
    continue
  }
  set name [$inst getName]
  if {$name in $unheld} {
    incr kept
    continue
  }

  set twin [$db findMaster sky130_fd_sc_hd__$scan_twin($function)_$drive]
  if {$twin eq "NULL"} {
    set twin [$db findMaster sky130_fd_sc_hd__$scan_twin($function)_1]
  }

  # The pin sets differ, so the instance is rebuilt under its own name.
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status   [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  foreach {pin_name net} $connections {
    [$inst findITerm $pin_name] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

global_connect

utl::info FLW 922 "scan: $swapped flip-flops swapped, $kept kept plain"
foreach name $unheld {
  utl::info FLW 923 "scan: $name kept plain, its clear or preset is live in shift"
}
