# routing resources
# Every wire past the macro rows needs the vertical tracks of the channels
# beside them, where met2 carries most of the demand, so met1 and met2 keep the
# platform's margin of 0.2 and met3 and met4 give up only 0.1. They are set here
# and not in the floorplan, because the placer reads them too.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# clock wire rule
# While the route overflows, the router ends each round of extra iterations by
# taking the double-width rule off about six clock nets in congested regions and
# starts another round of 5 to 10 minutes. With 153 such nets that would take
# hours, so the rule is taken off every clock net before global route.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
utl::info FLW 955 "double-width rule taken off $relaxed clock nets"
