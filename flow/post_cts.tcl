source $::env(FLOW_DIR)/clock_report.tcl
rename ::detailed_placement {}
rename ::clock_tree_detailed_placement ::detailed_placement

rename ::clock_tree_synthesis {}
rename ::clock_tree_builder ::clock_tree_synthesis
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree_figures $::env(REPORTS_DIR)/4_clock_tree_first.rpt

# subtree balance
# Every tree cell's sinks are known from the built tree. From the root down,
# a cell whose sinks arrive early gets a delay cell at its input, the longest
# that keeps its latest sink at or under the latest register of its domain at
# the slow corner, until its earliest sink is within 0.3 ns of that register.
# A delay high in the tree serves many sinks, and the cells below it are then
# held only for what it left. The register domain is brought to the core
# domain's mean, since paths between the two are timed as synchronous, but no
# later than 3.2 ns, 0.1 ns under its insertion limit.
set tree_cells {}
foreach name $::clock_tree_cells {
  dict set tree_cells $name 1
}
set root_domains {
  u_core_clock_controller/u_mux/u_cell core
  u_axi_test_mux/u_cell axi
  u_fab_clock_controller/u_mux/u_cell fab
}

proc input_of {inst} {
  foreach pin {A CLK} {
    if { [$inst findITerm $pin] != "NULL" } {
      return [$inst findITerm $pin]
    }
  }
  return NULL
}

# {cell {domain parent count low high}}, times in ns at the slow corner
proc subtree_arrivals {tree_cells root_domains} {
  set pins [get_pins -hierarchical */u_macro/clk*]
  foreach pin [sta::all_registers -clock_pins] {
    lappend pins $pin
  }
  sta::worst_slack_cmd max
  set figures {}
  set parents {}
  foreach pin $pins {
    set chain {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    set domain ""
    while { $net != "NULL" } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        break
      }
      set inst [$driver getInst]
      if { [dict exists $root_domains [$inst getName]] } {
        set domain [dict get $root_domains [$inst getName]]
        break
      }
      if { ![dict exists $tree_cells [$inst getName]] } {
        break
      }
      lappend chain [$inst getName]
      set net [[input_of $inst] getNet]
    }
    if { $domain == "" } {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { ![dict exists $arrivals ${domain}_clk slow] } {
      continue
    }
    set time [expr {[dict get $arrivals ${domain}_clk slow] * 1e9}]
    dict lappend figures $domain:sinks $time
    set held 0
    foreach name $chain {
      if { [dict exists $::clock_delay_cells $name] } {
        set held 1
      }
    }
    if { !$held } {
      dict lappend figures $domain:plain $time
    }
    set parent $domain
    foreach name [lreverse $chain] {
      if { [dict exists $figures $name] } {
        lassign [dict get $figures $name] - - count low high
        dict set figures $name [list $domain $parent [incr count] [expr {min($low, $time)}] [expr {max($high, $time)}]]
      } else {
        dict set figures $name [list $domain $parent 1 $time $time]
      }
      set parent $name
    }
  }
  return $figures
}

# tree cells, those nearest the roots first
proc root_first {figures} {
  set depth {}
  dict for {name entry} $figures {
    if { [string match *:* $name] } {
      continue
    }
    set level 0
    set parent [lindex $entry 1]
    while { [dict exists $figures $parent] } {
      incr level
      set parent [lindex [dict get $figures $parent] 1]
    }
    lappend depth [list $level $name]
  }
  return [lmap item [lsort -integer -index 0 $depth] {lindex $item 1}]
}

