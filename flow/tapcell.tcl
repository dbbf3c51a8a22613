# ----------------------------------------------------------------------------
# tapcell.tcl    Row cuts around the SRAMs and well taps
# ----------------------------------------------------------------------------

# A 10 um halo keeps cells off the SRAM edges, whose pins need room for
# access; every row left between columns stays far above the 14 um that a
# tap needs.
tapcell \
  -distance        14 \
  -tapcell_master  sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x    10 \
  -halo_width_y    10
