# The flow sources this file inside a procedure, so the values that the
# procedures below share are made global.
global block db core macro_columns logic_columns channels wire_cap node_step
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

# wire and pin loads in pF, distances in database units
# The wire figure is met3 at double width, a little above the estimate that
# the flow makes from placement, so that the routed tree keeps its slews.
set wire_cap 0.00000024
set node_step 20000
set ::input_cap {
  sky130_fd_sc_hd__clkinv_16 0.0383
  sky130_fd_sc_hd__clkinv_8 0.0204
  sky130_fd_sc_hd__clkinv_4 0.0103
  sky130_fd_sc_hd__clkbuf_16 0.0075
}

# Each repeater is an inverter sized to what it drives. A clkinv_16 drives up
# to 0.22 pF, about 0.26 ns and a 0.25 ns slew at the slow corner.
proc repeater_for {load} {
  if { $load > 0.12 } {
    return sky130_fd_sc_hd__clkinv_16
  } elseif { $load > 0.06 } {
    return sky130_fd_sc_hd__clkinv_8
  }
  return sky130_fd_sc_hd__clkinv_4
}

# A repeater tree from a source net at a start point to a list of ends, each
# {kind x y pins}. Every route is cut into points node_step apart, and routes
# that run together share their points. Walking from the ends towards the
# start, each point adds its wire and its ends to the load below it, and where
# that load passes the limit the heaviest branches get a repeater. A leaf end
# gets a cell of its own that drives its pins, an inverter where the
# inversions before it are odd and a buffer where they are even, unless a few
# pins take the upright clock straight from the last repeater. A gate end
# is the clock pin of a clock gate, which takes the clock upright, so an
# inverter goes ahead of it where the inversions are odd.
proc add_tree {prefix source start ends source_limit {load_limit 0.22} {levels ""}} {
  global wire_cap node_step
  set position(0) $start
  set parent(0) -1
  set children(0) {}
  set node_index [dict create [join $start ,] 0]
  set node_ends {}
  set count 1
  foreach end $ends {
    lassign $end kind x y pins
    set corners [route $start [list $x $y]]
    set points {}
    set walked 0
    foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
      set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if { $span == 0 } {
        continue
      }
      set next [expr {($walked / $node_step + 1) * $node_step}]
      while { $next < $walked + $span } {
        set fraction [expr {double($next - $walked) / $span}]
        lappend points [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
        incr next $node_step
      }
      lappend points [list $x1 $y1]
      incr walked $span
    }
    set node 0
    foreach point $points {
      set key [join $point ,]
      if { ![dict exists $node_index $key] } {
        dict set node_index $key $count
        set position($count) $point
        set parent($count) $node
        set children($count) {}
        lappend children($node) $count
        incr count
      }
      set node [dict get $node_index $key]
    }
    dict lappend node_ends $node $end
  }

  # loads and repeaters, from the ends towards the start
  for {set node [expr {$count - 1}]} {$node >= 0} {incr node -1} {
    set load 0.0
    if { [dict exists $node_ends $node] } {
      foreach end [dict get $node_ends $node] {
        set load [expr {$load + ([lindex $end 0] == "gate" ? 0.005 : 0.035)}]
      }
    }
    set branches {}
    foreach child $children($node) {
      lassign $position($child) cx cy
      lassign $position($node) nx ny
      set wire [expr {(abs($cx - $nx) + abs($cy - $ny)) * $wire_cap}]
      lappend branches [list [expr {$upward($child) + $wire}] $child $wire]
    }
    set total [expr {$load + [tcl::mathop::+ 0.0 {*}[lmap branch $branches {lindex $branch 0}]]}]
    foreach branch [lsort -real -decreasing -index 0 $branches] {
      if { $total <= $load_limit } {
        break
      }
      lassign $branch weight child wire
      set repeater($child) [repeater_for $below($child)]
      set upward($child) [dict get $::input_cap $repeater($child)]
      set total [expr {$total - $weight + $upward($child) + $wire}]
    }
    set below($node) $total
    set upward($node) $total
  }
  if { $below(0) > $source_limit } {
    set repeater(0) [repeater_for $below(0)]
  }

  # cells and nets, from the start towards the ends
  set end_nets {}
  set repeaters 0
  for {set node 0} {$node < $count} {incr node} {
    if { $node == 0 } {
      set net($node) $source
      set odd($node) 0
    } else {
      set net($node) $net($parent($node))
      set odd($node) $odd($parent($node))
    }
    if { [info exists repeater($node)] } {
      set net($node) [add_cell $repeater($node) ${prefix}_[incr repeaters] {*}$position($node) $net($node)]
      lappend ::clock_upper_nets [$net($node) getName]
      set odd($node) [expr {!$odd($node)}]
    }
    if { ![dict exists $node_ends $node] } {
      continue
    }
    foreach end [dict get $node_ends $node] {
      lassign $end kind x y pins
      set index [llength $end_nets]
      if { $kind == "gate" } {
        set input $net($node)
        if { $odd($node) } {
          set input [add_cell sky130_fd_sc_hd__clkinv_4 ${prefix}_upright_$index $x $y $input]
        }
        [lindex $pins 0] connect $input
        lappend end_nets $input
        continue
      }
      if { $levels != "" } {
        foreach iterm $pins {
          $iterm disconnect
          $iterm connect $net($node)
          if { ($odd($node) + $levels) % 2 } {
            set inst [$iterm getInst]
            set name [$inst getName]
            set output [[$inst findITerm Y] getNet]
            lassign [$inst getLocation] inst_x inst_y
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
            $inst setLocation $inst_x $inst_y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net($node)
            [$inst findITerm X] connect $output
          }
        }
        lappend end_nets $net($node)
        continue
      }
      if { !$odd($node) && [llength $pins] <= 8 } {
        foreach iterm $pins {
          $iterm connect $net($node)
        }
        lappend end_nets $net($node)
        continue
      }
      set cell [expr {$odd($node) ? "sky130_fd_sc_hd__clkinv_16" : "sky130_fd_sc_hd__clkbuf_16"}]
      set output [add_cell $cell ${prefix}_leaf_$index $x $y $net($node)]
      foreach iterm $pins {
        $iterm connect $output
      }
      lappend ::clock_leaf_nets [$output getName]
      lappend end_nets $output
    }
  }
  utl::info FLW 928 "$prefix: $count route points, $repeaters repeaters, [llength $end_nets] ends"
  return $end_nets
}

