# Every cell has a region. flow/floorplan.py writes the map: each channel
# segment beside the stores is an exclusive region with a group of cells, and
# the gap ends are regions without cells. The logic regions (the band, or the
# spine and the fabric column of form A) are the placer's top level, the core
# outside every region, where global placement and the resizer put every new
# cell, so they have no regions of their own.

proc create_regions {map_file} {
  source $map_file
  set block [ord::get_db_block]
  # Global placement keeps the top level's cells out of a region only where the
  # region has a group, and the twelve small groups of the channel segments
  # made it diverge in one run of two (GPL-0307). The channel cells are
  # therefore held at their places and every region is a soft blockage while
  # the logic is placed. The logic regions all belong to the top level: with
  # the fabric column of form A as a group of its own, legalization could not
  # place its cells (DPL-0017) although the column was filled to 55%.
  set held 0
  set blocked 0
  set missing 0
  set logic {}
  dict for {name entry} $region_map {
    lassign [dict get $entry box] x0 y0 x1 y1
    if { [dict get $entry kind] == "logic" } {
      lappend logic $name [list $x0 $y0 $x1 $y1]
      continue
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType EXCLUSIVE
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
    incr blocked
    foreach item [dict get $entry cells] {
      lassign $item cell x y
      set inst [$block findInst $cell]
      if { $inst == "NULL" } {
        incr missing
        continue
      }
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  odb::dbStringProperty_create $block region_logic $logic
  odb::dbStringProperty_create $block region_top_level $region_top_level
  utl::info FLW 950 "[llength [$block getRegions]] regions, $held channel cells held, $blocked regions blocked\
    for global placement, $missing cells of the map no longer exist"
}

# After global placement the held channel cells join their segment's group
# and are free again for repair and legalization, and the soft blockages go.
proc group_channel_cells {map_file} {
  source $map_file
  set block [ord::get_db_block]
  set grouped 0
  dict for {name entry} $region_map {
    set region [$block findRegion $name]
    if { [dict get $entry kind] != "channel" || [llength [dict get $entry cells]] == 0
         || [llength [$region getGroups]] > 0 } {
      continue
    }
    set group [odb::dbGroup_create $region $name]
    foreach item [dict get $entry cells] {
      set inst [$block findInst [lindex $item 0]]
      if { $inst == "NULL" } {
        continue
      }
      $inst setPlacementStatus PLACED
      $group addInst $inst
      incr grouped
    }
  }
  set removed 0
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] && [$blockage getInstance] == "NULL" } {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  utl::info FLW 954 "$grouped channel cells joined their groups, $removed soft blockages removed"
}

# region boxes by name, the top level from the logic boxes kept on the block
proc region_boxes {block} {
  set boxes {}
  foreach region [$block getRegions] {
    if { ![regexp {^(west|east)_\d$|^fabric$} [$region getName]] || [llength [$region getGroups]] == 0 } {
      continue
    }
    foreach box [$region getBoundaries] {
      dict lappend boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set top [[odb::dbStringProperty_find $block region_top_level] getValue]
  foreach {name box} [[odb::dbStringProperty_find $block region_logic] getValue] {
    dict lappend boxes $top $box
  }
  return $boxes
}

proc region_at {boxes x y {reach 0}} {
  dict for {name list} $boxes {
    foreach box $list {
      lassign $box x0 y0 x1 y1
      if { $x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach } {
        return $name
      }
    }
  }
  return ""
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net whose cells lie in two channel segments of one store column would be
# routed across the stores between them. Each segment's loads of such a net are
# given a buffer of their own in the top level, at the mouth of their segment,
# so every net joins two segments only through the logic.
proc split_gap_nets {} {
  set block [ord::get_db_block]
  set top [[odb::dbStringProperty_find $block region_top_level] getValue]
  set logic [[odb::dbStringProperty_find $block region_logic] getValue]
  lassign [dict get $logic $top] tx0 ty0 tx1 ty1
  set units [$block getDbUnitsPerMicron]
  set channels {}
  foreach region [$block getRegions] {
    if { [regexp {^(west|east)_\d$} [$region getName] -> column] } {
      foreach box [$region getBoundaries] {
        dict set channels [$region getName] [list $column [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set split 0
  set buffers 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] > 64 || [llength $iterms] < 3 } {
      continue
    }
    set loads {}
    set driver_channel ""
    set found {}
    set skip 0
    foreach iterm $iterms {
      if { [[$iterm getMTerm] getName] in {CLK GATE GCLK clk0 clk1} } {
        set skip 1
        break
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] getType] != "CORE" } {
        continue
      }
      lassign [box_center [$inst getBBox]] x y
      dict for {name entry} $channels {
        lassign $entry column x0 y0 x1 y1
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
          dict set found $column $name 1
          if { [$iterm isOutputSignal] } {
            set driver_channel $name
          } else {
            dict lappend loads $name $iterm
          }
        }
      }
    }
    if { $skip } {
      continue
    }
    set crossing 0
    dict for {column names} $found {
      if { [dict size $names] > 1 } {
        set crossing 1
      }
    }
    if { !$crossing } {
      continue
    }
    incr split
    dict for {name members} $loads {
      if { $name == $driver_channel } {
        continue
      }
      lassign [dict get $channels $name] column x0 y0 x1 y1
      set x [expr {min(max(($x0 + $x1) / 2, $tx0 + 2 * $units), $tx1 - 2 * $units) / double($units)}]
      set y [expr {($y0 + $y1) / 2.0 / $units}]
      set pins {}
      foreach iterm $members {
        lappend pins [sta::find_pin [$iterm getName]]
      }
      # Buffers and nets draw their numbers from one count, so a buffer and a
      # net of the top level could share a name, which no netlist reader takes.
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [sta::find_net [$net getName]] -load_pins $pins \
        -location [list $x $y] -buffer_name gap_split_buffer -net_name gap_split
      incr buffers
    }
  }
  utl::info FLW 952 "$split nets with cells in two gaps of one column split by $buffers buffers at the gap mouths"
}

# Before detailed placement the gap ends and the empty segments, which are
# regions without a group, are closed to legalization too, since every wire of
# a gap passes its mouth. Each gets a group of the taps inside it, which keeps
# every other cell out. Placement blockages would also cover the taps, which
# legalization then reports as misplaced (DPL-0033), and global placement must
# not see these groups, since a group without movable cells stops it (GPL-0304).
proc block_gap_ends {} {
  set block [ord::get_db_block]
  set closed 0
  foreach region [$block getRegions] {
    if { [llength [$region getGroups]] > 0 } {
      continue
    }
    set group [odb::dbGroup_create $region [$region getName]]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if { ![$inst isFixed] || [[$inst getMaster] isBlock] } {
          continue
        }
        lassign [box_center [$inst getBBox]] x y
        if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
          $group addInst $inst
        }
      }
    }
    incr closed
  }
  utl::info FLW 953 "$closed gap ends and empty segments closed to legalization"
}

# Cells that the flow adds after the map was applied (port buffers, repair and
# tree buffers, scan cells) join the group of the region whose cells, store
# pins and ports are their only connections, and every other new cell stays in
# the top level. Each cell outside its region is then moved inside it, so that
# detailed placement only has to legalize it locally.
# Nets that reach two segments of one column are split first. Call it before
# every detailed placement that follows a netlist change.
proc assign_new_cells_to_regions {} {
  split_gap_nets
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set boxes [region_boxes $block]
  set top [[odb::dbStringProperty_find $block region_top_level] getValue]
  set groups {}
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      dict set groups [$region getName] $group
    }
  }
  # Store pins lie on the macro edge, up to a row outside the segment's rows.
  # Ports lie on the die edge, across the routing margin and, at the east ends
  # of form B's channels, the closed mouth of 100 um.
  set pin_reach [expr {3 * $units}]
  set port_reach [expr {130 * $units}]

  set joined 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master isBlock] || [$inst isFixed] || [$master getType] != "CORE" || [$inst getGroup] != "NULL" } {
        continue
      }
      set places {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
          continue
        }
        set pins [$net getITerms]
        if { [llength $pins] > 64 } {
          continue
        }
        foreach other $pins {
          set other_inst [$other getInst]
          if { $other_inst == $inst } {
            continue
          }
          if { [[$other_inst getMaster] isBlock] } {
            set center [box_center [$other getBBox]]
            set place [region_at $boxes {*}$center $pin_reach]
          } elseif { [$other_inst getGroup] != "NULL" } {
            set place [[$other_inst getGroup] getName]
          } else {
            set place [region_at $boxes {*}[box_center [$other_inst getBBox]]]
          }
          dict set places [expr {$place == "" ? $top : $place}] 1
        }
        foreach bterm [$net getBTerms] {
          foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
              set place [region_at $boxes {*}[box_center $box] $port_reach]
              dict set places [expr {$place == "" ? $top : $place}] 1
            }
          }
        }
      }
      if { [dict size $places] == 1 } {
        set place [lindex [dict keys $places] 0]
        if { $place != $top && [dict exists $groups $place] } {
          [dict get $groups $place] addInst $inst
          incr changed
        }
      }
    }
    incr joined $changed
    if { $changed == 0 } {
      break
    }
  }

  # Cells outside their region go to the point of the region nearest the
  # centre of what they connect, so that a port buffer stays between its
  # register and its pin.
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst isFixed] || [$master getType] != "CORE" } {
      continue
    }
    set group [$inst getGroup]
    set name [expr {$group == "NULL" ? $top : [$group getName]}]
    set box [$inst getBBox]
    lassign [box_center $box] x y
    if { [region_at $boxes $x $y] == $name } {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 64 } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] != $inst } {
          lappend points [box_center [[$other getInst] getBBox]]
        }
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach pin_box [$bpin getBoxes] {
            lappend points [box_center $pin_box]
          }
        }
      }
    }
    if { [llength $points] > 0 } {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set best ""
    foreach region_box [dict get $boxes $name] {
      lassign $region_box x0 y0 x1 y1
      set nx [expr {min(max($x, $x0 + $width / 2 + 1), $x1 - $width / 2 - 1)}]
      set ny [expr {min(max($y, $y0 + $height / 2 + 1), $y1 - $height / 2 - 1)}]
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if { $best == "" || $distance < [lindex $best 0] } {
        set best [list $distance $nx $ny]
      }
    }
    lassign $best distance nx ny
    $inst setLocation [expr {$nx - $width / 2}] [expr {$ny - $height / 2}]
    incr moved
  }
  set aligned [align_segment_buffers $block $boxes $pin_reach]
  utl::info FLW 951 "$joined new cells joined a channel segment, $moved cells moved into their region,\
    $aligned buffers moved level with their segment"
}

