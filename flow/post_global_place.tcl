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
# band's edge, and where the edge beside it is full, spreads it along the edge.
# The fabric egress's credit counter ran 1 mm south of its registers that way,
# with no pin to the south. Each cell within 5 um of an edge moves to the mean
# of the other pins on its nets, pass by pass, so that such a string draws back
# toward the registers that hold its ends, and legalization then seats it.
proc pin_mean {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 16 } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] != $inst } {
        lassign [[$other getInst] getLocation] other_x other_y
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {$x + [$box xMin]}]
      set y [expr {$y + [$box yMin]}]
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set dbu [$block getDbUnitsPerMicron]
set edge [expr {5 * $dbu}]
set strung {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] || [$inst getGroup] != "NULL" || [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  set box [$inst getBBox]
  foreach {name logic} [[odb::dbStringProperty_find $block region_logic] getValue] {
    lassign $logic x0 y0 x1 y1
    if { [$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] >= $x0 - $edge && [$box xMax] <= $x1 + $edge
         && ([$box xMin] < $x0 + $edge || [$box xMax] > $x1 - $edge) } {
      lappend strung [list $inst $logic]
      break
    }
  }
}
set moved {}
for {set pass 0} {$pass < 20} {incr pass} {
  set count 0
  foreach entry $strung {
    lassign $entry inst logic
    lassign $logic x0 y0 x1 y1
    set target [pin_mean $inst]
    if { [llength $target] == 0 } {
      continue
    }
    set master [$inst getMaster]
    set x [expr {min(max([lindex $target 0], $x0), $x1 - [$master getWidth])}]
    set y [expr {min(max([lindex $target 1], $y0), $y1 - [$master getHeight])}]
    lassign [$inst getLocation] old_x old_y
    if { abs($x - $old_x) + abs($y - $old_y) > 20 * $dbu } {
      $inst setLocation $x $y
      dict set moved [$inst getName] 1
      incr count
    }
  }
  if { $count == 0 } {
    break
  }
}
utl::info FLW 934 "[dict size $moved] of [llength $strung] cells at the logic's edges moved toward their nets\
 in $pass passes"
