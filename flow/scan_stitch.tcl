source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BUILD_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set chain_count 8
set root_domains {
  u_core_clock_controller/u_mux/u_cell core
  u_fab_clock_controller/u_mux/u_cell fab
  u_axi_test_mux/u_cell axi
}

# The clock domain of a register, found by walking its clock net back through
# buffers, inverters and clock gates to a root mux. A register that reaches a
# port first runs on a raw functional clock and stays out of the chains.
proc clock_domain {iterm} {
  global root_domains
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return port
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if { [dict exists $root_domains $name] } {
      return [dict get $root_domains $name]
    }
    set next "NULL"
    foreach pin_name {CLK A} {
      set input [$inst findITerm $pin_name]
      if { $input != "NULL" } {
        set next $input
        break
      }
    }
    if { $next == "NULL" } {
      utl::error FLW 910 "clock of [$iterm getInst] stops at $name"
    }
    set net [$next getNet]
  }
  return none
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# scan registers by domain
set domains {core {} fab {} axi {}}
set left_out {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] == "NULL" || [$inst findITerm SCE] == "NULL" } {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if { ![dict exists $domains $domain] } {
    lappend left_out $inst
    continue
  }
  dict lappend domains $domain $inst
}
utl::info FLW 911 "scan registers: core [llength [dict get $domains core]],\
 fab [llength [dict get $domains fab]], axi [llength [dict get $domains axi]],\
 [llength $left_out] on raw functional clocks left out"

# loads of a net, seen through the buffers that placement repair inserts
proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match *__buf_* [[$inst getMaster] getName]] } {
      lappend loads {*}[register_loads [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Each synchronizer's first stage goes into its chain right before its second
# stage, whose functional input it already drives, so the first stage never feeds
# another register or a scan output.
proc scan_units {insts} {
  set second_stages {}
  set units {}
  foreach inst $insts {
    if { ![regexp {_sync/stage\\?\[} [$inst getName]] } {
      continue
    }
    set loads [register_loads [[$inst findITerm Q] getNet]]
    set second [[lindex $loads 0] getInst]
    if { [llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] != "D" } {
      # the reset synchronizer's second stage, which drives the domain's clears
      set driver [[[$inst findITerm D] getNet] getFirstOutput]
      if { $driver != "NULL" && [regexp {_sync/stage\\?\[} [[$driver getInst] getName]] } {
        continue
      }
      utl::error FLW 912 "[$inst getName] does not feed exactly one register"
    }
    dict set second_stages [$second getName] $inst
  }
  foreach inst $insts {
    set name [$inst getName]
    if { [dict exists $second_stages $name] } {
      lappend units [list [dict get $second_stages $name] $inst]
    } elseif { [lsearch -exact [dict values $second_stages] $inst] < 0 } {
      lappend units [list $inst]
    }
  }
  return $units
}

# chains per domain
# The eight chains are shared out so that the longest chain is shortest.
set sizes {}
foreach domain {core fab axi} {
  dict set sizes $domain [llength [dict get $domains $domain]]
}
set best {}
for {set fab 1} {$fab <= $chain_count - 2} {incr fab} {
  for {set axi 1} {$axi <= $chain_count - 1 - $fab} {incr axi} {
    set core [expr {$chain_count - $fab - $axi}]
    set longest 0
    foreach {domain count} [list core $core fab $fab axi $axi] {
      set longest [expr {max($longest, ($count + [dict get $sizes $domain] - 1) / $count)}]
    }
    if { $best == {} || $longest < [lindex $best 0] } {
      set best [list $longest $core $fab $axi]
    }
  }
}
lassign $best longest core_chains fab_chains axi_chains

# Order units along a chain: split the domain into stripes of equal register
# count by x, and within a stripe go north along its west half and back south
# along its east half in bands of a few rows, so both chain ends lie at the
# south edge beside the scan pins.
set band_height 20.0
proc snake {units direction} {
  global band_height
  set keyed {}
  foreach unit $units {
    lassign [location [lindex $unit 0]] x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
  }
  set order [expr {$direction == "north" ? "-increasing" : "-decreasing"}]
  set result {}
  foreach entry [lsort -integer $order -index 0 [lsort -real -index 1 $keyed]] {
    lappend result [lindex $entry 2]
  }

  # Registers behind one clock gate stay together, in the order of their
  # first appearance, so that shift paths cross between leaves of the tree
  # only where a group ends.
  set first {}
  set grouped {}
  set index 0
  foreach unit $result {
    set group [[[[lindex $unit 0] findITerm CLK] getNet] getName]
    if { ![dict exists $first $group] } {
      dict set first $group $index
    }
    lappend grouped [list [dict get $first $group] $unit]
    incr index
  }
  set result {}
  foreach entry [lsort -integer -index 0 $grouped] {
    lappend result [lindex $entry 1]
  }
  return $result
}

proc split_by_x {units parts} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [location [lindex $unit 0]] 0] $unit]
  }
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set groups {}
  set group {}
  set taken 0
  foreach entry [lsort -real -index 0 $keyed] {
    set unit [lindex $entry 1]
    lappend group $unit
    incr taken [llength $unit]
    if { [llength $groups] < $parts - 1 && $taken >= $total * ([llength $groups] + 1) / $parts } {
      lappend groups $group
      set group {}
    }
  }
  lappend groups $group
  return $groups
}

set chains {}
foreach {domain count} [list core $core_chains fab $fab_chains axi $axi_chains] {
  foreach stripe [split_by_x [scan_units [dict get $domains $domain]] $count] {
    lassign [split_by_x $stripe 2] west east
    set registers {}
    foreach unit [concat [snake $west north] [snake $east south]] {
      lappend registers {*}$unit
    }
    lappend chains [list $domain $registers]
  }
}

# scan enable
# Left to repair_design, the enable of eight thousand registers became a chain
# of twenty buffers, over 20 ns long, where capture allows scan_en one
# core_clk period. The registers are cut into groups by place, each group gets
# a buffer at its middle, and the buffers are grouped the same way up to one
# root on the net behind the port buffer.
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_en_net getITerms] {
  set driver [$iterm getInst]
  if { [$iterm isInputSignal] && [string match *buf* [[$driver getMaster] getName]] } {
    set scan_en_net [[$driver findITerm X] getNet]
  }
}

