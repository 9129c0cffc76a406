include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# detailed route
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
