# regions
# The gap ends are regions of their own, so global placement keeps the lanes'
# operand stages and the fabric units out of them, short of the first store
# pin, and their tracks stay free for the stores' buses.
source $::env(FLOW_DIR)/regions.tcl
create_regions $::env(REGION_MAP)
