# synchronizer stages
# The placer pulls the two stages of a synchronizer toward their other
# connections, and repair then buffers the wire between them. Each first
# stage is moved beside the register it feeds, so the pair resolves within
# one short wire, and legalization places it in the nearest free site.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if { ![regexp {_sync/stage} [$inst getName]] } {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] != "D" } {
    continue
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
  incr moved
}
utl::info FLW 930 "$moved synchronizer first stages moved beside their second stage"

# macro row sides
# The placer's wire model lets a net cross a macro row at no cost, so small
# groups of cells are left in the gap on the far side of a macro from the
# cells they connect to, and the router then puts every net between them over
# the macro. Such groups, up to a few buffers or gates, are moved to the gap
# that holds most of their connections while that lowers the number of nets
# that join two gaps of one column. Larger parts of a unit stay where they
# are, and no gap gains more than 400 um2 of cells, because moving whole store
# writers beside their pins overfilled the gaps that also hold the line
# ingress and the fabric egress (run routability_7).
# The flow sources this file inside a procedure, so the values that the
# procedures below share are made global.
global core columns edges fanout_limit place handle cell_nets net_fixed net_cells group_limit channel_limit added
set block [ord::get_db_block]
set core [$block getCoreArea]
set columns {}
set edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
    lappend edges [$box yMin] [$box yMax]
  }
}
set edges [lsort -integer -unique $edges]
set fanout_limit 30
# move limits
set units [$block getDbUnitsPerMicron]
set group_limit [expr {200.0 * $units * $units}]
set channel_limit [expr {400.0 * $units * $units}]
set added {}

proc side_column {x} {
  dict for {x0 x1} $::columns {
    if { $x >= $x0 && $x < $x1 } {
      return $x0
    }
  }
  return -
}

# The channel of a point over a macro is the gap at its nearer edge.
proc side_channel {y} {
  set band 0
  foreach edge $::edges {
    if { $y < $edge } {
      break
    }
    incr band
  }
  if { $band % 2 == 1 } {
    set y0 [lindex $::edges [expr {$band - 1}]]
    set y1 [lindex $::edges $band]
    incr band [expr {$y - $y0 < $y1 - $y ? -1 : 1}]
  }
  return $band
}

proc pin_place {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list [side_column $x] [side_channel $y]]
}

# net pins by column and channel
set movable {}
set net_list {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL RESET} } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] < 2 || [llength $iterms] > $fanout_limit } {
    continue
  }
  set fixed {}
  set cells {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
      lassign [pin_place $iterm] column channel
      if { $column != "-" } {
        lappend fixed "$column,$channel"
      }
    } else {
      lappend cells [$inst getName]
    }
  }
  set net_name [$net getName]
  set net_fixed($net_name) $fixed
  set net_cells($net_name) $cells
  foreach name $cells {
    lappend cell_nets($name) $net_name
  }
}

foreach inst [$block getInsts] {
  if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set place($name) [list [side_column $x] [side_channel $y]]
  set handle($name) $inst
  if { ![info exists cell_nets($name)] } {
    set cell_nets($name) {}
  }
}

# channels joined by a net
proc net_cost {net_name {moved {}} {target -1}} {
  set seen {}
  foreach key $::net_fixed($net_name) {
    dict set seen $key 1
  }
  foreach name $::net_cells($net_name) {
    lassign $::place($name) column channel
    if { $column == "-" } {
      continue
    }
    if { [dict exists $moved $name] } {
      set channel $target
    }
    dict set seen "$column,$channel" 1
  }
  set per_column {}
  foreach key [dict keys $seen] {
    dict incr per_column [lindex [split $key ,] 0]
  }
  set cost 0
  dict for {column count} $per_column {
    incr cost [expr {$count - 1}]
  }
  return $cost
}

proc move_cells {names channel} {
  set y0 [expr {$channel == 0 ? [$::core yMin] : [lindex $::edges [expr {$channel - 1}]]}]
  set y1 [expr {$channel >= [llength $::edges] ? [$::core yMax] : [lindex $::edges $channel]}]
  foreach name $names {
    set inst $::handle($name)
    lassign [$inst getLocation] left bottom
    $inst setLocation $left [expr {($y0 + $y1 - [[$inst getMaster] getHeight]) / 2}]
    lset ::place($name) 1 $channel
  }
}