# The placement's repair has already buffered the enable. Its buffers are
# traced here, so that the gates behind them can be found, and those left
# without loads are removed once the tree has taken the registers.
set placed_enable_nets [list $scan_en_net]
set placed_enable_buffers {}
for {set index 0} {$index < [llength $placed_enable_nets]} {incr index} {
  foreach iterm [[lindex $placed_enable_nets $index] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]] } {
      set output [[$inst findITerm X] getNet]
      if { $output != "NULL" } {
        lappend placed_enable_nets $output
        lappend placed_enable_buffers $inst
      }
    }
  }
}

proc split_by_place {items size} {
  if { [llength $items] <= $size } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}

# Each group's buffer starts on the member nearest the group's middle, so that
# legalization finds a site close by. Items are {x y pin region}, and a group
# that spans the logic and a channel takes its place from the logic.
set tree_buffers 0
proc tree_level {groups master_name level} {
  global block tree_buffers
  set master [[ord::get_db] findMaster $master_name]
  set drivers {}
  foreach group $groups {
    set count [llength $group]
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]]] / $count)}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]]] / $count)}]
    set candidates {}
    foreach item $group {
      if { [lindex $item 3] == "" } {
        lappend candidates $item
      }
    }
    if { [llength $candidates] == 0 } {
      set candidates $group
    }
    set nearest [lindex [lsort -integer -index 0 [lmap item $candidates {
      list [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}] [lindex $item 0] [lindex $item 1] \
        [lindex $item 3]
    }]] 0]
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$tree_buffers]
    $buffer setLocation [lindex $nearest 1] [lindex $nearest 2]
    $buffer setPlacementStatus PLACED
    foreach {pin net_name} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
      [$buffer findITerm $pin] connect [$block findNet $net_name]
    }
    set net [odb::dbNet_create $block scan_enable_${level}_$tree_buffers]
    [$buffer findITerm X] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    lappend drivers [list [lindex $nearest 1] [lindex $nearest 2] [$buffer findITerm A] [lindex $nearest 3]]
    incr tree_buffers
  }
  return $drivers
}

