include = "signoff/vpe.limits.toml"
design = "design.json"
patience = 4

# axi_clk is core_clk divided by two in the chip clock unit, rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/vpe/synth.v"
odb = "build/vpe/final.odb"
gds = "build/vpe/final.gds"

# The abstract and timing models kept in handoff/, as make handoff-copy took them
# from a run, equal those that make signoff builds again from the same layout.
[[rebuilt]]
committed = "handoff/vpe.lef"
built = "build/vpe/handoff/vpe.lef"

[[rebuilt]]
committed = "handoff/vpe_*.lib"
built = "build/vpe/handoff/vpe_*.lib"

# The layout is made with a run-time copy of the store's abstract that gives each
# input pin a gate area for antenna repair, and timed with a copy of its view
# that holds the address and mask inputs to 0.5 ns, the limit that the view
# gives the other inputs. The view's own 0.04 ns lies beyond the end of its
# delay tables and below any cell's output slew. Both copies are written by
# the Makefile.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/vpe/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/vpe/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

[[mode]]
name = "func"
sdc = ["constraints/vpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpe_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vpe_capture.sdc"]

# port budgets in the test modes, against the clock that runs each domain there
[[timing.port]]
name = ["s_line_*", "m_line_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["s_fab_*", "m_fab_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 12.2]
output_ns = [0.0, 12.2]

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_ingress*u_fifo*write_gray*", "u_fabric_ingress*u_fifo*read_gray*", "u_fabric_egress*u_fifo*write_gray*", "u_fabric_egress*u_fifo*read_gray*", "u_fabric_ingress*u_fifo*write_binary*", "u_fabric_ingress*u_fifo*read_binary*", "u_fabric_egress*u_fifo*write_binary*", "u_fabric_egress*u_fifo*read_binary*"]
reason = "Gray-coded FIFO pointers, one bit changing per step, each into a two-stage synchronizer of the other side. The top Gray bit equals the top bit of the binary count, and synthesis may keep both as one flop under the binary name."

[[crossing]]
scheme = "qualified"
from = ["u_fabric_ingress*u_fifo*g_entry*word*", "u_fabric_egress*u_fifo*g_entry*word*"]
reason = "FIFO storage words, loaded into the read register only when the synchronized write pointer shows the entry written"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_ingress*overflow*", "u_fabric_ingress*bad_tid*"]
reason = "sticky fabric status bits, cleared only by the fab reset, into the register file's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "domain resets from outside pins, each into its own synchronizer of two stages, four for core_rst_n"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n", "fab_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers so the tester drives each domain's clears directly, and it changes them only with the clocks stopped"

[[crossing]]
scheme = "static"
from = ["u_register_file*"]
modes = ["capture"]
reason = "in capture the register domain runs on scan_clk, which the tester holds low while the controllers pass their core pulses, so register outputs are stable in the core domain"

[[crossing]]
scheme = "static"
from = ["u_coefficient_store*cfg_done*", "u_coefficient_store*cfg_rdata*", "u_sample_store*aligned*", "u_sample_store*count_symbol*", "u_sample_store*u_writer*framing_errors*"]
modes = ["capture"]
reason = "in capture the core clocks have stopped before the tester's single scan_clk pulse, so core status and access results are stable in the register domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after synthesis, and the RTL leaves scan_in unread and scan_out tied low"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers and coefficient words are 32 bits wide and the map decodes word addresses, so the byte offset is ignored"
