include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# detailed route
# The global route still overflows where wires cross the macro columns (runs
# routability_2 to routability_5), and no pass of the router can clear the
# wires that it left over the macros. Each pass takes about 25 minutes, so the
# route stops after the second (DETAILED_ROUTE_END_ITERATION counts from 0).
# Its antenna repair places diodes and legalizes every cell again, which fails
# in the gaps beside the west stores (see post_global_route.tcl), so it is left out.
export DETAILED_ROUTE_END_ITERATION = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT =
