include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# detailed route
# The global route still overflows where wires cross the macro columns (runs
# routability_2 to routability_5), and the wires that it left over the macros
# cannot be cleared, so the router stops after 20 passes and repairs antennas once.
export DETAILED_ROUTE_END_ITERATION = 20
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
