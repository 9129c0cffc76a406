# Layer parasitics of the flow's estimates
#
# The platform's per-layer values hold at every corner first. At the slow
# corner the sign-off command extracts with the kit's maximum rules, and on the
# routed layout of run release_1_0 its wire capacitance at ss was 1.33 times
# the flow's estimate from placement with the platform's values (2,135 signal
# nets, one in 25; median 1.22, 1.35 on the nets over 50 fF), while the design
# met setup on that estimate (+0.46 ns) and missed it by 3.05 ns on the
# extraction. Placement, tree and global-route repair judged slew, capacitance
# and setup on the lower figure. So the slow corner takes each routing layer's
# capacitance 1.3 times and its resistance 1.1 times the platform's (the
# maximum rules lie about 11% from nominal), and the fast corner keeps the
# platform's values, which lie near the minimum rules' extraction and keep the
# hold repair at ff on the lower, earlier side.
source $::env(PLATFORM_DIR)/setRC.tcl

set layer_rc_scale {capacitance 1.3 resistance 1.1}
set layer_rc_scene [sta::find_scene slow]
if { $layer_rc_scene == "NULL" } {
  utl::error FLW 990 "layer_rc.tcl: no corner named slow to scale"
}
set layer_rc_tech [ord::get_db_tech]
foreach layer_rc_name {li1 met1 met2 met3 met4 met5} {
  set layer [$layer_rc_tech findLayer $layer_rc_name]
  set res [est::layer_resistance $layer $layer_rc_scene]
  set cap [est::layer_capacitance $layer $layer_rc_scene]
  est::set_layer_rc_cmd $layer $layer_rc_scene [expr {$res * [dict get $layer_rc_scale resistance]}] \
    [expr {$cap * [dict get $layer_rc_scale capacitance]}]
}
set_wire_rc -corner slow -signal -layer met1
set_wire_rc -corner slow -clock -layer met3
utl::info FLW 991 "layer parasitics at the slow corner scaled: capacitance\
  [dict get $layer_rc_scale capacitance], resistance [dict get $layer_rc_scale resistance]"