# delays of a cell driving one tree input at the slow corner, in ns
# A round first takes back what the last one overshot: a delay cell whose
# sinks now arrive after the domain's latest undelayed sink is stepped down to
# the next shorter cell, and the shortest is removed, its cell then not
# delayed again. The targets are the latest undelayed sinks, because a delay
# cell's small input also speeds up the cells beside it.
set delay_cells {
  1.10 sky130_fd_sc_hd__clkdlybuf4s50_2
  0.75 sky130_fd_sc_hd__clkdlybuf4s25_2
  0.55 sky130_fd_sc_hd__clkdlybuf4s15_2
  0.30 sky130_fd_sc_hd__clkbuf_8
}
set shorter {
  sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_8 {}
}
set ::clock_delay_cells {}
set undelayed {}
set window 0.3
for {set round 0} {$round < 8} {incr round} {
  set figures [subtree_arrivals $tree_cells $root_domains]
  set targets {}
  foreach domain {core fab} {
    dict set targets $domain [tcl::mathfunc::max {*}[dict get $figures $domain:plain]]
  }
  set core_times [dict get $figures core:sinks]
  set core_mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
  dict set targets axi [expr {min($core_mean, 3.2)}]

  set trimmed 0
  foreach name [root_first $figures] {
    if { ![dict exists $::clock_delay_cells $name] } {
      continue
    }
    lassign [dict get $figures $name] domain parent count low high
    if { $high <= [dict get $targets $domain] + 0.005 } {
      continue
    }
    set delay_inst [$block findInst $name]
    set next [dict get $shorter [[$delay_inst getMaster] getName]]
    if { $next != "" } {
      $delay_inst setDoNotTouch false
      $delay_inst swapMaster [[ord::get_db] findMaster $next]
      $delay_inst setDoNotTouch true
    } else {
      set fed [dict get $::clock_delay_cells $name]
      set inst [$block findInst $fed]
      set input [input_of $inst]
      set source [[input_of $delay_inst] getNet]
      set output [$input getNet]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch false
      $input disconnect
      $input connect $source
      $inst setDoNotTouch $held
      $delay_inst setDoNotTouch false
      odb::dbInst_destroy $delay_inst
      odb::dbNet_destroy $output
      dict unset tree_cells $name
      dict unset ::clock_delay_cells $name
      set ::clock_tree_cells [lsearch -all -inline -not -exact $::clock_tree_cells $name]
      dict set undelayed $fed 1
    }
    incr trimmed
  }
  if { $trimmed } {
    utl::info FLW 921 "subtree balance round $round: $trimmed delay cells stepped down, targets\
 [join [lmap {domain value} $targets {format "%s %.3f ns" $domain $value}] {, }]"
    estimate_parasitics -placement
    continue
  }

  set shift {}
  set changed 0
  foreach name [root_first $figures] {
    lassign [dict get $figures $name] domain parent count low high
    set above [expr {[dict exists $shift $parent] ? [dict get $shift $parent] : 0.0}]
    set target [dict get $targets $domain]
    set room [expr {$target - $high - $above}]
    set needed [expr {$target - $window - $low - $above}]
    set delay 0.0
    if { $needed > 0 && ![dict exists $undelayed $name] && ![dict exists $::clock_delay_cells $name] } {
      foreach {figure cell} $delay_cells {
        if { $figure <= $room } {
          set inst [$block findInst $name]
          set input [input_of $inst]
          lassign [$inst getLocation] x y
          set delay_inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_delay_$round]
          $delay_inst setLocation $x $y
          $delay_inst setPlacementStatus PLACED
          # A delay cell stays in the channel segment of the cell it feeds,
          # where the region pass would otherwise move it into the logic.
          if { [$inst getGroup] != "NULL" } {
            [$inst getGroup] addInst $delay_inst
          }
          [$delay_inst findITerm A] connect [$input getNet]
          set output [odb::dbNet_create $block ${name}_delay_$round]
          $output setSigType CLOCK
          [$delay_inst findITerm X] connect $output
          set held [$inst isDoNotTouch]
          $inst setDoNotTouch false
          $input disconnect
          $input connect $output
          $inst setDoNotTouch $held
          $delay_inst setDoNotTouch true
          dict set tree_cells ${name}_delay_$round 1
          dict set ::clock_delay_cells ${name}_delay_$round $name
          lappend ::clock_tree_cells ${name}_delay_$round
          set delay $figure
          incr changed
          break
        }
      }
    }
    dict set shift $name [expr {$above + $delay}]
  }
  utl::info FLW 925 "subtree balance round $round: $changed delay cells, targets\
 [join [lmap {domain value} $targets {format "%s %.3f ns" $domain $value}] {, }]"
  if { $changed == 0 } {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 923 "[dict size $::clock_delay_cells] delay cells in the trees"

# finer steps
# A delay cell adds 0.3 ns at least. A cell whose sinks all still arrive
# 0.15 ns or more ahead of the domain's latest, and whose loads are leaves,
# gate copies or delay cells, is swapped for its half-size cell, which adds
# about 0.1 to 0.2 ns under the same load. These are the hubs. Cells that drive
# a clkinv_16 keep their size, since their step is larger and reaches every hub
# below them, and cells that drive registers keep theirs for the clock slew at
# the pins. A swapped cell whose sinks now arrive after the domain's latest
# takes its swap back, and a domain whose latest sink still moves later takes
# back all.
set half_size {
  sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
}
set figures [subtree_arrivals $tree_cells $root_domains]
set before {}
foreach domain {core axi fab} {
  dict set before $domain [tcl::mathfunc::max {*}[dict get $figures $domain:sinks]]
}
set resized {}
set shift {}
foreach name [root_first $figures] {
  lassign [dict get $figures $name] domain parent count low high
  set above [expr {[dict exists $shift $parent] ? [dict get $shift $parent] : 0.0}]
  dict set shift $name $above
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if { ![dict exists $half_size $master] || [dict get $targets $domain] - $high - $above < 0.15 } {
    continue
  }
  set inner 1
  foreach iterm [[[$inst findITerm [expr {[$inst findITerm Y] != "NULL" ? "Y" : "X"}]] getNet] getITerms] {
    if { [$iterm isInputSignal] && (![dict exists $tree_cells [[$iterm getInst] getName]] ||
         [[[$iterm getInst] getMaster] getName] == "sky130_fd_sc_hd__clkinv_16") } {
      set inner 0
    }
  }
  if { $inner } {
    $inst setDoNotTouch false
    $inst swapMaster [[ord::get_db] findMaster [dict get $half_size $master]]
    $inst setDoNotTouch true
    dict lappend resized $domain [list $inst $master]
    dict set shift $name [expr {$above + 0.25}]
  }
}
estimate_parasitics -placement
set figures [subtree_arrivals $tree_cells $root_domains]
set kept {}
foreach domain {core axi fab} {
  foreach cell [expr {[dict exists $resized $domain] ? [dict get $resized $domain] : {}}] {
    lassign $cell inst master
    set high [lindex [dict get $figures [$inst getName]] 4]
    if { $high > [dict get $targets $domain] + 0.005 } {
      $inst setDoNotTouch false
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch true
    } else {
      dict lappend kept $domain $cell
    }
  }
}
set resized $kept
estimate_parasitics -placement
set figures [subtree_arrivals $tree_cells $root_domains]
foreach domain {core axi fab} {
  set cells [expr {[dict exists $resized $domain] ? [dict get $resized $domain] : {}}]
  if { [tcl::mathfunc::max {*}[dict get $figures $domain:sinks]] > [dict get $before $domain] + 0.005 } {
    foreach cell $cells {
      lassign $cell inst master
      $inst setDoNotTouch false
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch true
    }
    set cells {}
  }
  utl::info FLW 922 "$domain: [llength $cells] tree cells at half size"
}
estimate_parasitics -placement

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
if { [file exists $::env(FLOW_DIR)/regions.tcl] && [llength [$block getRegions]] } {
  source $::env(FLOW_DIR)/regions.tcl
  assign_new_cells_to_regions
}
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
# Each repeater, leaf and delay cell shares its name with the net it drives, which a
# Verilog netlist does not allow, so these cells take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if { [$block findNet [$inst getName]] != "NULL" } {
    $inst rename [$inst getName]_cell
    incr renamed
  }
}
utl::info FLW 932 "$renamed clock cells renamed apart from their nets"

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
