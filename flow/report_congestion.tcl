source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BUILD_DIR)/placed.odb

# trial global route of the placed design, signals on met1 to met4
# The layer adjustment is the platform's 0.2 unless CONGESTION_ADJUSTMENT gives another.
set adjustment 0.2
if { [info exists ::env(CONGESTION_ADJUSTMENT)] } {
  set adjustment $::env(CONGESTION_ADJUSTMENT)
}
set_global_routing_layer_adjustment met1-met4 $adjustment
set_routing_layers -signal met1-met4 -clock met3-met4
# The ideal core clock net of the placed design (1,978 sinks) stops the first
# extra iteration with GRT-0228, so nets above 1,000 pins are left out. The
# clock tree replaces that net.
global_route -congestion_iterations 30 -allow_congestion -verbose -skip_large_fanout_nets 1000 \
  -congestion_report_file $::env(BUILD_DIR)/placed_congestion.rpt
