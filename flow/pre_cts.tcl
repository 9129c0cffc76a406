# The flow sources this file inside a procedure, so the values that the
# procedures below share are made global.
global block db core macro_columns logic_columns channels wire_cap trunk_step port_step
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# macro columns and channels
# Macros whose x ranges overlap form a column. Each column has its own
# channels: the south and north margins and the gaps between its rows, taken
# at their centre lines. The logic columns are the spaces between and beside
# the macro columns inside the core.
set spans {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set macro_columns {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span x0 x1 y0 y1
  set last [lindex $macro_columns end]
  if { $last != {} && $x0 < [lindex $last 1] } {
    lset macro_columns end [list [lindex $last 0] [expr {max($x1, [lindex $last 1])}] \
      [concat [lindex $last 2] [list [list $y0 $y1]]]]
  } else {
    lappend macro_columns [list $x0 $x1 [list [list $y0 $y1]]]
  }
}
set channels {}
foreach column $macro_columns {
  set rows [lsort -integer -index 0 [lindex $column 2]]
  set lines [list [expr {([$core yMin] + [lindex $rows 0 0]) / 2}]]
  foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
    lappend lines [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
  }
  lappend lines [expr {([lindex $rows end 1] + [$core yMax]) / 2}]
  lappend channels $lines
}
set logic_columns {}
set left [$core xMin]
foreach column $macro_columns {
  lappend logic_columns [list $left [lindex $column 0]]
  set left [lindex $column 1]
}
lappend logic_columns [list $left [$core xMax]]

set ::region_boxes {}
if { [file exists $::env(FLOW_DIR)/regions.tcl] && [llength [$block getRegions]] } {
  source $::env(FLOW_DIR)/regions.tcl
  set ::region_boxes [region_boxes $block]
}

# A column is named by kind and index: logic columns l0, l1 and so on from
# the west, macro columns m0, m1.
proc column_of {x} {
  global macro_columns
  set index 0
  foreach column $macro_columns {
    lassign $column x0 x1
    if { $x < $x0 } {
      return l$index
    }
    if { $x <= $x1 } {
      return m$index
    }
    incr index
  }
  return l$index
}

proc column_centre {name} {
  global logic_columns
  lassign [lindex $logic_columns [string range $name 1 end]] x0 x1
  return [expr {($x0 + $x1) / 2}]
}

# The channel of a macro column that a wire from y0 to y1 turns into, the one
# with the least vertical run, and of those the nearest to y1.
proc best_channel {macro_index y0 y1} {
  global channels
  set best {}
  foreach line [lindex $channels $macro_index] {
    set cost [list [expr {abs($y0 - $line) + abs($line - $y1)}] [expr {abs($line - $y1)}]]
    if { $best == {} || [lindex $cost 0] < [lindex $best 0] ||
         ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1]) } {
      set best [concat $cost $line]
    }
  }
  return [lindex $best 2]
}

# Corner points of a clock wire. Within a logic column it runs north or south
# first. Into a macro column it turns along a channel, and into another logic
# column it crosses the macro column between them in a channel and then runs
# along the centre of the far column.
proc route {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set c0 [column_of $x0]
  set c1 [column_of $x1]
  if { $c0 == $c1 && [string index $c0 0] == "l" } {
    return [list $x0 $y0 $x0 $y1 $x1 $y1]
  }
  if { [string index $c1 0] == "m" } {
    set line [best_channel [string range $c1 1 end] $y0 $y1]
    return [list $x0 $y0 $x0 $line $x1 $line $x1 $y1]
  }
  set i0 [string range $c0 1 end]
  set i1 [string range $c1 1 end]
  set crossed [expr {$i1 > $i0 ? $i1 - 1 : $i1}]
  if { [string index $c0 0] == "m" } {
    set crossed $i0
  }
  set line [best_channel $crossed $y0 $y1]
  set centre [column_centre $c1]
  return [list $x0 $y0 $x0 $line $centre $line $centre $y1 $x1 $y1]
}

