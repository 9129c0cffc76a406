include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# detailed route
# The global route still overflows where wires cross the macro columns (runs
# routability_2 to routability_5), and the wires that it left over the macros
# cannot be cleared, so the router stops after 20 passes. Its antenna repair
# places diodes and legalizes every cell again, which fails in the gaps beside
# the west stores (see post_global_route.tcl), so it is left out.
export DETAILED_ROUTE_END_ITERATION = 20
export MAX_REPAIR_ANTENNAS_ITER_DRT =
