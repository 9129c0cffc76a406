# regions
# The channel cells were held in their segments during global placement.
source $::env(FLOW_DIR)/regions.tcl
group_channel_cells $::env(REGION_MAP)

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
utl::info FLW 933 "$moved synchronizer first stages moved beside their second stage"


# Port buffers and the buffers that timing-driven placement kept are in the top
# level, so those that serve one channel segment join its group here.
assign_new_cells_to_regions

# cells strung along the logic's edges
# Global placement presses logic that pulls toward a store column against the
# band's edge and, where the edge beside it is full, spreads it along the edge,
# up to 1 mm from the registers that hold its ends. Each cell within 5 um of an
# edge moves toward the mean of the other pins on its nets, pass by pass, but
# only as far as it finds room: it takes the point nearest that mean, on the
# line back to where it stands, whose 20 um bin stays within the logic region's
# mean cell density with the cell added, so that the pass fills no bin beyond
# the density that global placement left on average. A cell on a net that
# reaches a store, a channel segment or a port stays, since global placement
# already weighed that pull, and drawn to the band's edge it crowds a gap mouth.
proc pin_mean {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 16 } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      return {}
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { [[$other_inst getMaster] isBlock] || [$other_inst getGroup] != "NULL" } {
        return {}
      }
      if { $other_inst != $inst } {
        lassign [$other_inst getLocation] other_x other_y
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set dbu [$block getDbUnitsPerMicron]
set edge [expr {5 * $dbu}]
set ::edge_bin [expr {20 * $dbu}]
set bin $::edge_bin
set logic_boxes [[odb::dbStringProperty_find $block region_logic] getValue]

# cell area by bin, from each cell's centre; the key is the region's name and
# the bin's column and row from the region's lower left corner
proc bin_of {name logic x y} {
  lassign $logic x0 y0
  return [list $name [expr {($x - $x0) / $::edge_bin}] [expr {($y - $y0) / $::edge_bin}]]
}
proc add_area {key area} {
  set filled [expr {[dict exists $::edge_bin_area $key] ? [dict get $::edge_bin_area $key] : 0.0}]
  dict set ::edge_bin_area $key [expr {$filled + $area}]
}
set ::edge_bin_area [dict create]
set region_area [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name logic} $logic_boxes {
    lassign $logic x0 y0 x1 y1
    if { $cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1 } {
      set area [expr {double([$box getDX]) * [$box getDY]}]
      add_area [bin_of $name $logic $cx $cy] $area
      set filled [expr {[dict exists $region_area $name] ? [dict get $region_area $name] : 0.0}]
      dict set region_area $name [expr {$filled + $area}]
      break
    }
  }
}
# the bound of a full bin, at each region's mean cell density
set bin_bound [dict create]
foreach {name logic} $logic_boxes {
  lassign $logic x0 y0 x1 y1
  set density [expr {[dict exists $region_area $name] ? [dict get $region_area $name] / (double($x1 - $x0) * ($y1 - $y0)) : 0.0}]
  dict set bin_bound $name [expr {$density * $bin * $bin}]
  utl::info FLW 935 [format "%s: mean cell density %.3f bounds the bins of the pass at the edges" $name $density]
}

set strung {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] || [$inst getGroup] != "NULL" || [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  set box [$inst getBBox]
  foreach {name logic} $logic_boxes {
    lassign $logic x0 y0 x1 y1
    if { [$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] >= $x0 - $edge && [$box xMax] <= $x1 + $edge
         && ([$box xMin] < $x0 + $edge || [$box xMax] > $x1 - $edge) } {
      lappend strung [list $inst $name $logic]
      break
    }
  }
}
set moved {}
set held 0
for {set pass 0} {$pass < 20} {incr pass} {
  set count 0
  foreach entry $strung {
    lassign $entry inst name logic
    lassign $logic x0 y0 x1 y1
    set target [pin_mean $inst]
    if { [llength $target] == 0 } {
      continue
    }
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set area [expr {double($width) * $height}]
    set tx [expr {min(max([lindex $target 0], $x0), $x1 - $width)}]
    set ty [expr {min(max([lindex $target 1], $y0), $y1 - $height)}]
    lassign [$inst getLocation] old_x old_y
    set old_bin [bin_of $name $logic [expr {$old_x + $width / 2}] [expr {$old_y + $height / 2}]]
    # points from the mean back toward the cell, half a bin apart
    set length [expr {hypot($tx - $old_x, $ty - $old_y)}]
    set steps [expr {int(ceil($length / ($bin / 2.0)))}]
    set x $old_x
    set y $old_y
    for {set step 0} {$step < $steps} {incr step} {
      set f [expr {1.0 - double($step) / $steps}]
      set px [expr {round($old_x + $f * ($tx - $old_x))}]
      set py [expr {round($old_y + $f * ($ty - $old_y))}]
      set new_bin [bin_of $name $logic [expr {$px + $width / 2}] [expr {$py + $height / 2}]]
      if { $new_bin == $old_bin } {
        break
      }
      set filled [expr {[dict exists $::edge_bin_area $new_bin] ? [dict get $::edge_bin_area $new_bin] : 0.0}]
      if { $filled + $area <= [dict get $bin_bound $name] } {
        set x $px
        set y $py
        break
      }
    }
    if { abs($x - $old_x) + abs($y - $old_y) > 20 * $dbu } {
      $inst setLocation $x $y
      set new_bin [bin_of $name $logic [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
      add_area $old_bin [expr {-$area}]
      add_area $new_bin $area
      dict set moved [$inst getName] 1
      incr count
    } elseif { abs($tx - $old_x) + abs($ty - $old_y) > 20 * $dbu } {
      incr held
    }
  }
  if { $count == 0 } {
    break
  }
}
utl::info FLW 934 "[dict size $moved] of [llength $strung] cells at the logic's edges moved toward their nets\
 in $pass passes; $held times a cell found no room on its way"
