source $::env(FLOW_DIR)/clock_report.tcl
rename ::detailed_placement {}
rename ::clock_tree_detailed_placement ::detailed_placement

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

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree_figures $::env(REPORTS_DIR)/4_clock_tree_first.rpt

# tap balance
# The taps lie up to 2 mm apart along the trunks, and gated registers sit a
# clock gate deeper than the rest. Delay cells ahead of each early tap bring
# its earliest register toward 0.25 ns under the latest register of its
# domain at the slow corner, without passing that one. The smallest cell
# adds about 0.5 ns there, so a tap ends 0.25 to 0.75 ns under the latest.
# axi_clk taps follow the core_clk mean, since paths between the two are
# timed as synchronous.
proc tap_of {iterm} {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    if { [dict exists $::clock_tap_domains [$net getName]] } {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# {tap {count min mean max}} in ns at the slow corner
proc tap_latencies {} {
  set pins [get_pins -hierarchical */u_macro/clk*]
  foreach pin [sta::all_registers -clock_pins] {
    lappend pins $pin
  }
  sta::worst_slack_cmd max
  set values {}
  foreach pin $pins {
    set tap [tap_of [sta::sta_to_db_pin $pin]]
    if { $tap == "" } {
      continue
    }
    set clock [dict get $::clock_tap_domains $tap]_clk
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { [dict exists $arrivals $clock slow] } {
      dict lappend values $tap [expr {[dict get $arrivals $clock slow] * 1e9}]
    }
  }
  return [dict map {tap times} $values {
    list [llength $times] [tcl::mathfunc::min {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
  }]
}

# delays at the slow corner, measured ahead of a tap
set delay_cells {
  1.11 sky130_fd_sc_hd__clkdlybuf4s50_2
  0.72 sky130_fd_sc_hd__clkdlybuf4s25_2
  0.49 sky130_fd_sc_hd__clkbuf_2
}
set latencies [tap_latencies]
set latest {}
dict for {tap figures} $latencies {
  set domain [dict get $::clock_tap_domains $tap]
  set group [expr {$domain == "fab" ? "fab" : "core"}]
  set high [lindex $figures 3]
  if { ![dict exists $latest $group] || $high > [dict get $latest $group] } {
    dict set latest $group $high
  }
}
set added 0
for {set round 0} {$round < 6} {incr round} {
  set core_total 0.0
  set core_count 0
  dict for {tap figures} $latencies {
    if { [dict get $::clock_tap_domains $tap] == "core" } {
      lassign $figures count low mean high
      set core_total [expr {$core_total + $count * $mean}]
      incr core_count $count
    }
  }
  set changed 0
  dict for {tap figures} $latencies {
    lassign $figures count low mean high
    set domain [dict get $::clock_tap_domains $tap]
    set limit [dict get $latest [expr {$domain == "fab" ? "fab" : "core"}]]
    if { $domain == "axi" } {
      set wanted [expr {$core_total / $core_count - $mean}]
    } else {
      set wanted [expr {$limit - 0.25 - $low}]
    }
    set shortfall [expr {min($wanted, $limit - $high)}]
    foreach {delay cell} $delay_cells {
      if { $shortfall > $delay } {
        set inst [$block findInst $tap]
        unset_dont_touch [get_cells $tap]
        set input [$inst findITerm A]
        lassign [$inst getLocation] x y
        set delay_inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${tap}_delay_$round]
        $delay_inst setLocation $x $y
        $delay_inst setPlacementStatus PLACED
        [$delay_inst findITerm A] connect [$input getNet]
        set output [odb::dbNet_create $block ${tap}_delay_$round]
        $output setSigType CLOCK
        [$delay_inst findITerm X] connect $output
        $input disconnect
        $input connect $output
        set_dont_touch [get_cells $tap]
        incr changed
        break
      }
    }
  }
  utl::info FLW 925 "tap balance round $round: $changed delay cells, latest register\
 [join [lmap {group value} $latest {format "%s %.3f ns" $group $value}] {, }]"
  if { $changed == 0 } {
    break
  }
  incr added $changed
  estimate_parasitics -placement
  set latencies [tap_latencies]
}
utl::info FLW 923 "$added delay cells ahead of [dict size $latencies] taps"

# timing repair against the built tree
# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree_figures $::env(REPORTS_DIR)/4_clock_tree_balanced.rpt

# The clock-gate copies load their enable nets after the last design repair,
# and a gate's enable then missed its check by 2.66 ns behind a weak driver, so
# slew and capacitance are repaired again ahead of timing repair.
repair_design_helper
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

# cell names
# Each trunk, tap and delay cell shares its name with the net it drives, which a
# Verilog netlist does not allow, so these cells take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if { [$block findNet [$inst getName]] != "NULL" } {
    $inst rename [$inst getName]_cell
    incr renamed
  }
}
utl::info FLW 926 "$renamed clock cells renamed apart from their nets"

# tree cell supplies
# global_connect skips dont_touch cells, and the designed trunk and tree cells
# kept all 1,716 of their supply pins open to the end of the flow. Their mark is
# lifted while the supplies are connected.
set held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend held $inst
    $inst setDoNotTouch false
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch true
}
utl::info FLW 927 "supply pins connected on [llength $held] dont_touch cells"
