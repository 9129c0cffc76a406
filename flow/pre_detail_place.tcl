# regions
# Repair after global placement adds buffers in the top level.
source $::env(FLOW_DIR)/regions.tcl
assign_new_cells_to_regions
block_gap_ends
