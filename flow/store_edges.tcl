# Repair at the stores' edges: the nets at the markers that the check of the kit's
# rules over the stores found lose their wires and are routed again, on the routed
# layout, before fill and the GDS. No cell moves or changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set stream [open $::env(STORE_EDGE_NETS)]
set names [split [string trim [read $stream]] "\n"]
close $stream
if { [llength $names] == 0 } {
  utl::error FLW 960 "no nets to route again in $::env(STORE_EDGE_NETS)"
}
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 961 "net $name is not in the database"
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  utl::info FLW 962 "routing $name again"
}

# nets without wires, whose global routes the router takes as guides
set unrouted {}
foreach net [$block getNets] {
  if { [$net getWire] == "NULL" } {
    lappend unrouted $net
  }
}

# Guides for the router: a global route of every net, with the layer adjustments
# of the global route stage. The nets that kept their wires are not routed again.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_store_edges.rpt
# On a routed layout the global route also writes its own wires on the nets that
# had none, with diagonal pin connections that the detailed router refuses
# (DRT-1010), so those wires go again and the guides remain.
foreach net $unrouted {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# detailed route
# On a routed layout the router's first pass routes only the nets that have no
# wires, and the next two repair what it left.
set arguments {}
append_env_var arguments OR_SEED -or_seed 1
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/store_edges_route_drc.rpt -droute_end_iter 2 -verbose 1 {*}$arguments
utl::info FLW 963 "detailed route took [expr {[clock seconds] - $start}] s"

check_antennas -report_file $::env(REPORTS_DIR)/store_edges_antennas.log
write_db $::env(RESULTS_DIR)/5_route.odb
