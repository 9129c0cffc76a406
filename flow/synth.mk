# synthesis
# At this size sky130hd mapping decides the clock: the area script of ABC maps for
# delay, and without the adder map and the generic ABC pass full adders stay out
# of the carry chains, so the lanes' multiply-accumulate paths shorten.
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 11111

# Hierarchical synthesis keeps the four lanes from sharing registers and keeps
# unit names in the netlist, which the floorplan and the reports group by.
export SYNTH_HIERARCHICAL = 1

# the RTL is SystemVerilog
export SYNTH_HDL_FRONTEND = slang
