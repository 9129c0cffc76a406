read_db $::env(BUILD_DIR)/final.odb
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_DIR)/vpe_$corner.spef
file delete $spef

# routing
# On a database without wires the extractor only warns and writes no file,
# and the session still ends without an error, so open nets stop it here.
set block [ord::get_db_block]
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  incr signal_nets
  if { [$net getWire] == "NULL" } {
    lappend unrouted [$net getName]
  }
}
if { [llength $unrouted] > 0 } {
  utl::error FLW 960 "[llength $unrouted] of $signal_nets signal nets have no routing\
 ([lrange $unrouted 0 4] ...), so no SPEF is written for $corner"
}
utl::info FLW 961 "$signal_nets signal nets routed"

# extraction
# The platform's rules are nominal only. Each corner takes the kit's rules for
# its own RC, the maximum at ss and the minimum at ff, as at sign-off.
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $spef

set written 0
set file [open $spef]
while { [gets $file line] >= 0 } {
  if { [string match {\*D_NET *} $line] } {
    incr written
  }
}
close $file
if { $written < $signal_nets } {
  utl::error FLW 962 "$spef holds $written nets of $signal_nets"
}
utl::info FLW 963 "$spef: $written nets, $rc RC"
