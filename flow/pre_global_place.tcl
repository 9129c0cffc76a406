# gap mouths
# Global placement pulled the lanes' operand stages out of the spine into the
# ends of the gaps beside it, and the fabric units into the far ends of the
# east gaps, so their wires took the tracks that the stores' buses need along
# the gaps. Soft blockages keep global placement out of those ends, short of
# the first read pin. Legalization and repair may still use them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine_mouth [expr {round($::env(GAP_MOUTH_SPINE) * $units)}]
set fabric_mouth [expr {round($::env(GAP_MOUTH_FABRIC) * $units)}]

set columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] $box
  }
}
set west_x0 [lindex [lsort -integer [dict keys $columns]] 0]

set blocked 0
dict for {x_min boxes} $columns {
  set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
  set x_max [[lindex $boxes 0] xMax]
  if { $x_min == $west_x0 } {
    set spans [list [expr {$x_max - $spine_mouth}] $x_max]
  } else {
    set spans [list $x_min [expr {$x_min + $spine_mouth}] [expr {$x_max - $fabric_mouth}] $x_max]
  }

  # the south margin, the four gaps and the north margin of the column
  set edges [list [$core yMin]]
  foreach box $boxes {
    lappend edges [$box yMin] [$box yMax]
  }
  lappend edges [$core yMax]
  foreach {y0 y1} $edges {
    foreach {x0 x1} $spans {
      set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
      $blockage setSoft
      incr blocked
    }
  }
}
utl::info FLW 946 "$blocked gap ends blocked for global placement"
