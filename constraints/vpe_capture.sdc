# test_mode high: the core and fab roots pass their functional clocks once
# scan_en is low, the register domain stays on scan_clk, and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# scan_en low: each clock controller passes two pulses of its functional
# clock, and scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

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