# Groups that one driver serves, split at the median of their longer side
# until the pin loads and the wires from their centre, in pF, stay within the
# limit. Items are {name x y load}.
proc load_groups {items limit} {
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
  if { $n == 1 || $pins + $wire * $wire_cap * ($n > 2 ? 0.65 : 1.0) <= $limit } {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {$n / 2}]
  return [concat [load_groups [lrange $sorted 0 $half-1] $limit] [load_groups [lrange $sorted $half end] $limit]]
}

proc group_load {group} {
  global wire_cap
  lassign [centroid $group] x y
  set load 0.0
  foreach item $group {
    lassign $item - item_x item_y pin_load
    set load [expr {$load + $pin_load + (abs($item_x - $x) + abs($item_y - $y)) * $wire_cap}]
  }
  return $load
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
# The sinks of a domain are grouped into leaves of at most 0.09 pF, so that a
# clkbuf_16 leaf keeps a slew under 150 ps at the typical corner. The
# registers behind a clock gate are grouped alone, and each of their leaves
# gets its own copy of the gate beside it. A gate drives a leaf of up to
# 0.035 pF itself and a larger one through a clkbuf_16. The leaf inputs are
# then grouped level by level into groups of at most 0.2 pF, each behind a
# clkinv_16 (clkinv_8 under 0.1 pF) at its centre, until four drivers or fewer
# are left or the wires between them no longer allow a group. Every sink is
# so the same number of inverters below the top, and
# the skew left comes from the wires. A repeater tree from the root mux reaches
# the top drivers, and a top driver becomes a buffer where the inversions
# above it would leave the leaves inverted.
set ::pin_cap {
  sky130_fd_sc_hd__clkinv_16 0.0383
  sky130_fd_sc_hd__clkinv_8 0.0204
  sky130_fd_sc_hd__clkbuf_16 0.0075
  sky130_fd_sc_hd__sdlclkp_4 0.0040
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
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set items [lmap iterm [net_loads $gated_net] {concat [list $iterm] [center $iterm] 0.002}]
    set first 1
    foreach group [load_groups $items 0.09] {
      lassign [centroid $group] x y
      if { $first } {
        set copy $gate
        set copy_net $gated_net
        set first 0
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy[incr ::clock_gate_copies]]
        foreach pin {GATE SCE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block clock_gated_copy$::clock_gate_copies]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
      }
      foreach item $group {
        [lindex $item 0] disconnect
      }
      if { [group_load $group] > 0.035 } {
        set leaf_net [add_cell sky130_fd_sc_hd__clkbuf_16 ${prefix}_leaf_$leaf_count $x $y $copy_net]
        lappend ::clock_leaf_nets [$leaf_net getName]
        incr leaf_count
      } else {
        set leaf_net $copy_net
      }
      foreach item $group {
        [lindex $item 0] connect $leaf_net
      }
      $copy setLocation [expr {int($x)}] [expr {int($y)}]
      $copy setPlacementStatus PLACED
      lappend ::clock_tree_cells [$copy getName]
      set input_net [odb::dbNet_create $block ${prefix}_in_$leaf_count]
      $input_net setSigType CLOCK
      [$copy findITerm CLK] connect $input_net
      incr leaf_count
      lappend nodes [list $input_net $x $y 0.004]
    }
  }

  # levels
  set level 0
  set drivers 0
  while { [llength $nodes] > 4 } {
    set groups [load_groups $nodes 0.25]
    if { [llength $groups] > 0.7 * [llength $nodes] } {
      break
    }
    incr level
    set next {}
    foreach group $groups {
      lassign [centroid $group] x y
      set load [group_load $group]
      set cell [expr {$load > 0.13 ? "sky130_fd_sc_hd__clkinv_16" : "sky130_fd_sc_hd__clkinv_8"}]
      set input_net [odb::dbNet_create $block ${prefix}_in_l${level}_$drivers]
      $input_net setSigType CLOCK
      set output [add_cell $cell ${prefix}_l${level}_$drivers $x $y $input_net]
      lappend ::clock_upper_nets [$output getName]
      foreach item $group {
        set child_net [lindex $item 0]
        foreach iterm [$child_net getITerms] {
          $iterm disconnect
          $iterm connect $output
        }
        odb::dbNet_destroy $child_net
      }
      lappend next [list $input_net $x $y [dict get $::pin_cap $cell] ${prefix}_l${level}_$drivers]
      incr drivers
    }
    set nodes $next
  }

  # top
  set ends {}
  foreach node $nodes {
    lassign $node input_net x y
    set pins [net_loads $input_net]
    lappend ends [list leaf $x $y $pins]
  }
  set ::tree_level_count $level
  add_tree $prefix $mux_net [list $root_x $root_y] $ends 0.06 0.22 [expr {$level % 2}]
  foreach node $nodes {
    odb::dbNet_destroy [lindex $node 0]
  }
  utl::info FLW 931 "$prefix: $leaf_count leaves, $level levels, $drivers level drivers"
}

