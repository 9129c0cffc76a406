source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# parasitics
# Wires are estimated from placement first, so that each net the repair
# changes gets an estimate, and the extraction of the routed wires then
# replaces the estimate on every routed net, at both corners. The extraction
# ran in a session of its own (flow/eco_extract.tcl), since it orders the
# wires of the database and leaves diagonal pin connections in them that the
# detailed router refuses (DRT-1010).
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/5_4_routed.spef
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical_before.rpt

# connectivity before repair
proc net_signatures { block } {
  set signatures {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
set block [ord::get_db_block]
set before [net_signatures $block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
# The nets that the repair changes get parasitics estimated from placement, not
# from an incremental global route, which stops at the first move on a routed
# layout with GRT-0703 (no segment reaches a pin).

# slew and capacitance
repair_design_helper

# hold
# Setup is not repaired here. The nets that a setup repair changes are routed
# again through the congested band and detour, which costs more than the repair
# gains.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical_after.rpt

# legalization
# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells_before $name]
       && [dict get $cells_before $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# New cells join the region of their place, as in the global route's repair, and
# may move further where the locked cells leave no site near.
source $::env(FLOW_DIR)/regions.tcl
assign_new_cells_to_regions
if { [catch { detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS) }] } {
  detailed_placement -max_displacement {600 400}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    incr added
  } elseif { [dict get $cells_before $name] != [[$inst getMaster] getName] } {
    incr resized
  }
}
set removed 0
dict for {name master} $cells_before {
  if { [$block findInst $name] == "NULL" } {
    incr removed
  }
}
utl::info FLW 971 "$added cells added, $resized resized, $removed removed"

# wires of changed nets
# The router keeps a net's old wires, which end at the old pins, so every net
# whose pins were reconnected, resized or moved loses its wires and is routed again.
set after [net_signatures $block]
set rerouted {}
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] == $pins } {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net
}
utl::info FLW 972 "[llength $rerouted] nets to route again"

# nets without wires, whose global routes the router takes as guides
set unrouted {}
foreach net [$block getNets] {
  if { [$net getWire] == "NULL" } {
    lappend unrouted $net
  }
}

# Guides for the router: a global route of every net. The nets that kept their
# wires are not routed again by the detailed router.
global_route -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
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
# The router's first three passes on a routed layout only route the nets that
# have no wires, but each pass still checks the whole layout (about 8 minutes).
# The route stops after two of them, since the later passes rip up the old
# violations too, at about 25 minutes each.
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 1 -verbose 1
utl::info FLW 973 "detailed route took [expr {[clock seconds] - $start}] s"

# fillers
# The padding of the legalization does not hold for fillers, which abut the cells.
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

write_db $::env(RESULTS_DIR)/5_route.odb
