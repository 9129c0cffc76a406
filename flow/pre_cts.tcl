# The flow sources this file inside a procedure, so the values that the
# procedures below share are made global.
global block west_x1 east_x0 east_x1 band_tops channels repeater driver repeater_step fanout_limit region_size
set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]

# macro columns and rows
set west_x1 0
set east_x0 [$die xMax]
set east_x1 0
set row_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_MASTER) } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] < [$die xMax] / 2 } {
    set west_x1 [expr {max($west_x1, [$box xMax])}]
    lappend row_boxes [list [$box yMin] [$box yMax]]
  } else {
    set east_x0 [expr {min($east_x0, [$box xMin])}]
    set east_x1 [expr {max($east_x1, [$box xMax])}]
  }
}
set row_boxes [lsort -integer -index 0 $row_boxes]

# Clock wires run only in the channels between the macros: the spine, the
# fabric column, the gaps between rows and the south and north margins. Each
# band of the core reaches its cells through the one channel that it holds.
set channels [list [expr {([$core yMin] + [lindex $row_boxes 0 0]) / 2}]]
set band_tops {}
foreach lower [lrange $row_boxes 0 end-1] upper [lrange $row_boxes 1 end] {
  lappend channels [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
}
lappend channels [expr {([lindex $row_boxes end 1] + [$core yMax]) / 2}]
foreach row $row_boxes {
  lappend band_tops [expr {([lindex $row 0] + [lindex $row 1]) / 2}]
}
set spine_x [expr {($west_x1 + $east_x0) / 2}]
set fabric_x [expr {($east_x1 + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc column_of {x} {
  global west_x1 east_x0 east_x1
  if { $x < $west_x1 } {
    return west
  } elseif { $x < $east_x0 } {
    return spine
  } elseif { $x < $east_x1 } {
    return east
  }
  return fabric
}

proc band_of {y} {
  global band_tops
  set band 0
  foreach top $band_tops {
    if { $y < $top } {
      break
    }
    incr band
  }
  return $band
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock roots
# The core controller and the register test mux sit side by side at
# mid-height in the spine, and the fab controller in the fabric column level
# with the fab_clk pin.
set fab_pin_y [lindex [center [$block findBTerm fab_clk]] 1]
set roots [list \
  u_core_clock_controller/ [expr {$spine_x - 10000}] $middle_y \
  u_axi_test_mux/ [expr {$spine_x + 10000}] $middle_y \
  u_fab_clock_controller/ $fabric_x $fab_pin_y]
foreach inst [$block getInsts] {
  foreach {prefix x y} $roots {
    if { [string first $prefix [$inst getName]] == 0 } {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}

# macro clock pins
# The tree builder gives the stores a branch of their own that reaches them
# well ahead of their capture flops. Their clock pins leave the net here and
# join the register tree after it is built.
set ::store_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_MASTER) } {
    continue
  }
  foreach pin_name {clk0 clk1} {
    set iterm [$inst findITerm $pin_name]
    lappend ::store_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 920 "[llength $::store_clock_pins] store clock pins taken off the tree"

# trunk cells
# Repeaters are clkinv_16, about 1,000 um apart. At the slow corner a stage's
# delay is mostly the cell's own, 0.15 to 0.25 ns for 0.06 to 0.2 pF, so
# repeaters at 500 um doubled the stages for little less wire delay. They are
# set dont_touch, since the flow otherwise clones every clock inverter next
# to its loads.
set repeater [$db findMaster sky130_fd_sc_hd__clkinv_16]
set driver [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set repeater_step 1000000
set ::clock_trunk_nets {}

proc add_cell {master name x y input} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  set pin [expr {[string match *clkinv* [$master getName]] ? "Y" : "X"}]
  [$inst findITerm $pin] connect $output
  lappend ::clock_trunk_nets $name
  return $output
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Corner points from a root to a point. A start in a gap runs along it first,
# and a start in the spine or the fabric column reaches a point in another
# column through the channel of that point's band.
proc route {from to} {
  global channels
  lassign $from x0 y0
  lassign $to x1 y1
  if { [column_of $x0] == [column_of $x1] } {
    return [list $x0 $y0 $x0 $y1 $x1 $y1]
  }
  if { [column_of $x0] in {west east} } {
    return [list $x0 $y0 $x1 $y0 $x1 $y1]
  }
  set channel [lindex $channels [band_of $y1]]
  return [list $x0 $y0 $x0 $channel $x1 $channel $x1 $y1]
}

# Repeater points along a route: one every step, counted again from its first
# turn, where a repeater stands too, so that routes into one channel share
# their run along the spine and the junction where they part.
proc route_points {corners {turns 1}} {
  global repeater_step
  set segments {}
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    if { $x0 != $x1 || $y0 != $y1 } {
      lappend segments [list $x0 $y0 $x1 $y1]
    }
  }
  set points {}
  set runs [expr {[llength $segments] > 1 ? [list [lrange $segments 0 0] [lrange $segments 1 end]] : [list $segments]}]
  set index 0
  foreach run $runs {
    set last [expr {[incr index] == [llength $runs]}]
    set length 0
    foreach segment $run {
      lassign $segment x0 y0 x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    for {set distance $repeater_step} {$distance < $length - $repeater_step / 3} {incr distance $repeater_step} {
      set walked 0
      foreach segment $run {
        lassign $segment x0 y0 x1 y1
        set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if { $walked + $span >= $distance } {
          set fraction [expr {double($distance - $walked) / $span}]
          lappend points [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
          break
        }
        set walked [expr {$walked + $span}]
      }
    }
    if { !$last && $turns } {
      lappend points [lrange [lindex $run end] 2 3]
    }
  }
  return $points
}

# A cell drives at most three loads of the tree. Further loads go to buffers
# beside it, three each, so that loads near a root do not slow the long
# routes that were wired first. A root drives one buffer for each route
# that leaves it.
set fanout_limit 3
set ::clock_fanout {}
set ::clock_root_nets {}

proc attach {net} {
  global driver fanout_limit
  set name [$net getName]
  if { [dict exists $::clock_root_nets $name] } {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set index [dict get $::clock_root_nets $name]
    dict incr ::clock_root_nets $name
    return [add_cell $driver ${name}_drive$index $x $y $net]
  }
  if { ![dict exists $::clock_fanout $name] } {
    dict set ::clock_fanout $name {0 {}}
  }
  lassign [dict get $::clock_fanout $name] count splitters
  if { $count < $fanout_limit } {
    dict set ::clock_fanout $name [list [incr count] $splitters]
    return $net
  }
  foreach splitter $splitters {
    lassign [dict get $::clock_fanout [$splitter getName]] used
    if { $used < $fanout_limit } {
      dict set ::clock_fanout [$splitter getName] [list [incr used] {}]
      return $splitter
    }
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set splitter [add_cell $driver ${name}_split[llength $splitters] $x $y $net]
  dict set ::clock_fanout [$splitter getName] {1 {}}
  dict set ::clock_fanout $name [list $count [concat $splitters [list $splitter]]]
  return $splitter
}

# A repeater tree from a source net at a start point to a list of ends, each
# {name x y loads}, with the source inverted as many times as given. Routes
# that run together share their repeaters, and each end gets a cell of its
# own that takes over its loads: an inverter where the inversions before it
# are odd in number, else a buffer. The farthest ends are wired first.
# Returns the end nets.
proc add_tree {prefix source start ends {inversions 0} {turns 1}} {
  global repeater driver
  set nodes {}
  set end_nets {}
  set ranked {}
  foreach end $ends {
    lassign $end name x y loads
    set points [route_points [route $start [list $x $y]] $turns]
    lappend ranked [list [expr {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])}] $end $points]
  }
  foreach item [lsort -integer -decreasing -index 0 $ranked] {
    lassign $item - end points
    lassign $end name x y loads
    set net $source
    set depth $inversions
    foreach point $points {
      set key [list [$net getName] {*}$point]
      if { ![dict exists $nodes $key] } {
        dict set nodes $key [add_cell $repeater ${prefix}_[dict size $nodes] {*}$point [attach $net]]
      }
      set net [dict get $nodes $key]
      incr depth
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    set output [add_cell [expr {$depth % 2 ? $repeater : $driver}] $name $x $y [attach $net]]
    foreach iterm $loads {
      $iterm connect $output
    }
    lappend end_nets $output
  }
  return $end_nets
}

# functional trunks
# core_clk and axi_clk run side by side from the west pins to their roots.
# The port drives an inverter at the pin. A trunk shares its turn with no
# other route, so it has no repeater there.
foreach {port target} {
  core_clk u_core_clock_controller/u_gate
  axi_clk u_axi_test_mux/u_cell
  fab_clk u_fab_clock_controller/u_gate
} {
  set bterm [$block findBTerm $port]
  lassign [center $bterm] pin_x pin_y
  set x [expr {min(max($pin_x, [$core xMin] + 5000), [$core xMax] - 5000)}]
  set net [$bterm getNet]
  set loads [net_loads $net]
  set start [add_cell $repeater clock_trunk_${port}_pin $x $pin_y $net]
  lassign [[$block findInst $target] getLocation] target_x target_y
  add_tree clock_trunk_$port $start [list $x $pin_y] [list [list clock_trunk_${port}_end $target_x $target_y $loads]] 1 0
}

# scan trunk
# scan_clk runs from the south pin up the spine to the core and register
# roots and along the south margin to the fab controller.
set bterm [$block findBTerm scan_clk]
lassign [center $bterm] pin_x pin_y
set y [expr {[$core yMin] + 5000}]
set net [$bterm getNet]
set spine_loads {}
set fab_loads {}
foreach iterm [net_loads $net] {
  if { [string match u_fab_clock_controller/* [[$iterm getInst] getName]] } {
    lappend fab_loads $iterm
  } else {
    lappend spine_loads $iterm
  }
}
set start [add_cell $repeater clock_trunk_scan_clk_pin $pin_x $y $net]
lassign [[$block findInst u_core_clock_controller/u_mux/u_cell] getLocation] core_x core_y
lassign [[$block findInst u_fab_clock_controller/u_mux/u_cell] getLocation] fab_x fab_y
add_tree clock_trunk_scan_clk $start [list $pin_x $y] [list \
  [list clock_trunk_scan_clk_spine $spine_x $core_y $spine_loads] \
  [list clock_trunk_scan_clk_fabric $fab_x $fab_y $fab_loads]] 1

# register trees
# Each root drives a repeater tree to one tap per region, a region being part
# of one band of one column. Clock gates get taps of their own, so that their
# later registers can be balanced apart from the ungated ones, and the tree
# builder leaves those taps as they are.
set region_size 350000
set ::clock_tap_nets {}
set ::clock_tap_domains {}
set ::clock_gated_nets {}
set ::clock_gate_copies 0

proc region_of {iterm kind} {
  global region_size
  lassign [center $iterm] x y
  set column [column_of $x]
  set part [expr {int(($column in {west east} ? $x : $y) / $region_size)}]
  return [list $column [band_of $y] $part $kind]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc add_register_tree {domain root_net root_x root_y} {
  global block channels

  # clock gate copies
  # The placer spreads the registers of one lane or one FIFO entry over up
  # to 2 mm, which no tree below a single gate covers in time. Each region
  # that holds some of them gets its own copy of the gate, with the same
  # enables, beside those registers.
  foreach iterm [net_loads $root_net] {
    set gate [$iterm getInst]
    if { [$gate findITerm GCLK] == "NULL" } {
      continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach load [net_loads $gated_net] {
      dict lappend groups [region_of $load registers] $load
    }
    set largest [lindex [lsort -integer -decreasing [dict values [dict map {key loads} $groups {llength $loads}]]] 0]
    set kept 0
    dict for {region loads} $groups {
      if { !$kept && [llength $loads] == $largest } {
        set kept 1
        lassign [centroid $loads] x y
        $gate setLocation $x $y
        continue
      }
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy[incr ::clock_gate_copies]]
      lassign [centroid $loads] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block clock_gated_copy$::clock_gate_copies]
      [$copy findITerm GCLK] connect $copy_net
      foreach load $loads {
        $load disconnect
        $load connect $copy_net
      }
    }
  }

  # taps
  set regions {}
  foreach iterm [net_loads $root_net] {
    set inst [$iterm getInst]
    set gate [expr {[$inst findITerm GCLK] != "NULL"}]
    # A gate with few registers drives them through one buffer among them,
    # a level less than the tree builder gives it. The tree builder looks
    # its nets up by plain name, which a bracketed module path is not.
    if { $gate } {
      set gated_net [[$inst findITerm GCLK] getNet]
      set name clock_${domain}_gated_[llength $::clock_gated_nets]
      set loads [net_loads $gated_net]
      if { [llength $loads] <= 40 } {
        lassign [centroid $loads] x y
        foreach load $loads {
          $load disconnect
        }
        set leaf [add_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name $x $y $gated_net]
        foreach load $loads {
          $load connect $leaf
        }
      } else {
        $gated_net rename $name
      }
      lappend ::clock_gated_nets $name
    }
    dict lappend regions [region_of $iterm [expr {$gate ? "gates" : "registers"}]] $iterm
  }
  set ends {}
  dict for {region loads} $regions {
    lassign $region column band part kind
    lassign [centroid $loads] tap_x tap_y
    if { $column in {west east} } {
      set tap_y [lindex $channels $band]
    }
    lappend ends [list clock_${domain}_${column}_${band}_${part}_$kind $tap_x $tap_y $loads]
  }
  dict set ::clock_root_nets [$root_net getName] 0
  foreach net [add_tree clock_$domain $root_net [list $root_x $root_y] $ends] {
    if { ![string match *_gates [$net getName]] } {
      lappend ::clock_tap_nets [$net getName]
    }
    dict set ::clock_tap_domains [$net getName] $domain
  }
}

# Each root mux is raised from mux2_4 to mux2_8 and drives one clkbuf_16
# beside it, which drives one buffer for every route that leaves the root.
# Driving the 23 route buffers of the core tree itself, the mux took 0.69 ns
# and passed them a 0.5 ns slew.
foreach {domain root} {
  core u_core_clock_controller/u_mux/u_cell
  axi u_axi_test_mux/u_cell
  fab u_fab_clock_controller/u_mux/u_cell
} {
  set root_inst [$block findInst $root]
  $root_inst swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
  lassign [$root_inst getLocation] root_x root_y
  set mux_net [[$root_inst findITerm X] getNet]
  set loads [net_loads $mux_net]
  foreach iterm $loads {
    $iterm disconnect
  }
  set root_net [add_cell $driver clock_${domain}_root $root_x $root_y $mux_net]
  foreach iterm $loads {
    $iterm connect $root_net
  }
  add_register_tree $domain $root_net $root_x $root_y
}
foreach name $::clock_trunk_nets {
  set_dont_touch [get_cells $name]
}
utl::info FLW 924 "[llength $::clock_trunk_nets] trunk cells, [dict size $::clock_tap_domains] taps,\
 [llength $::clock_gated_nets] gated nets, $::clock_gate_copies clock gate copies"

# trunk wiring rule
# Trunks, branches and tap wires take double width and spacing on met3 and
# met4. Nets below the taps and the gate leaves keep the default rule.
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach name $::clock_trunk_nets {
  if { $name ni $::clock_tap_nets && $name ni $::clock_gated_nets } {
    assign_ndr -ndr clock_trunk -net $name
  }
}

# tree legalization
# The flow legalizes the tree right after the tree builder with the default
# search window. Where the fabric column is full, some cells then find no
# site and the stage stops (DPL-0036), so a failed attempt is repeated with
# a window of 600 by 400 um.
if { [info commands ::clock_tree_detailed_placement] == "" } {
  rename ::detailed_placement ::clock_tree_detailed_placement
  proc ::detailed_placement {args} {
    if { [catch { ::clock_tree_detailed_placement {*}$args } message] } {
      utl::warn FLW 926 "legalization retried with a wider window after: $message"
      ::clock_tree_detailed_placement -max_displacement {600 400}
    }
  }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# The tree builder takes only the register taps and the gated nets, so the
# trunks and the clock gate taps stay as placed.
set tree_nets $::clock_tap_nets
foreach name $::clock_gated_nets {
  if { [$block findInst $name] == "NULL" } {
    lappend tree_nets $name
  }
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 100 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -apply_ndr none -repair_clock_nets]
