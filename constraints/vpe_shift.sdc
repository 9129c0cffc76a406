# test_mode high: every clock root is switched to scan_clk while scan_en is
# high, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that its rise is timed to every scan enable, clock
# gate test enable and SRAM chip select. Its high level shifts the chains,
# opens every clock gate and holds the chip selects inactive. It rises while
# the controller muxes have both inputs low and stays high through the shift,
# so the muxes are held on scan_clk.
set_case_analysis 1 [get_pins {u_core_clock_controller*u_mux*u_cell/S u_fab_clock_controller*u_mux*u_cell/S}]

# The clock controllers' own synchronizer and pulse counter run on core_clk
# and fab_clk directly, and are timed alike in func and capture. Shift
# defines scan_clk alone, so it holds those two ports low instead.
set_case_analysis 0 [get_ports {core_clk fab_clk}]

# clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

source constraints/vpe_common.sdc

# ports
# Every domain shifts on scan_clk, so the functional ports are timed against
# it too.
set_port_budget {scan_en scan_in* scan_out*} scan_clk 18.0
set_port_budget {s_line_* m_line_*} scan_clk 4.4
set_port_budget {s_fab_* m_fab_*} scan_clk 8.0
set_port_budget {s_axil_*} scan_clk 12.2
