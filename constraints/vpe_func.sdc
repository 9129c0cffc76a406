# test_mode low: each clock root passes its functional clock, and every
# domain reset goes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# scan_en low: scan flops take their functional inputs and the SRAM chip
# selects follow the logic.
set_case_analysis 0 [get_ports scan_en]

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

source constraints/vpe_common.sdc

# ports
set_port_budget {s_line_* m_line_*} core_clk 4.4
set_port_budget {s_fab_* m_fab_*} fab_clk 8.0
set_port_budget {s_axil_*} axi_clk 12.2

# scan ports
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# With scan_en low each scan input reaches only a scan data pin that its
# register does not select. It is bounded by one core_clk period, as the
# resets are.
set_max_delay 11.111 -ignore_clock_latency -from $scan_inputs
# The scan inputs have no clock in func mode, so no hold check applies.
set_false_path -hold -from $scan_inputs

# Each scan output follows the last register of its chain, and nothing samples
# it in func mode. The path is bounded the same way.
set_max_delay 11.111 -ignore_clock_latency -to $scan_outputs
# The scan outputs have no receiver in func mode, so no hold check applies.
set_false_path -hold -to $scan_outputs

source constraints/vpe_crossings.sdc
