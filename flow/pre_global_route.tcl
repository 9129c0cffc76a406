# routing resources
# Lower adjustments on the upper layers leave the router room beside the ten
# stores, and the higher one on met1 keeps pin access free. They are set here
# and not in the floorplan, because the placer reads them too.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
