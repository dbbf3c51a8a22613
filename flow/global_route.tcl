# ----------------------------------------------------------------------------
# global_route.tcl    Supplies, tie padding and layer adjustments
# ----------------------------------------------------------------------------

global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Set here rather than in the floorplan so that the placer does not inflate
# cells with them; the lower layers give up more to pin access.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_global_routing_layer_adjustment met5 0.10
