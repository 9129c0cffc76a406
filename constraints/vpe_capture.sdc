# test_mode high: the core and fab roots pass their functional clocks once
# scan_en is low, the register domain stays on scan_clk, and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that its fall is timed to every scan enable, clock
# gate test enable and SRAM chip select. It falls while the controller muxes
# have both inputs low and stays low through the capture pulses, so the muxes
# are held on their gated functional clocks.
set_case_analysis 0 [get_pins {u_core_clock_controller*u_mux*u_cell/S u_fab_clock_controller*u_mux*u_cell/S}]

# clocks
create_clock -name core_clk -period 11.111 [get_ports core_clk]
set_clock_uncertainty -setup 0.33 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name fab_clk -period 16.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.5 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

source constraints/vpe_common.sdc

# ports
set_port_budget {s_line_* m_line_*} core_clk 4.4
set_port_budget {s_fab_* m_fab_*} fab_clk 8.0
set_port_budget {s_axil_*} scan_clk 12.2

# scan enable
# Each controller passes its first pulse two of its own cycles after its
# first synchronizer flop takes the fall of scan_en, so the fall must reach
# every load within two core_clk periods of reaching that flop. It is held
# to one core_clk period, the bound of every asynchronous input.
set_max_delay 11.111 -ignore_clock_latency -from [get_ports scan_en]
# scan_en rises only after the controllers' gates have closed again, so no
# hold check applies.
set_false_path -hold -from [get_ports scan_en]

# scan ports
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# With scan_en low each scan input reaches only a scan data pin that its
# register does not select. It is bounded by one core_clk period, as the
# resets are.
set_max_delay 11.111 -ignore_clock_latency -from $scan_inputs
# The scan inputs have no clock in capture, so no hold check applies.
set_false_path -hold -from $scan_inputs

# The chains' last registers drive the scan outputs on their own domains'
# pulses, and the tester strobes them only after scan_en rises. The paths are
# bounded the same way.
set_max_delay 11.111 -ignore_clock_latency -to $scan_outputs
# The tester strobes the scan outputs only in shift, so no hold check applies.
set_false_path -hold -to $scan_outputs

source constraints/vpe_crossings.sdc

# register domain
# The tester holds scan_clk low while the controllers pass their core_clk
# pulses and pulses it once afterwards, so the register domain on scan_clk
# and the core domain never capture on near edges. Register outputs into
# the core domain are bounded by one core_clk period.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks core_clk]
# scan_clk has no phase relation to core_clk in capture, so no hold check applies.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]

# Core status and access results into the register domain, bounded the same way.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks scan_clk]
# core_clk has no phase relation to scan_clk in capture, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks scan_clk]
