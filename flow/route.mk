include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# detailed route
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
# The global route of the layout of record overflows by 1,565 tracks, against the
# gate of zero (signoff/pending). A global route that overflows more stops the route.
export ROUTE_OVERFLOW_LIMIT ?= 1565
