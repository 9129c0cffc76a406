source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BUILD_DIR)/placed.odb
read_sdc $::env(BUILD_DIR)/placed.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# cells and area by unit
set block [ord::get_db_block]
array set count {}
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match *tapvpwrvgnd* [$master getName]] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set unit top
  if { [regexp {^([^/]+)/} $name -> first] } {
    regsub {^g_\w+\[\d+\]\.} $first {} unit
    if { [regexp {^g_lane\[(\d+)\]} $first -> lane] } {
      set unit "u_lane\[$lane\]"
    }
  }
  if { ![info exists count($unit)] } {
    set count($unit) 0
    set area($unit) 0.0
  }
  incr count($unit)
  set area($unit) [expr {$area($unit) + [$master getWidth] * [$master getHeight] / 1e6}]
}
set total_count 0
set total_area 0
puts [format "%-28s %8s %12s" unit cells area_um2]
foreach unit [lsort [array names count]] {
  puts [format "%-28s %8d %12.0f" $unit $count($unit) $area($unit)]
  incr total_count $count($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts [format "%-28s %8d %12.0f" total $total_count $total_area]

# setup slack by clock, slow corner
foreach clock {core_clk axi_clk fab_clk scan_clk} {
  report_checks -path_delay max -scenes slow -to [get_clocks $clock] -group_path_count 1 \
    -format end
}
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3
report_tns
report_wns

write_def $::env(BUILD_DIR)/placed.def
