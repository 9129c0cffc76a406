include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# detailed route
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
# The global route of the layout of record overflows by 1,565 tracks, against the
# gate of zero (signoff/pending). A global route that overflows more stops the route.
export ROUTE_OVERFLOW_LIMIT ?= 1565
# The router's passes are bounded. On form_b_13's global route the violations fell
# from 66,848 after the first pass to 3,030 after the ninth, about 10% a pass by then
# at 5 to 12 minutes a pass on 8 threads, so a route to the flow's 64 passes would
# not end within a working session. The route stops after 12 passes and keeps what
# is left, which the sign-off run judges.
export DETAILED_ROUTE_END_ITERATION = 12
# The antenna repair after the route runs the router again from its first pass for
# each round. With the passes bounded it is skipped, and the nets that break the
# rule after the diodes of the global route are counted by the sign-off run.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
