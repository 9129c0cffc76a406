# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# The SRAM's address and mask pins carry a 0.04 ns limit that lies below any
# cell's output slew. The design is held to 1.5 ns, the cell library's own
# limit at the slow corner. The copy of the SRAM view that the flow and
# sign-off read holds those pins to 0.5 ns, the limit it gives the other inputs.
set_max_transition 1.5 [current_design]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl

proc set_port_budget {patterns clock budget} {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }
}

# asynchronous resets
set reset_ports [get_ports {core_rst_n axi_rst_n fab_rst_n}]

# Each domain reset is asserted and released at any time. In func mode it
# enters only the first stage of its synchronizer, and in test modes the
# tester drives the domain's clears through the bypass. The port is bounded
# by one core_clk period in every mode.
set_max_delay 11.111 -ignore_clock_latency -from $reset_ports
# The resets have no clock at the port, so no hold check applies.
set_false_path -hold -from $reset_ports
