# ----------------------------------------------------------------------------
# handoff_views.tcl    Liberty and LEF views of the routed block
# ----------------------------------------------------------------------------

# Usage: openroad -exit flow/handoff_views.tcl, with HANDOFF_ODB, HANDOFF_SPEF,
# HANDOFF_DIR and HANDOFF_VIEW (a corner name, or lef) in the environment.
# Each corner is written in a session of its own: with several corners
# loaded, the fast view takes the slow corner's clock-to-output delays and
# hides hold misses at the chip level.
set project  [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit_lib  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram     sky130_sram_2kbyte_1rw1r_32x512_8
set view     $::env(HANDOFF_VIEW)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $project/build/flow/views/$sram.lef

if {$view eq "lef"} {
  read_db $::env(HANDOFF_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/riverton_d2d.lef
  exit
}

read_liberty $kit_lib/sky130_fd_sc_hd__$view.lib
read_liberty $project/build/flow/views/${sram}_TT_1p8V_25C.lib
read_db $::env(HANDOFF_ODB)

set ::clock_tree_built 1
read_sdc $project/constraints/riverton_d2d_func.sdc
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# The model counts from the block's clock pins, so no source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name riverton_d2d_$view $::env(HANDOFF_DIR)/riverton_d2d_$view.lib
