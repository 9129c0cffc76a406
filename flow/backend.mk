include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# Timing is repaired in the tree step's closing hook, once the constraints
# have been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/vpe_flow.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# antennas are repaired in the closing hook
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# reports
# The stock metrics run report_checks -from inputs that select the clock ahead
# of the port budgets' reference pins, which does not end.
export SKIP_REPORT_METRICS = 1

# metal fill
# The kit's density rules need fill on met1 to met5 after routing.
export USE_FILL = 1