# A buffer or inverter of the logic region that feeds or is fed from one channel
# segment goes level with that segment. Repair put such buffers beside the
# middle of a store, and their wires to the segment then ran over the store.
proc align_segment_buffers {block boxes reach} {
  set aligned 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst isFixed] || [$master getType] != "CORE" || [$inst getGroup] != "NULL" } {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend nets $net
      }
    }
    if { [llength $nets] != 2 || [lsearch -exact [lmap net $nets {$net getSigType}] CLOCK] >= 0 } {
      continue
    }
    set segments {}
    foreach net $nets {
      if { [llength [$net getITerms]] > 64 } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst == $inst } {
          continue
        }
        if { [[$other_inst getMaster] isBlock] } {
          set place [region_at $boxes {*}[box_center [$other getBBox]] $reach]
        } elseif { [$other_inst getGroup] != "NULL" } {
          set place [[$other_inst getGroup] getName]
        } else {
          continue
        }
        if { [regexp {^(west|east)_\d$} $place] } {
          dict set segments $place 1
        }
      }
    }
    if { [dict size $segments] != 1 } {
      continue
    }
    lassign [lindex [dict get $boxes [lindex [dict keys $segments] 0]] 0] x0 y0 x1 y1
    set box [$inst getBBox]
    set height [$master getHeight]
    set y [$box yMin]
    set ny [expr {min(max($y, $y0), $y1 - $height)}]
    if { $ny != $y } {
      $inst setLocation [$box xMin] $ny
      incr aligned
    }
  }
  return $aligned
}