# registers by region
set places {}
foreach {domain registers} [concat {*}$chains] {
  foreach inst $registers {
    set group [$inst getGroup]
    set region [expr {$group == "NULL" ? "" : [$group getName]}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend places $region [list $x $y [$inst findITerm SCE] $region]
  }
}

# Each channel segment gets a subtree of its own up to one buffer, so that a
# single enable wire enters it through its mouth. Groups of buffers that mixed
# segments and the logic sent several wires through each mouth, and the tree
# took a fifth more wire than the chain that repair_design had built.
set tops {}
set depth 0
dict for {region items} $places {
  set drivers [tree_level [split_by_place $items 32] sky130_fd_sc_hd__buf_4 1]
  set level 1
  while { [llength $drivers] > 1 } {
    incr level
    set drivers [tree_level [split_by_place $drivers 12] sky130_fd_sc_hd__buf_8 $level]
  }
  lappend tops {*}$drivers
  set depth [expr {max($depth, $level)}]
}
set level $depth
while { [llength $tops] > 1 } {
  incr level
  set tops [tree_level [split_by_place $tops 12] sky130_fd_sc_hd__buf_8 $level]
}
[lindex $tops 0 2] connect $scan_en_net

# clock gate test enables
# A gate's test enable joins the enable net of the nearest register that it
# clocks, in place of a second network of its own from the port.
set joined 0
foreach inst [$block getInsts] {
  if { ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SCE]
  if { [lsearch -exact $placed_enable_nets [$enable getNet]] < 0 } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  set nearest ""
  set best 0
  foreach iterm [$gated getITerms] {
    set sce [[$iterm getInst] findITerm SCE]
    if { $sce == "NULL" || [$sce getNet] == "NULL" || ![string match scan_enable_1_* [[$sce getNet] getName]] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if { $nearest == "" || $distance < $best } {
      set nearest [$sce getNet]
      set best $distance
    }
  }
  if { $nearest != "" } {
    $enable disconnect
    $enable connect $nearest
    incr joined
  }
}

# unloaded buffers of the placement's enable network
set removed 0
foreach inst [lreverse $placed_enable_buffers] {
  set output [[$inst findITerm X] getNet]
  if { [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
utl::info FLW 915 "scan enable tree of $level levels for\
 [::tcl::mathop::+ {*}[lmap {region items} $places { llength $items }]] registers and $joined clock gates, $removed unloaded enable buffers removed"

# registers outside the chains
# The controllers' own registers stay out of the chains. Their scan enable and
# scan input are tied low by a tie cell beside each, so they always take D.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
foreach inst $left_out {
  set tie [odb::dbInst_create $block $tie_master [$inst getName]_scan_tie]
  lassign [$inst getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  foreach {pin net_name} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
    [$tie findITerm $pin] connect [$block findNet $net_name]
  }
  set low [odb::dbNet_create $block [$inst getName]_scan_low]
  [$tie findITerm LO] connect $low
  [$inst findITerm SCE] connect $low
  [$inst findITerm SCD] connect $low
}
utl::info FLW 914 "[llength $left_out] registers outside the chains with scan enable and input tied low"

# port buffers
# A buffer's name carries no brackets. Named after its port (scan_out[7]_buffer),
# it could not be found again when the extracted parasitics were read back.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
proc port_buffer {name buffer_name} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set bbox [[$block findBTerm $name] getBBox]
  $buffer setLocation [$bbox xMin] [expr {[$bbox yMax] + 2000}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm VPWR] connect [$block findNet VDD]
  [$buffer findITerm VPB] connect [$block findNet VDD]
  [$buffer findITerm VGND] connect [$block findNet VSS]
  [$buffer findITerm VNB] connect [$block findNet VSS]
  return $buffer
}

# chains
set report [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-6s %8s  %s" chain domain length "first and last register"]
set index 0
foreach chain $chains {
  lassign $chain domain registers
  set scan_in_name "scan_in\[$index\]"
  set scan_out_name "scan_out\[$index\]"

  set buffer [port_buffer $scan_in_name scan_in_buffer_$index]
  [$buffer findITerm A] connect [[$block findBTerm $scan_in_name] getNet]
  set net [odb::dbNet_create $block "scan_in_buffered\[$index\]"]
  [$buffer findITerm X] connect $net

  foreach inst $registers {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $net
    }
  }

  # The RTL ties scan_out low. The tie cell goes, and the last register drives
  # the port through its buffer.
  set out_net [[$block findBTerm $scan_out_name] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if { [[$tie findITerm HI] getNet] == "NULL" && [[$tie findITerm LO] getNet] == "NULL" } {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [port_buffer $scan_out_name scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net

  puts $report [format "%-6d %-6s %8d  %s %s" $index $domain [llength $registers] \
    [[lindex $registers 0] getName] [[lindex $registers end] getName]]
  incr index
}
close $report
utl::info FLW 913 "$index chains, longest $longest registers"

# buffering and legalization
estimate_parasitics -placement
repair_design_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if { [llength [[ord::get_db_block] getRegions]] } {
  source $::env(FLOW_DIR)/regions.tcl
  assign_new_cells_to_regions
}
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_scan.odb
