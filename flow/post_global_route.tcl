# antennas
# Diodes are placed beside their gates and no other cell moves. The channel
# regions are exclusive, so a diode beside a gap cell found no site in them
# (DPL-0036). No later step places cells by region, so they are dropped here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# placement before the repair
set placement {}
foreach inst [$block getInsts] {
  lappend placement [list $inst [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# The kit's deck flags a diode that abuts a tie cell. Padding keeps other
# cells one site away from each sky130_fd_sc_hd__conb_1, but the diode
# search only sees cells and hard blockages, so each free side is blocked.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set sides {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sky130_fd_sc_hd__conb_1" } {
    continue
  }
  set box [$inst getBBox]
  foreach x0 [list [expr {[$box xMin] - $site_width}] [$box xMax]] {
    dict lappend sides [$box yMin] [list $x0 [expr {$x0 + $site_width}] [$box yMax]]
  }
}
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { ![dict exists $sides [$box yMin]] } {
    continue
  }
  foreach side [dict get $sides [$box yMin]] {
    lassign $side x0 x1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 } {
      dict set taken [list [$box yMin] $x0] 1
    }
  }
}
set blockages {}
dict for {y0 list} $sides {
  foreach side $list {
    lassign $side x0 x1 y1
    if { ![dict exists $taken [list $y0 $x0]] } {
      lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    }
  }
}

# repair
proc count_diodes {} {
  llength [get_cells -filter "ref_name == sky130_fd_sc_hd__diode_2"]
}
set diodes_before [count_diodes]
set rounds 0
set violating 1
while { $rounds < 5 && $violating > 0 } {
  # Every placed cell is held, so that legalization places only the new
  # diodes. Each round leaves its gates and diodes PLACED again.
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus FIRM
    }
  }
  repair_antennas -iterations 1 -ratio_margin 30 -allow_congestion
  set violating [check_antennas]
  incr rounds
}
set diodes [expr {[count_diodes] - $diodes_before}]

# diodes off failing nets
# A diode that finds no site beside its gate is legalized up to 500 sites
# away, and a long net can collect dozens of them. With every diode kept,
# setup after global route fell from -1.68 to -2.22 ns, nearly all of it on
# the nets whose driver then missed setup. Those nets lose their diodes and
# are left to the detailed router's repair, which sees the real wires.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set diode_nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sky130_fd_sc_hd__diode_2" } {
    dict lappend diode_nets [[$inst findITerm DIODE] getNet] $inst
  }
}
set removed 0
set bare_nets 0
global_route -start_incremental
dict for {net list} $diode_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if { $driver == "" && [$bterm getIoType] == "INPUT" } {
      set driver [$bterm getName]
    }
  }
  set pin [sta::find_pin $driver]
  if { $pin == "NULL" || [get_property $pin slack_max] >= 0 } {
    continue
  }
  foreach inst $list {
    odb::dbInst_destroy $inst
  }
  incr removed [llength $list]
  incr bare_nets
}
global_route -end_incremental -allow_congestion
set violating [check_antennas]

foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# placement restored
# Diodes of the earlier rounds were held FIRM for the later ones. They are
# left PLACED, as the repair leaves its own.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sky130_fd_sc_hd__diode_2" } {
    $inst setPlacementStatus PLACED
  }
}
set moved {}
foreach item $placement {
  lassign $item inst location orient status
  if { [$inst getLocation] != $location || [$inst getOrient] != $orient } {
    lappend moved [$inst getName]
  }
  $inst setPlacementStatus $status
}
utl::info FLW 976 "antenna repair: [expr {$diodes - $removed}] diodes added in $rounds rounds\
  ($removed more taken off $bare_nets nets that miss setup), [llength $moved] cells moved,\
  $violating nets still violating, [llength $blockages] tie cell sides blocked"
if { [llength $moved] > 0 } {
  utl::error FLW 977 "antenna repair moved [llength $moved] cells, first [lindex $moved 0]"
}

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
