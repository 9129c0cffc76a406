set block [ord::get_db_block]

# clock roots
# The core controller and the register test mux sit side by side at
# mid-height in the spine, between the two macro columns, and the fab
# controller in the fabric column level with the fab_clk pin. The placer
# leaves them wherever their control inputs pull them, up to 2 mm from the
# trees they drive.
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_MASTER) } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] < [[$block getDieArea] xMax] / 2 } {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set fab_pin [[$block findBTerm fab_clk] getBBox]
set die [$block getDieArea]
set spine_x [expr {($west_edge + $east_edge) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set roots [list \
  u_core_clock_controller/ [expr {$spine_x - 15000}] $middle_y \
  u_axi_test_mux/ [expr {$spine_x + 15000}] $middle_y \
  u_fab_clock_controller/ [expr {[$die xMax] - 40000}] [$fab_pin yMin]]
foreach inst [$block getInsts] {
  foreach {prefix x y} $roots {
    if { [string first $prefix [$inst getName]] == 0 } {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
utl::info FLW 922 "clock roots at spine x [expr {$spine_x / 1000.0}] um, fab root at y [expr {[$fab_pin yMin] / 1000.0}] um"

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
