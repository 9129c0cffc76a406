source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access

# The flow's own global-route step routes again after its repairs without
# allowing congestion, and stops there while the route overflows. This step
# routes once and keeps the overflow, which the congestion report lists.
# More extra iterations buy overflow with detours. On form_b_7's tree 20
# iterations left 4,824 tracks after layer assignment, against 3,582 after 5.
# On form_b_12's the flow's 30 left 839 against 1,651, but the wire grew by 7%,
# and on a tree with trunk slots they left 806 with a worst setup slack of
# -4.2 ns after global route, on nets led around the west gaps.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose

# timing repair on the global route's parasitics
# Setup after the tree reads -0.08 ns on estimated wires and -1.13 ns on the
# global route's, on long nets that the tree's estimate did not see. The
# repair runs here, before the diodes, as the flow's own global-route step
# does, and the cells that it adds or resizes are legalized and their nets
# routed again.
proc place_repair_cells {} {
  # New cells join the region of their place, as after the tree, and may move
  # further where a region is full.
  source $::env(FLOW_DIR)/regions.tcl
  assign_new_cells_to_regions
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  if { [catch { detailed_placement }] } {
    detailed_placement -max_displacement {600 400}
  }
}

# The incremental route is opened on placement parasitics. On the global
# route's, each netlist change in it updated them by legalizing the new cells
# before they had joined their regions, and 117 long-wire buffers found no
# site (DPL-0036, then EST-0104).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design -max_wire_length 800 -verbose -match_cell_footprint
estimate_parasitics -placement
global_route -start_incremental
place_repair_cells
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing_helper
estimate_parasitics -placement
global_route -start_incremental
place_repair_cells
global_route -end_incremental -allow_congestion

# overflow by GCell and layer, which flow/overflow_map.py sorts by place
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set grid [$block getGCellGrid]
set xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
set dump [open $::env(REPORTS_DIR)/overflow_gcells.tsv w]
foreach name {met1 met2 met3 met4} {
  set layer [[ord::get_db_tech] findLayer $name]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set over [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
      if { $over > 0 } {
        puts $dump [join [list $name {*}[lmap value [list [lindex $xs $i] [lindex $ys $j] \
          [lindex $xs $i+1] [lindex $ys $j+1]] {expr {$value / $dbu}}] $over] \t]
      }
    }
  }
}
close $dump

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