# clock trunks
# Each port drives a repeater tree to the controller inputs that it clocks:
# core_clk and fab_clk to their controller's gate and own flops, axi_clk to
# the register test mux, and scan_clk to every root mux. The port's modelled
# driver takes 0.06 pF at most, so the first inverter stands near the pin.
foreach port {core_clk axi_clk fab_clk scan_clk} {
  set bterm [$block findBTerm $port]
  lassign [center $bterm] pin_x pin_y
  set pin_x [expr {min(max($pin_x, [$core xMin] + 5000), [$core xMax] - 5000)}]
  set pin_y [expr {min(max($pin_y, [$core yMin] + 5000), [$core yMax] - 5000)}]
  set net [$bterm getNet]
  set loads [net_loads $net]
  foreach iterm $loads {
    $iterm disconnect
  }
  set ends {}
  foreach group [clusters [pin_items $loads] 8 200000] {
    lappend ends [list leaf {*}[centroid $group] [lmap item $group {lindex $item 0}]]
  }
  add_tree clock_trunk_$port $net [list $pin_x $pin_y] $ends 0.06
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
# Once the floorplan writes its regions, the new tree cells join the region of
# the net they serve before legalization.
if { [file exists $::env(FLOW_DIR)/regions.tcl] && [llength [$block getRegions]] } {
  source $::env(FLOW_DIR)/regions.tcl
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
