source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access

# The flow's own global-route step routes again after its repairs without
# allowing congestion, and stops there while the route overflows. This step
# routes once and keeps the overflow, which the congestion report lists.
# More extra iterations lower the overflow before layer assignment but not
# after it: on form_b_7's tree 20 iterations took it from 4,095 to 947 and
# left 4,824 tracks after layer assignment, against 3,582 after 5.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose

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
