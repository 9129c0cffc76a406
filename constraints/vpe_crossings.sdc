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
