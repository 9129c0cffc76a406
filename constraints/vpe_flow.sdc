# clocks
# axi_clk is core_clk divided by two with rising edges aligned, so paths
# between them are timed as synchronous.
create_clock -name core_clk -period 11.111 [get_ports core_clk]
set_clock_uncertainty -setup 0.33 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name axi_clk -period 22.222 [get_ports axi_clk]
set_clock_uncertainty -setup 0.5 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

create_clock -name fab_clk -period 16.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.5 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# test_mode and scan_en are left free, so scan_clk and the functional clocks
# share every tree behind the clock controllers' muxes and the register
# domain's test mux. Only one of them drives a tree at a time.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk axi_clk fab_clk}]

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

set_port_budget {s_line_* m_line_*} core_clk 4.4
set_port_budget {s_fab_* m_fab_*} fab_clk 8.0
set_port_budget {s_axil_*} axi_clk 12.2
set_port_budget {test_mode scan_en scan_in* scan_out*} scan_clk 18.0

# asynchronous resets
set reset_ports [get_ports {core_rst_n axi_rst_n fab_rst_n}]

# Each domain reset is asserted and released at any time. In func mode it
# enters only the first stage of its synchronizer, and in test modes the
# tester drives the domain's clears through the bypass. The port is bounded
# by one core_clk period in every mode.
set_max_delay 11.111 -ignore_clock_latency -from $reset_ports
# The resets have no clock at the port, so no hold check applies.
set_false_path -hold -from $reset_ports

# fabric ingress
set ingress_write_sync [get_cells u_fabric_ingress*u_write_pointer_sync*stage*]
set ingress_read_sync [get_cells u_fabric_ingress*u_read_pointer_sync*stage*]
set ingress_read_register [get_cells u_fabric_ingress*u_fifo*rd_data*]

# The Gray write pointers of the three peer FIFOs enter two-stage
# synchronizers on core_clk. One bit changes per step, and the bound keeps
# the skew between bits under one core_clk period.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks fab_clk] -to $ingress_write_sync
# fab_clk has no phase relation to core_clk, so no hold check applies.
set_false_path -hold -from [get_clocks fab_clk] -to $ingress_write_sync

# The Gray read pointers return into synchronizers on fab_clk, bounded for
# the same reason.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks core_clk] -to $ingress_read_sync
# core_clk has no phase relation to fab_clk, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to $ingress_read_sync

# The storage words, written on fab_clk, are loaded into the read register on
# core_clk only after the synchronized write pointer has shown them, two
# core_clk edges after the write at the earliest. The bound keeps every bit
# settled within one core_clk period of its write.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks fab_clk] -to $ingress_read_register
# The word is held until read, so no hold check applies.
set_false_path -hold -from [get_clocks fab_clk] -to $ingress_read_register

# fabric egress
set egress_write_sync [get_cells u_fabric_egress*u_write_pointer_sync*stage*]
set egress_read_sync [get_cells u_fabric_egress*u_read_pointer_sync*stage*]
set egress_read_register [get_cells u_fabric_egress*u_fifo*rd_data*]

# The egress FIFO writes on core_clk, so its Gray write pointer enters
# synchronizers on fab_clk, bounded like the ingress pointers.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks core_clk] -to $egress_write_sync
# core_clk has no phase relation to fab_clk, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to $egress_write_sync

# Its Gray read pointer returns into synchronizers on core_clk.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks fab_clk] -to $egress_read_sync
# fab_clk has no phase relation to core_clk, so no hold check applies.
set_false_path -hold -from [get_clocks fab_clk] -to $egress_read_sync

# The read register on fab_clk loads core_clk storage words only behind the
# synchronized write pointer, as on the ingress side.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks core_clk] -to $egress_read_register
# The word is held until read, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to $egress_read_register

# register status
set status_sync [get_cells u_register_file*u_status_sync*stage*]

# The overflow and bad tid bits are sticky on fab_clk and cleared only by the
# fab reset, so they are quasi-static where the register file's synchronizer
# takes them.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks fab_clk] -to $status_sync
# The register clock has no phase relation to fab_clk, so no hold check applies.
set_false_path -hold -from [get_clocks fab_clk] -to $status_sync

# scan_clk across domains
# With scan_en free, scan_clk also times the functional inputs of the crossing
# registers from the other domain's registers. The scan flops' hold check on D
# has no condition on the scan enable, so sign-off checks these paths in shift,
# where the fab and core trees differ by about 0.5 ns, and the flow repairs them.