# A point outside every macro, for a cell that the route puts on a macro edge
set ::macro_boxes [lmap span $spans {lrange $span 0 3}]
proc free_point {x y} {
  global core
  foreach box $::macro_boxes {
    lassign $box x0 x1 y0 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set moves [list \
        [list [expr {$x - $x0}] [expr {$x0 - 3000}] $y] \
        [list [expr {$x1 - $x}] [expr {$x1 + 3000}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - 3000}]] \
        [list [expr {$y1 - $y}] $x [expr {$y1 + 3000}]]]
      foreach move [lsort -integer -index 0 $moves] {
        lassign $move - new_x new_y
        if { $new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax] } {
          return [list $new_x $new_y]
        }
      }
    }
  }
  return [list $x $y]
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# Sinks near each other share a leaf driver. A group is split at its median
# along its longer side until it holds at most count pins within a half
# perimeter of span.
proc clusters {items count span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { [llength $items] == 1 || ([llength $items] <= $count && $width + $height <= $span) } {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 $half-1] $count $span] \
    [clusters [lrange $sorted $half end] $count $span]]
}

proc centroid {items} {
  set n [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $n}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $n}]
  return [free_point $x $y]
}

proc pin_items {iterms} {
  return [lmap iterm $iterms {concat [list $iterm] [center $iterm]}]
}

set ::clock_tree_cells {}
set ::clock_upper_nets {}
set ::clock_leaf_nets {}

proc add_cell {master_name name x y input {output_pin ""}} {
  global block db
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lassign [free_point [expr {int($x)}] [expr {int($y)}]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm [expr {[$inst findITerm A] != "NULL" ? "A" : "CLK"}]] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  if { $output_pin == "" } {
    set output_pin [expr {[$inst findITerm Y] != "NULL" ? "Y" : "X"}]
  }
  [$inst findITerm $output_pin] connect $output
  lappend ::clock_tree_cells $name
  return $output
}

# wire load in pF per database unit
# The figure is met3 at double width, a little above the estimate that
# the flow makes from placement, so that the routed tree keeps its slews.
set wire_cap 0.00000024

# The point a distance along a route of corner points
proc point_along {corners distance} {
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if { $span > 0 && $distance <= $span } {
      set fraction [expr {double($distance) / $span}]
      return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set distance [expr {$distance - $span}]
  }
  return [lrange $corners end-1 end]
}

# hubs and trunks
# The leaves and gates are gathered into hubs of at most 0.3 pF, each driven
# by a clkinv_16 at its centre. A hub serves one logic column or one channel
# of a store column, so that its wires never go around a store. Hubs near each
# other share a trunk, a chain of clkinv_16 spaced evenly along the channel
# route from the root towards the hubs' centre at most 2.2 mm apart, whose
# last inverter drives the hub inputs, up to 0.3 pF with its wire. A chain
# and its hubs hold an even number of inverters. The root mux drives up to
# four trunks. Beyond that, clkbuf_16 beside the root drive up to four
# neighbouring trunk slots each.
# Hubs of 0.5 pF with a trunk each cost 0.1 ns in the hub and its gate copies,
# and lighter hubs with a trunk each needed more root buffers, which slowed the
# root mux and every root buffer by more than that.
# The chain's parity turned every trunk over 1.3 mm into three inverters of
# about 0.27 ns each, where one clkinv_16 drives 2 mm of met3 and its hub in
# about 0.5 ns, so the step is 2.2 mm.
set trunk_step 2200000
set ::hub_limit 0.3

# A hub beyond 1.0 mm of route from the root sits behind a longer trunk, so
# its limit falls by 0.25 pF per mm down to 0.15 pF, and the balance holds
# back the nearer hubs instead.
set ::hub_near 1000000
set ::hub_slope 0.00000025
set ::hub_floor 0.15
set ::hub_input 0.0384
set ::trunk_limit 0.3
set ::root_share 4

