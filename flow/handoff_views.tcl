source $::env(SCRIPTS_DIR)/util.tcl
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(BUILD_DIR)/final.odb
set out $::env(BUILD_DIR)/handoff

# abstract
# Every layer that holds shapes, met5 with its straps included, is blocked
# over the whole block, so the chip routes nothing across it.
write_abstract_lef -bloat_occupied_layers $out/vpe.lef

# netlists
# The netlist without supplies is for simulation and timing, so it leaves out
# the cells without logic. The one with supplies keeps every cell for LVS.
write_verilog -remove_cells [find_physical_only_masters] $out/vpe.v
write_verilog -include_pwr_gnd $out/vpe_power.v
