source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access

# The flow's own global-route step routes again after its repairs without
# allowing congestion, and stops there while the route overflows. This step
# routes once and keeps the overflow, which the congestion report lists.
# On form_b_2's tree the router's extra iterations took the overflow from about
# 8,600 to 3,900 between the 5th and the 20th, and it rose again after that.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(POST_GLOBAL_ROUTE_TCL)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
