set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(BUILD_DIR)/final.odb

# constraints
# write_timing_model sets aside the port delays, loads and derates, but it
# adds the delay of each input's driving cell to every arc from that input,
# the clock ports included, where the chip has its own drivers. The functional
# mode's SDC is therefore read without its drivers.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/vpe_func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]

# parasitics
# HANDOFF_PARASITICS=estimate times a layout that has no detailed route, such
# as a global-routed database under test, and the model's comment says so.
if { $::env(HANDOFF_PARASITICS) == "estimate" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "parasitics estimated from the global route, not for use"
} else {
  read_spef $out/vpe_$corner.spef
  set parasitics "parasitics extracted from the routed layout"
}

set model $out/vpe_${corner}_tool.lib
write_timing_model -library_name vpe_$corner -cell_name vpe $model
set file [open $model]
set library [read $file]
close $file
file delete $model

# clock insertion
# write_timing_model gives each clock port the earliest and latest arrival
# over every register of its clock, so the controllers' own flops at the port
# set the minimum and the farthest sink the maximum. The chip's tree builder
# balances the block by the maximum, and port timing counts from the port
# registers, so both arcs are set to the arrivals at the port registers,
# without derates like the rest of the model.
unset_timing_derate
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name [$pin instance]] $pin
}
set ports [get_ports {s_line_* m_line_* s_fab_* m_fab_* s_axil_*}]
set port_cells [concat \
  [sta::get_fanout -from [get_ports $ports -filter "direction == input"] -endpoints_only -only_cells] \
  [sta::get_fanin -to [get_ports $ports -filter "direction == output"] -startpoints_only -only_cells]]

set arrivals {}
set port_registers {}
foreach cell $port_cells {
  set name [get_full_name $cell]
  if { ![dict exists $register_pins $name] } {
    continue
  }
  set pin [dict get $register_pins $name]
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    foreach edge {rise fall} {
      set edge_time [sta::time_sta_ui [$clock time $edge]]
      foreach side {min max} {
        set arrival [expr {[get_property $pin arrival_${side}_$edge] - $edge_time}]
        if { [dict exists $arrivals $clock_name $edge $side] } {
          set arrival [tcl::mathfunc::$side $arrival [dict get $arrivals $clock_name $edge $side]]
        }
        dict set arrivals $clock_name $edge $side $arrival
      }
    }
    dict incr port_registers $clock_name
  }
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if { ![dict exists $arrivals $clock_name] } {
    utl::error FLW 980 "$clock_name reaches no port register"
  }
  set pin_start [string first "    pin(\"$clock_name\")" $library]
  set pin_end [string first "\n    pin(" $library [expr {$pin_start + 1}]]
  if { $pin_start < 0 || $pin_end < 0 } {
    utl::error FLW 981 "the model has no pin group for $clock_name"
  }
  set group [string range $library $pin_start $pin_end]
  foreach side {min max} {
    set rise [format %.5f [dict get $arrivals $clock_name rise $side]]
    set fall [format %.5f [dict get $arrivals $clock_name fall $side]]
    # the dots stand for the group's braces
    set pattern "(timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\")(\[^\"\]*)"
    append pattern "(\"\\);\\s*.\\s*cell_fall\\(scalar\\) .\\s*values\\(\")(\[^\"\]*)(\"\\);)"
    if { ![regexp $pattern $group -> prefix all_rise middle all_fall] } {
      utl::error FLW 982 "the model has no ${side}_clock_tree_path arc on $clock_name"
    }
    regsub $pattern $group "\\1$rise\\3$fall\\5" group
    utl::info FLW 983 "$clock_name ${side}_clock_tree_path rise $rise fall $fall at\
 [dict get $port_registers $clock_name] port registers, $all_rise $all_fall over all registers"
  }
  set library [string replace $library $pin_start $pin_end $group]
}

set comment "vpe at $corner, written by flow/handoff_liberty.tcl (make handoff), $parasitics"
if { [regsub {comment\s*:\s*"";} $library "comment : \"$comment\";" library] != 1 } {
  utl::error FLW 984 "the model has no empty comment to fill"
}
set file [open $out/vpe_$corner.lib w]
puts -nonewline $file $library
close $file
