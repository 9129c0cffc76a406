source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BUILD_DIR)/placed.odb

# Unmatched names in the constraints show as STA warnings while they are read,
# and the Makefile fails on every STA warning between these two marks.
puts "sdc read begin"
read_sdc $::env(SDC_FILE)
puts "sdc read end"
set failures {}

# constrained endpoints
# Every register sees scan_clk and its functional clock through the test muxes,
# and the constraints hold them exclusive, so multiple clocks are not reported.
# check_setup counts an endpoint reached only through set_max_delay from an
# unclocked port as unconstrained, so each one it lists is traced again. Scan
# data and enable pins stay tied until the chains are stitched after placement.
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set section ""
set unstitched 0
foreach line [split $report "\n"] {
  if { [regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what] } {
    set section $what
    if { ![string match "unconstrained endpoint*" $section] } {
      lappend failures "check_setup: [string trim $line]"
    }
    continue
  }
  set pin [string trim $line]
  if { $pin == "" || ![string match "unconstrained endpoint*" $section] } {
    continue
  }
  if { [regexp {/(SCD|SCE)$} $pin] } {
    incr unstitched
    continue
  }
  set trace $::env(OBJECTS_DIR)/ci_endpoint.rpt
  report_checks -to [get_pins $pin] -path_delay max -format end > $trace
  set file [open $trace]
  set path [read $file]
  close $file
  if { ![regexp {\((MET|VIOLATED)\)} $path] } {
    lappend failures "unconstrained endpoint $pin"
  }
}
puts "unstitched scan inputs: $unstitched"
report_checks -unconstrained -path_delay max -group_path_count 5 -format end

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
    set box [$inst getBBox]
    if { ![$inst isFixed] } {
      lappend failures "macro [$inst getName] is not fixed"
    }
    if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
      lappend failures "macro [$inst getName] lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if { $x % $grid != 0 || $y % $grid != 0 } {
      lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
  }
}
foreach a $macros {
  set box_a [$a getBBox]
  foreach b $macros {
    set box_b [$b getBBox]
    if { [$a getId] < [$b getId] && [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
         && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax] } {
      lappend failures "macros [$a getName] and [$b getName] overlap"
    }
  }
}
if { [catch { check_placement -verbose } message] } {
  lappend failures "check_placement: $message"
}
puts "macros checked: [llength $macros]"

# supplies
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name } message] } {
    lappend failures "power grid $net_name: $message"
  }
}

foreach failure $failures {
  puts "CI FAIL: $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "CI PASS: constraints, macros and supplies"
