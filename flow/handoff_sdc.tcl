set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set corner ss_100C_1v60
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(BUILD_DIR)/final.odb

# parasitics
# They come before the constraints, because the port budgets pick their
# reference registers from the clock arrivals while the SDC is read.
if { $::env(HANDOFF_PARASITICS) == "estimate" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} else {
  read_spef $out/vpe_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/vpe_$mode.sdc

# The mode's file is written out as one file for the chip. Every file that it
# sources is copied in its place, the port budget procedure is replaced by the
# delays it set on this layout, and the sign-off helpers are left out.
proc object_text {value} {
  if { [regexp {_p_Pin$} [lindex $value 0]] } {
    return "\[get_pins \{[join [lmap pin $value { get_full_name $pin }]]\}\]"
  }
  if { [regexp {_p_Port$} [lindex $value 0]] } {
    return "\[get_ports \{[join [lmap port $value { get_full_name $port }]]\}\]"
  }
  return $value
}

proc record_delay {command args} {
  global text
  append text [join [concat $command [lmap arg $args { object_text $arg }]]] "\n"
}

set propagated 0
proc copy_commands {path} {
  global text propagated
  if { ![file isfile $path] } {
    utl::error FLW 990 "$path, sourced by constraints/vpe_$::mode.sdc, is not a file"
  }
  set file [open $path]
  set command ""
  while { [gets $file line] >= 0 } {
    append command $line "\n"
    if { ![info complete $command] } {
      continue
    }
    set words [string trim $command]
    set command ""
    regexp {^(\S*)\s*(\S*)} $words -> first second
    if { $first == "" || [string index $first 0] == "#" } {
      append text $line "\n"
    } elseif { $first == "source" && $second == "/opt/signoff/sdc.tcl" } {
      continue
    } elseif { $first == "source" } {
      copy_commands $second
    } elseif { $first == "proc" && $second == "set_port_budget" } {
      continue
    } elseif { $first == "set_port_budget" } {
      if { !$propagated } {
        append text "# The budgets count from a register clock pin of the built tree.\n"
        append text "set_propagated_clock \[all_clocks\]\n"
        set propagated 1
      }
      rename set_input_delay set_input_delay_of_sdc
      rename set_output_delay set_output_delay_of_sdc
      proc set_input_delay {args} { record_delay set_input_delay {*}$args }
      proc set_output_delay {args} { record_delay set_output_delay {*}$args }
      uplevel #0 $words
      rename set_input_delay {}
      rename set_output_delay {}
      rename set_input_delay_of_sdc set_input_delay
      rename set_output_delay_of_sdc set_output_delay
    } else {
      append text $words "\n"
    }
  }
  close $file
}

set text "# vpe in $mode mode, written by flow/handoff_sdc.tcl (make handoff) from constraints/vpe_$mode.sdc\n"
if { $::env(HANDOFF_PARASITICS) == "estimate" } {
  append text "# reference registers chosen on parasitics estimated from the global route, not for use\n"
} else {
  append text "# reference registers chosen at $corner on the extracted layout\n"
}
append text "\n"
copy_commands constraints/vpe_$mode.sdc
set file [open $out/constraints/vpe_$mode.sdc w]
puts -nonewline $file $text
close $file
