source $::env(FLOW_DIR)/clock_report.tcl

# macro clock pins
# Each store clock pin joins the leaf net of the nearest tree buffer below its
# old clock net, so it is clocked with the registers around it.
set block [ord::get_db_block]
set root_nets {}
foreach entry $::store_clock_pins {
  dict set root_nets [lindex $entry 2] 1
}

proc below_root {inst root_nets} {
  set net [[$inst findITerm A] getNet]
  while { $net != "NULL" } {
    if { [dict exists $root_nets [$net getName]] } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [[$driver getInst] findITerm A] == "NULL" } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if { ![string match *clkbuf* [[$inst getMaster] getName]] || [$inst findITerm A] == "NULL" } {
    continue
  }
  # dummy loads of the tree have no output net
  set output [[$inst findITerm X] getNet]
  if { $output == "NULL" } {
    continue
  }
  set drives_registers 0
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] != "NULL" } {
      set drives_registers 1
      break
    }
  }
  if { $drives_registers && [below_root $inst $root_nets] } {
    lappend leaves $inst
  }
}

foreach entry $::store_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $nearest == {} || $distance < [lindex $nearest 0] } {
      set nearest [list $distance $leaf]
    }
  }
  lassign $nearest distance leaf
  $iterm connect [[$leaf findITerm X] getNet]
  utl::info FLW 921 "$inst_name/$pin_name on [[[$leaf findITerm X] getNet] getName] at [expr {$distance / 1000.0}] um"
}

# register tree balance
# Paths between core_clk and axi_clk are timed as synchronous, but the core
# tree is deeper by its controller's gate and the tree builder's delay
# buffers. Delay buffers at the register tree's root make up the difference.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree_figures $::env(REPORTS_DIR)/4_clock_tree_first.rpt
proc slow_mean_latency {clock pins} {
  # arrivals are updated only by a timing query
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    if { [dict exists $arrivals $clock slow] } {
      set total [expr {$total + [dict get $arrivals $clock slow]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}
set core_latency [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]
set axi_pins [dict keys [lindex [::clock_arrival::measure axi_clk] 1]]

set root_cell [$block findInst u_axi_test_mux/u_cell]
set delay_count 0
while { $core_latency - [slow_mean_latency axi_clk $axi_pins] > 0.2e-9 && $delay_count < 16 } {
  lassign [$root_cell getLocation] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 -net [get_nets [[[$root_cell findITerm X] getNet] getName]] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name axi_root_delay_$delay_count -net_name axi_root_delay_$delay_count
  estimate_parasitics -placement
  incr delay_count
}
utl::info FLW 923 "$delay_count delay buffers at the register tree root, core_clk\
 [format %.3f [expr {$core_latency * 1e9}]] ns, axi_clk\
 [format %.3f [expr {[slow_mean_latency axi_clk $axi_pins] * 1e9}]] ns at the slow corner"

# timing repair against the built tree
# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree_figures $::env(REPORTS_DIR)/4_clock_tree_balanced.rpt

repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Where the hold buffers crowd a region beyond the default search window,
# cells may move further to the free rows beside it.
if { [catch { detailed_placement }] } {
  detailed_placement -max_displacement {600 400}
}
check_placement -verbose

estimate_parasitics -placement
report_clock_tree_figures $::env(REPORTS_DIR)/4_clock_tree.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
