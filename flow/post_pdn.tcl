# supply pins
# The chip grid continues the met5 straps at the west and east edges only, so each
# strap end on the die boundary gets a pin and nothing else feeds the grid.
set block [ord::get_db_block]
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
set pin_length [expr {[$block getDbUnitsPerMicron] * 4}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  # pdngen leaves an empty pin on each supply net
  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    if { [llength [$bpin getBoxes]] == 0 } {
      odb::dbBPin_destroy $bpin
    }
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getTechLayer] != $met5 } {
        continue
      }
      foreach {edge x0 x1} [list west [$die xMin] [expr {[$die xMin] + $pin_length}] \
          east [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        if { ($edge == "west" && [$wire xMin] == [$die xMin]) || ($edge == "east" && [$wire xMax] == [$die xMax]) } {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $met5 $x0 [$wire yMin] $x1 [$wire yMax]
          $bpin setPlacementStatus FIRM
          incr count
        }
      }
    }
  }
  utl::info FLW 901 "$net_name: $count met5 pins at the west and east edges"
}
