source $::env(SCRIPTS_DIR)/util.tcl
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(BUILD_DIR)/final.odb
set out $::env(HANDOFF_DIR)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# abstract
# The tool's own obstructions stop at the block's shapes and also cover the
# supply pins on met5. They are replaced by li1 to met4 over the whole outline
# and met5 everywhere except the strap ends, where the chip grid joins.
write_abstract_lef -bloat_occupied_layers $out/vpe_tool.lef
set file [open $out/vpe_tool.lef]
set abstract [read $file]
close $file
file delete $out/vpe_tool.lef
set obstruction_start [string first "\n  OBS\n" $abstract]
set obstruction_end [string first "\n  END\nEND vpe\n" $abstract]
if { $obstruction_start < 0 || $obstruction_end < $obstruction_start } {
  utl::error FLW 991 "the abstract written by write_abstract_lef has no obstruction section"
}

set die [$block getDieArea]
if { [$die xMin] != 0 || [$die yMin] != 0 } {
  utl::error FLW 975 "the die area does not start at the origin"
}
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
proc lef_rect {x1 y1 x2 y2} {
  global micron
  return [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
    [expr {double($x1) / $micron}] [expr {double($y1) / $micron}] \
    [expr {double($x2) / $micron}] [expr {double($y2) / $micron}]]
}

# supply pins
# Every met5 strap must end in a pin at both the west and the east edge.
set west {}
set east {}
set depth 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set span [list [$box yMin] [$box yMax]]
      if { $layer != "met5" } {
        utl::error FLW 992 "supply pin [$bterm getName] on $layer, where only met5 straps end"
      } elseif { [$box xMin] == [$die xMin] } {
        lappend west $span
      } elseif { [$box xMax] == [$die xMax] } {
        lappend east $span
      } else {
        utl::error FLW 993 "supply pin [$bterm getName] at x [expr {[$box xMin] / double($micron)}] um,\
 away from the west and east edges"
      }
      set depth [expr {max($depth, [$box xMax] - [$box xMin])}]
    }
  }
}
set west [lsort -unique -integer -index 0 $west]
set east [lsort -unique -integer -index 0 $east]
if { [llength $west] == 0 || $west != $east } {
  utl::error FLW 994 "[llength $west] supply pins at the west edge and [llength $east] at the east edge\
 do not face each other"
}
utl::info FLW 974 "[llength $west] met5 straps end in supply pins at both edges"

set obstructions "  OBS\n"
foreach layer {li1 met1 met2 met3 met4} {
  append obstructions "    LAYER $layer ;\n" [lef_rect 0 0 $width $height]
}
append obstructions "    LAYER met5 ;\n" [lef_rect $depth 0 [expr {$width - $depth}] $height]
set bottom 0
foreach span [concat $west [list [list $height $height]]] {
  lassign $span low high
  if { $low > $bottom } {
    append obstructions [lef_rect 0 $bottom $depth $low] \
      [lef_rect [expr {$width - $depth}] $bottom $width $low]
  }
  set bottom $high
}

set file [open $out/vpe.lef w]
puts -nonewline $file "# abstract of vpe, written by flow/handoff_views.tcl (make handoff)\n"
puts -nonewline $file [string range $abstract 0 $obstruction_start]
puts -nonewline $file $obstructions
puts -nonewline $file [string range $abstract [expr {$obstruction_end + 1}] end]
close $file

# netlists
# The netlist without supplies is for simulation and timing, so it leaves out
# the cells without logic. The one with supplies keeps every cell for LVS.
write_verilog -remove_cells [find_physical_only_masters] $out/vpe.v
write_verilog -include_pwr_gnd $out/vpe_power.v
