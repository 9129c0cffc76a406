set corner $::env(HANDOFF_CORNER)
set out $::env(BUILD_DIR)/handoff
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

read_spef $out/vpe_$corner.spef
write_timing_model -library_name vpe_$corner -cell_name vpe $out/vpe_$corner.lib
