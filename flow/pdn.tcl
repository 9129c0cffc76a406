# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# strap sizes
# The block's own drop is held to about 27 mV (1.5%) per rail with ten stores at
# 5 mW and 25 mW of logic, 42 mA per rail, fed only at the west and east ends of
# the met5 straps. Those drop 42 mA * 0.0285 ohm/sq * 1.7 mm / (8 * 3.2 um * 38)
# = 2 mV for an even load, so met4 and the met1 rails set the drop. A 0.48 um rail
# has 0.26 ohm/um, and a 0.5 mW cluster of cells 300 um along it from the nearest
# strap drops 0.28 mA * 78 ohm = 22 mV on that rail alone. Each column of the core
# that no store covers gets one strap of each net, which feeds the rows beside the
# stores. Each macro column gets one more pair in its middle, which the stores cut
# into short straps that tie the rails of every gap and margin together and to
# the met5 strap crossing it. A gap rail then runs at most 340 um past its last
# strap or 500 um between two, and the rest of met4 is left to signals.
set met5_width 3.2
set met5_pitch 60.0
set met4_width 1.6
# The two straps of a pair stand 2.76 um apart with their centres midway between
# met4 tracks, so the pair takes four tracks and leaves the one between them free.
set met4_spacing 1.16
set met4_track 0.92

# columns
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_x0 [expr {[[$block getCoreArea] xMin] / $dbu}]
set core_x1 [expr {[[$block getCoreArea] xMax] / $dbu}]
set macro_columns {}
set pair_centers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set x0 [expr {[[$inst getBBox] xMin] / $dbu}]
    set x1 [expr {[[$inst getBBox] xMax] / $dbu}]
    lappend macro_columns [list $x0 $x1]
    # A macro column's pair stands between the read and write data pins 16 and
    # 17 (348.84 um from the port-0 end), so that it lies over no store pin.
    if { [$inst getOrient] in {MY R180} } {
      dict set pair_centers $x0 [expr {$x1 - 348.84}]
    } else {
      dict set pair_centers $x0 [expr {$x0 + 348.84}]
    }
  }
}
set macro_columns [lsort -unique -real -index 0 $macro_columns]
set logic_columns {}
set x $core_x0
foreach column $macro_columns {
  lassign $column x0 x1
  if { $x0 > $x } {
    lappend logic_columns [list $x $x0]
  }
  set x [expr {max($x, $x1)}]
}
lappend logic_columns [list $x $core_x1]

# Rows beside a store are cut at its halo, so a logic column that needs a pair
# holds whole rows. A routing margin holds none.
set pairs {}
foreach column $logic_columns {
  lassign $column x0 x1
  foreach row [$block getRows] {
    if { [[$row getBBox] xMin] / $dbu >= $x0 && [[$row getBBox] xMax] / $dbu <= $x1 } {
      lappend pairs $column
      break
    }
  }
}
lappend pairs {*}$macro_columns

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
foreach column $pairs {
  lassign $column x0 x1
  set center [expr {[dict exists $pair_centers $x0] ? [dict get $pair_centers $x0] : ($x0 + $x1) / 2}]
  set power_x [expr {floor(($center - 1.5 * $met4_track) / $met4_track) * $met4_track}]
  add_pdn_stripe -grid core -layer met4 -width $met4_width -spacing $met4_spacing -pitch [expr {$x1 - $x0}] \
    -offset [expr {$power_x - $core_x0}] -number_of_straps 1 -starts_with POWER
  utl::info FLW 902 [format "column %.2f to %.2f um: VDD strap at %.2f um, VSS strap at %.2f um" \
    $x0 $x1 $power_x [expr {$power_x + 3 * $met4_track}]]
}
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 4}] \
  -extend_to_boundary
# Two columns of cuts carry a stack's current several times over and keep its
# met2 pads off two of the four vertical tracks under the strap.
add_pdn_connect -grid core -layers {met1 met4} -max_columns 2
add_pdn_connect -grid core -layers {met4 met5}

# store grid
# The stores' abstract blocks met4 over the whole macro except the vertical sides
# of the vccd1 and vssd1 rings, so no strap crosses a store on met4. Every met5
# strap over a store joins both ring sides of its net through via4.
define_pdn_grid -name stores -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid stores -layers {met4 met5}
