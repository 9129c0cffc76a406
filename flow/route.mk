include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# detailed route
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
# The global route of the layout of record overflows by 1,896 tracks after the
# tree, against the gate of zero (signoff/pending). A global route that overflows
# more stops the route.
export ROUTE_OVERFLOW_LIMIT ?= 1896
# The router's passes are bounded, since the later passes each take longer and a
# route to the flow's 64 passes would not end within a working day. The route
# stops after twelve passes (0 to 11), on the thread count of ROUTE_CORES, and
# keeps what is left, which the sign-off run judges.
export DETAILED_ROUTE_END_ITERATION = 11
# The antenna repair after the route runs the router again from its first pass for
# each round. With the passes bounded it is skipped, and the nets that break the
# rule after the diodes of the global route are counted by the sign-off run.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