proc route_length {corners} {
  set length 0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc add_trunks {prefix source start nodes} {
  global trunk_step
  lassign $start root_x root_y
  set places {}
  foreach node $nodes {
    lassign $node - x y
    set place [column_of $x]
    if { [string index $place 0] == "m" } {
      set lines [lindex $::channels [string range $place 1 end]]
      set nearest [lindex [lsort -real [lmap line $lines {expr {abs($line - $y)}}]] 0]
      foreach line $lines {
        if { abs($line - $y) == $nearest } {
          append place :$line
          break
        }
      }
    }
    dict lappend places $place $node
  }
  set trunks {}
  dict for {place members} $places {
    set hubs {}
    foreach group [load_groups $members $::hub_limit 1] {
      set reach [route_length [route $start [centroid $group]]]
      set limit [expr {max($::hub_floor, min($::hub_limit, $::hub_limit - ($reach - $::hub_near) * $::hub_slope))}]
      foreach part [load_groups $group $limit 1] {
        lassign [centroid $part] x y
        lappend hubs [list $part $x $y $::hub_input]
      }
    }
    foreach hubs_of_trunk [trunk_groups $hubs $start] {
      lassign [centroid $hubs_of_trunk] x y
      lappend trunks [list $hubs_of_trunk $x $y]
    }
  }
  # trunk slots
  # Trunks that all start at the root leave it as one bundle on met4, and with
  # the core and fab roots in one column of the band that bundle of about 60
  # wires overflowed the band's met4 along the root's column. Each trunk starts
  # instead at its own slot on the root's row, the slots spread evenly across
  # the logic column in the order of the trunks' targets from west to east, so
  # that each vertical run stands near its target and the root reaches its
  # slots on met3.
  set trunks [lsort -real -index 1 $trunks]
  lassign [lindex $::logic_columns [string range [column_of $root_x] 1 end]] column_x0 column_x1
  set slot_x0 [expr {$column_x0 + 10000}]
  set slot_pitch [expr {($column_x1 - $column_x0 - 20000) / double([llength $trunks])}]
  set slots {}
  for {set slot 0} {$slot < [llength $trunks]} {incr slot} {
    lappend slots [list [expr {int($slot_x0 + ($slot + 0.5) * $slot_pitch)}] $root_y]
  }
  set sources {}
  if { [llength $trunks] > 4 } {
    set roots [expr {int(ceil([llength $trunks] / double($::root_share)))}]
    set share [expr {int(ceil([llength $trunks] / double($roots)))}]
    set index 0
    foreach trunk $trunks {
      if { $index % $share == 0 } {
        set root_net [add_cell sky130_fd_sc_hd__clkbuf_16 ${prefix}_root[expr {$index / $share}] {*}$start $source]
        lappend ::clock_upper_nets [$root_net getName]
      }
      lappend sources $root_net
      incr index
    }
  } else {
    set sources [lrepeat [llength $trunks] $source]
  }
  set index 0
  set hub_count 0
  foreach trunk $trunks net $sources slot $slots {
    lassign $trunk hubs x y
    set corners [route $slot [list $x $y]]
    set length [route_length $corners]
    set count [expr {int(ceil(double($length) / $trunk_step)) + 1}]
    if { $count % 2 } {
      incr count
    }
    for {set i 0} {$i < $count - 1} {incr i} {
      set point [point_along $corners [expr {$length * $i / ($count - 1)}]]
      set net [add_cell sky130_fd_sc_hd__clkinv_16 ${prefix}_trunk${index}_$i {*}$point $net]
      lappend ::clock_upper_nets [$net getName]
    }
    set hub_index 0
    foreach hub $hubs {
      lassign $hub group hub_x hub_y
      set hub_net [add_cell sky130_fd_sc_hd__clkinv_16 ${prefix}_hub${index}_$hub_index $hub_x $hub_y $net]
      lappend ::clock_upper_nets [$hub_net getName]
      foreach node $group {
        set node_net [lindex $node 0]
        foreach iterm [net_loads $node_net] {
          $iterm disconnect
          $iterm connect $hub_net
        }
        odb::dbNet_destroy $node_net
      }
      incr hub_index
      incr hub_count
    }
    incr index
  }
  utl::info FLW 928 "$prefix: [llength $nodes] leaves and gates under $hub_count hubs on $index trunks"
}

# Hubs near each other share a trunk, whose last inverter drives their
# inputs. A group is split at the median of its longer side until that load,
# with the wire from the root or from the trunk's last repeater, stays within
# trunk_limit pF.
proc trunk_groups {hubs start} {
  global wire_cap trunk_step
  set n [llength $hubs]
  lassign [centroid $hubs] x y
  set xs [lmap hub $hubs {lindex $hub 1}]
  set ys [lmap hub $hubs {lindex $hub 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set length [route_length [route $start [list $x $y]]]
  set count [expr {int(ceil(double($length) / $trunk_step)) + 1}]
  if { $count % 2 } {
    incr count
  }
  set wire [expr {double($length) / ($count - 1) + $width + $height}]
  if { $n == 1 || $n * $::hub_input + $wire * $wire_cap <= $::trunk_limit } {
    return [list $hubs]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $hubs]
  set half [expr {$n / 2}]
  return [concat [trunk_groups [lrange $sorted 0 $half-1] $start] [trunk_groups [lrange $sorted $half end] $start]]
}

# Groups that one driver serves, split at the median of their longer side
# until the pin loads and the wires from their centre, in pF, stay within the
# limit. Items are {name x y load}. The wires are taken as 0.65 of the star
# from the centre, and never less than the half perimeter. Where asked for, a
# large group's wires are taken as its Steiner length, about 0.75 sqrt(n A)
# for n points over an area A.
proc load_groups {items limit {steiner 0}} {
  global wire_cap
  set n [llength $items]
  set sum_x 0
  set sum_y 0
  set pins 0.0
  foreach item $items {
    lassign $item - x y load
    incr sum_x $x
    incr sum_y $y
    set pins [expr {$pins + $load}]
  }
  set centre_x [expr {$sum_x / $n}]
  set centre_y [expr {$sum_y / $n}]
  set wire 0
  foreach item $items {
    lassign $item - x y
    incr wire [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { $n > 2 } {
    set wire [expr {max(0.65 * $wire, $width + $height)}]
    if { $steiner } {
      set wire [expr {min($wire, max($width + $height, 0.75 * sqrt($n * double($width) * $height)))}]
    }
  }
  if { $n == 1 || $pins + $wire * $wire_cap <= $limit } {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {$n / 2}]
  return [concat [load_groups [lrange $sorted 0 $half-1] $limit $steiner] [load_groups [lrange $sorted $half end] $limit $steiner]]
}

set roots {
  core u_core_clock_controller/u_mux/u_cell
  axi u_axi_test_mux/u_cell
  fab u_fab_clock_controller/u_mux/u_cell
}
set ::clock_gate_copies 0
set ::clock_domain_ends {}
foreach {domain root} $roots {
  set mux_net [[[$block findInst $root] findITerm X] getNet]
  set sinks {}
  set gates {}
  foreach iterm [net_loads $mux_net] {
    set inst [$iterm getInst]
    if { [$inst findITerm GCLK] != "NULL" } {
      lappend gates $inst
    } else {
      lappend sinks $iterm
    }
  }
  dict set ::clock_domain_ends $domain [list $mux_net $sinks $gates]
}

# clock roots
# Each root sits in the logic column nearest the median of its sinks, midway
# between the lowest and the highest of them, so that its farthest sinks are
# as near as the channels allow. The register test mux stands beside the core
# controller, since the register domain is balanced to the core domain.
proc root_point {iterms} {
  global logic_columns core
  set xs [lsort -integer [lmap iterm $iterms {lindex [center $iterm] 0}]]
  set ys [lmap iterm $iterms {lindex [center $iterm] 1}]
  set median [lindex $xs [expr {[llength $xs] / 2}]]
  set best {}
  foreach column $logic_columns {
    lassign $column x0 x1
    if { $x1 - $x0 < 50000 } {
      continue
    }
    set distance [expr {$median < $x0 ? $x0 - $median : ($median > $x1 ? $median - $x1 : 0)}]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance [expr {($x0 + $x1) / 2}]]
    }
  }
  return [list [lindex $best 1] [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc domain_pins {domain} {
  lassign [dict get $::clock_domain_ends $domain] mux_net sinks gates
  set pins $sinks
  foreach gate $gates {
    lappend pins {*}[net_loads [[$gate findITerm GCLK] getNet]]
  }
  return $pins
}

set root_points {}
lassign [root_point [concat [domain_pins core] [domain_pins axi]]] core_x core_y
lassign [root_point [domain_pins fab]] fab_x fab_y

# Where fab_clk reaches the fab root through a channel of a store column, the
# root moves along its column to that channel's line. The port chain then ends
# where the trunks start, and the southern hubs, which hold most of the fab
# sinks on form B, come nearer.
lassign [center [$block findBTerm fab_clk]] pin_x pin_y
set pin_x [expr {min(max($pin_x, [$core xMin] + 5000), [$core xMax] - 5000)}]
if { [column_of $pin_x] != [column_of $fab_x] } {
  set fab_y [lindex [route [list $pin_x $pin_y] [list $fab_x $fab_y]] 3]
}
dict set root_points core [list $core_x $core_y]
dict set root_points axi [list [expr {$core_x + 10000}] $core_y]
dict set root_points fab [list $fab_x $fab_y]
foreach inst [$block getInsts] {
  foreach {prefix domain offset} {u_core_clock_controller/ core -10000 u_axi_test_mux/ axi 0 u_fab_clock_controller/ fab 0} {
    if { [string first $prefix [$inst getName]] == 0 } {
      lassign [dict get $root_points $domain] x y
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
    }
  }
}
utl::info FLW 929 "clock roots at [join [lmap {domain point} $root_points {format "%s (%.0f, %.0f) um" $domain \
  [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]}] {, }]"

# register trees
# The ungated sinks of a domain are grouped into leaves of at most 0.09 pF, so
# that a clkbuf_16 leaf keeps a slew under 150 ps at the typical corner. A
# clock gate drives its registers itself, up to 0.045 pF, so a widely spread
# gated group gets a copy of the gate for each such share. A gate copy then
# takes the place of a leaf, and both hang on the hubs above them.
set ::gate_limit 0.045

# A gate copy's test enable joins the scan enable net of a register in its
# share, as the scan stage joined each gate to one of its registers, so that
# the copies need no wire of their own from the gate's.
proc register_enable {group fallback} {
  foreach item $group {
    set enable [[[lindex $item 0] getInst] findITerm SCE]
    if { $enable != "NULL" && [$enable getNet] != "NULL"
         && [string match scan_enable_1_* [[$enable getNet] getName]] } {
      return [$enable getNet]
    }
  }
  return $fallback
}
foreach {domain root} $roots {
  lassign [dict get $::clock_domain_ends $domain] mux_net sinks gates
  set root_inst [$block findInst $root]
  $root_inst swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
  lassign [dict get $root_points $domain] root_x root_y
  foreach iterm [concat $sinks [lmap gate $gates {$gate findITerm CLK}]] {
    $iterm disconnect
  }
  set prefix clock_$domain

  # leaves
  set nodes {}
  set leaf_count 0
  set sink_items [lmap iterm $sinks {concat [list $iterm] [center $iterm] 0.002}]
  if { [llength $sink_items] } {
    foreach group [load_groups $sink_items 0.09] {
      lassign [centroid $group] x y
      set input_net [odb::dbNet_create $block ${prefix}_in_$leaf_count]
      $input_net setSigType CLOCK
      set output [add_cell sky130_fd_sc_hd__clkbuf_16 ${prefix}_leaf_$leaf_count $x $y $input_net]
      foreach item $group {
        [lindex $item 0] connect $output
      }
      lappend ::clock_leaf_nets [$output getName]
      lappend nodes [list $input_net $x $y 0.0075]
      incr leaf_count
    }
  }

  # gate copies
  set gate_nodes {}
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated_pins [net_loads $gated_net]
    set items [lmap iterm $gated_pins {concat [list $iterm] [center $iterm] 0.002}]
    foreach iterm $gated_pins {
      $iterm disconnect
    }
    set first 1
    set gate_enable [$gate findITerm SCE]
    if { $gate_enable != "NULL" } {
      set gate_enable [$gate_enable getNet]
    }
    foreach group [load_groups $items $::gate_limit] {
      lassign [centroid $group] x y
      if { $first } {
        set copy $gate
        set copy_net $gated_net
        set first 0
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy[incr ::clock_gate_copies]]
        [$copy findITerm GATE] connect [[$gate findITerm GATE] getNet]
        set copy_net [odb::dbNet_create $block clock_gated_copy$::clock_gate_copies]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
      }
      if { $gate_enable != "NULL" } {
        set enable [$copy findITerm SCE]
        $enable disconnect
        $enable connect [register_enable $group $gate_enable]
      }
      foreach item $group {
        [lindex $item 0] connect $copy_net
      }
      $copy setLocation [expr {int($x)}] [expr {int($y)}]
      $copy setPlacementStatus PLACED
      lappend ::clock_tree_cells [$copy getName]
      set input_net [odb::dbNet_create $block ${prefix}_in_$leaf_count]
      $input_net setSigType CLOCK
      [$copy findITerm CLK] connect $input_net
      incr leaf_count
      lappend gate_nodes [list $input_net $x $y 0.004]
    }
  }

  set nodes [concat $nodes $gate_nodes]
  add_trunks $prefix $mux_net [list $root_x $root_y] $nodes
  utl::info FLW 931 "$prefix: $leaf_count leaves and gates"
}

# clock trunks
# Each port drives a chain of clkinv_16 to the controller inputs that it
# clocks: core_clk and fab_clk to their controller's gate and own flops,
# axi_clk to the register test mux, and scan_clk to every root mux. The
# inverters are spaced evenly from the pin, at most port_step apart and an
# even number of them, so the port's modelled driver sees one input.
# Loads within 300 um share a chain. The fab root stands about 230 um from the
# core root on form B, and scan_clk split over two chains slowed every
# shift-mode domain by 0.15 ns, mostly at the port.
set port_step 750000
foreach port {core_clk axi_clk fab_clk scan_clk} {
  set bterm [$block findBTerm $port]
  lassign [center $bterm] pin_x pin_y
  set pin_x [expr {min(max($pin_x, [$core xMin] + 5000), [$core xMax] - 5000)}]
  set pin_y [expr {min(max($pin_y, [$core yMin] + 5000), [$core yMax] - 5000)}]
  if { $::region_boxes != {} } {
    # The mouth of a channel holds no cells, so the first repeater stands in
    # the nearest region that does.
    set best {}
    dict for {name boxes} $::region_boxes {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x [expr {min(max($pin_x, $x0 + 15000), $x1 - 15000)}]
        set y [expr {min(max($pin_y, $y0 + 3000), $y1 - 3000)}]
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if { $best == {} || $distance < [lindex $best 0] } {
          set best [list $distance $x $y]
        }
      }
    }
    lassign $best - pin_x pin_y
  }
  set net [$bterm getNet]
  set loads [net_loads $net]
  foreach iterm $loads {
    $iterm disconnect
  }
  set index 0
  foreach group [clusters [pin_items $loads] 8 300000] {
    set corners [route [list $pin_x $pin_y] [centroid $group]]
    set length [route_length $corners]
    set count [expr {max(2, int(ceil(double($length) / $port_step)))}]
    if { $count % 2 } {
      incr count
    }
    set net [$bterm getNet]
    for {set i 0} {$i < $count} {incr i} {
      set point [point_along $corners [expr {$length * $i / $count}]]
      set net [add_cell sky130_fd_sc_hd__clkinv_16 clock_trunk_${port}_${index}_$i {*}$point $net]
      lappend ::clock_upper_nets [$net getName]
    }
    foreach item $group {
      [lindex $item 0] connect $net
    }
    incr index
  }
}

# The gates stay free, since repair buffers their enables.
foreach name $::clock_tree_cells {
  set inst [$block findInst $name]
  if { [$inst findITerm GCLK] == "NULL" } {
    $inst setDoNotTouch true
  }
}
utl::info FLW 924 "[llength $::clock_tree_cells] clock tree cells, $::clock_gate_copies clock gate copies,\
 [llength $::clock_upper_nets] repeater nets, [llength $::clock_leaf_nets] leaf nets"

# trunk wiring rule
# Repeater nets take double width and spacing on met3 and met4. Leaf nets keep
# the default rule.
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach name $::clock_upper_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# regions
# Once the floorplan writes its regions, a tree cell that stands in a channel
# segment, or within 10 um of it, joins that segment, and the other new cells
# join the region of the net they serve before legalization. A leaf at the
# store pins of a gap has its centre on the segment's edge.
if { $::region_boxes != {} } {
  set groups {}
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      dict set groups [$region getName] $group
    }
  }
  foreach name $::clock_tree_cells {
    set inst [$block findInst $name]
    lassign [box_center [$inst getBBox]] x y
    if { [region_at $::region_boxes $x $y 10000] == "" } {
      # A leaf at a store pin beyond the end of its channel segment would
      # otherwise be legalized into the logic, hundreds of um from its pin.
      set best {}
      dict for {region boxes} $::region_boxes {
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          set new_x [expr {min(max($x, $x0 + 3000), $x1 - 3000)}]
          set new_y [expr {min(max($y, $y0 + 1500), $y1 - 1500)}]
          set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
          if { $best == {} || $distance < [lindex $best 0] } {
            set best [list $distance $new_x $new_y]
          }
        }
      }
      lassign $best - new_x new_y
      lassign [$inst getLocation] left bottom
      $inst setLocation [expr {$left + $new_x - $x}] [expr {$bottom + $new_y - $y}]
    }
    set place [region_at $::region_boxes {*}[box_center [$inst getBBox]] 10000]
    if { [$inst getGroup] == "NULL" && [dict exists $groups $place] } {
      [dict get $groups $place] addInst $inst
    }
  }
  assign_new_cells_to_regions
}

# tree legalization
# Where the fabric column is full, some cells find no site in the default
# search window and the stage stops (DPL-0036), so a failed attempt is
# repeated with a window of 600 by 400 um.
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

# The tree is complete down to every sink, so the flow's tree builder is
# not run. Its command is restored in the closing hook.
if { [info commands ::clock_tree_builder] == "" } {
  rename ::clock_tree_synthesis ::clock_tree_builder
  proc ::clock_tree_synthesis {args} {
    utl::info FLW 930 "clock trees built by the hook, tree builder not run"
  }
}
source $::env(FLOW_DIR)/clock_report.tcl
