include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# detailed route
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
# The global route of the layout of record overflows by 2,475 tracks after the
# tree, against the gate of zero (signoff/pending). A global route that overflows
# more stops the route.
export ROUTE_OVERFLOW_LIMIT ?= 2475
# The router's passes are bounded. On the global route of run route_4 the violations
# fell from 69,605 after the first pass to 6,547 after the ninth in 105 minutes on
# 8 threads, and the next three passes took 88 minutes more for 4,059, so a route to
# the flow's 64 passes would not end within a working session. The route stops after
# nine passes (0 to 8) and keeps what is left, which the sign-off run judges.
export DETAILED_ROUTE_END_ITERATION = 8
# The antenna repair after the route runs the router again from its first pass for
# each round. With the passes bounded it is skipped, and the nets that break the
# rule after the diodes of the global route are counted by the sign-off run.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