# best channel for a set of cells
proc move_gain {names} {
  set moved {}
  set nets {}
  foreach name $names {
    dict set moved $name 1
    foreach net_name $::cell_nets($name) {
      dict set nets $net_name 1
    }
  }
  lassign $::place([lindex $names 0]) column own
  set before 0
  set candidates {}
  foreach net_name [dict keys $nets] {
    incr before [net_cost $net_name]
    foreach key $::net_fixed($net_name) {
      lassign [split $key ,] c channel
      if { $c == $column } {
        dict set candidates $channel 1
      }
    }
    foreach name $::net_cells($net_name) {
      lassign $::place($name) c channel
      if { $c == $column } {
        dict set candidates $channel 1
      }
    }
  }
  set best_gain 0
  set best $own
  foreach channel [dict keys $candidates] {
    if { $channel == $own } {
      continue
    }
    set after 0
    foreach net_name [dict keys $nets] {
      incr after [net_cost $net_name $moved $channel]
    }
    if { $before - $after > $best_gain } {
      set best_gain [expr {$before - $after}]
      set best $channel
    }
  }
  return [list $best_gain $best]
}

proc cells_area {names} {
  set area 0.0
  foreach name $names {
    set master [$::handle($name) getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# area limits
proc allowed {names channel} {
  set area [cells_area $names]
  if { $area > $::group_limit } {
    return 0
  }
  lassign $::place([lindex $names 0]) column own
  set to "$column,$channel"
  set gained [expr {[dict exists $::added $to] ? [dict get $::added $to] : 0.0}]
  return [expr {$gained + $area <= $::channel_limit}]
}

proc record_move {names channel} {
  set area [cells_area $names]
  lassign $::place([lindex $names 0]) column own
  dict set ::added "$column,$channel" [expr {([dict exists $::added "$column,$channel"] ? [dict get $::added "$column,$channel"] : 0.0) + $area}]
  dict set ::added "$column,$own" [expr {([dict exists $::added "$column,$own"] ? [dict get $::added "$column,$own"] : 0.0) - $area}]
  move_cells $names $channel
}

proc try_move {names} {
  if { [cells_area $names] > $::group_limit } {
    return 0
  }
  lassign [move_gain $names] gain channel
  if { $gain > 0 && [allowed $names $channel] } {
    record_move $names $channel
    return [llength $names]
  }
  return 0
}

# cells joined to a seed in its channel
proc cluster {seed limit} {
  lassign $::place([lindex $seed 0]) column channel
  set found {}
  foreach name $seed {
    dict set found $name 1
  }
  set queue $seed
  while { [llength $queue] > 0 && [dict size $found] < $limit } {
    set queue [lassign $queue name]
    foreach net_name $::cell_nets($name) {
      foreach other $::net_cells($net_name) {
        if { [dict exists $found $other] || $::place($other) != [list $column $channel] } {
          continue
        }
        dict set found $other 1
        lappend queue $other
        if { [dict size $found] >= $limit } {
          break
        }
      }
    }
  }
  return [dict keys $found]
}

set moved_total 0
for {set pass 1} {$pass <= 8} {incr pass} {
  # module parts and unit parts
  set moved 0
  foreach level {module unit} {
    set groups {}
    foreach name [array names place] {
      lassign $place($name) column channel
      if { $column == "-" } {
        continue
      }
      set parent [expr {[string first / $name] < 0 ? $name : [string range $name 0 [expr {[string last / $name] - 1}]]}]
      if { $level == "unit" } {
        regsub {\.u_[a-z_]+$} $parent {} parent
      }
      dict lappend groups "$parent|$column|$channel" $name
    }
    dict for {key names} $groups {
      incr moved [try_move $names]
    }
  }
  # single cells
  foreach name [array names place] {
    if { [lindex $place($name) 0] != "-" } {
      incr moved [try_move [list $name]]
    }
  }
  # A chain of cells behind a net that still joins two channels gains only
  # when it moves as a whole, so the cells behind each such net are tried
  # in growing clusters.
  foreach net_name [array names net_cells] {
    if { [net_cost $net_name] == 0 } {
      continue
    }
    set seeds {}
    foreach name $net_cells($net_name) {
      if { [lindex $place($name) 0] != "-" } {
        dict lappend seeds $place($name) $name
      }
    }
    dict for {key seed} $seeds {
      set cells [cluster $seed 32]
      set best_gain 0
      foreach size {2 4 8 16 32} {
        if { $size > [llength $cells] } {
          set size [llength $cells]
        }
        set part [lrange $cells 0 [expr {$size - 1}]]
        lassign [move_gain $part] gain channel
        if { $gain > $best_gain && [allowed $part $channel] } {
          set best_gain $gain
          set best_part $part
          set best_channel $channel
        }
        if { $size == [llength $cells] } {
          break
        }
      }
      if { $best_gain > 0 } {
        record_move $best_part $best_channel
        incr moved [llength $best_part]
        break
      }
    }
  }
  utl::info FLW 931 "macro row sides, pass $pass: $moved cells moved"
  incr moved_total $moved
  if { $moved == 0 } {
    break
  }
}
utl::info FLW 932 "$moved_total cells moved to the gap of their connections"
