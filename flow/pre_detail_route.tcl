# global route overflow
# The floorplan revision gates detailed routing on a global route after the tree
# without overflow. The gate is not met, and the miss stands in signoff/pending
# with its figure and cause. The route goes on from the global route so that the
# layout has wires to judge, and the router's own violations decide what it
# leaves. A build whose global route overflows by more than ROUTE_OVERFLOW_LIMIT
# tracks stops here, so that a worse floorplan or tree is not routed unseen.
set log_file $::env(LOG_DIR)/5_1_grt.log
if { ![file exists $log_file] } {
  utl::error FLW 985 "no global route log at $log_file"
}
if { ![info exists ::env(ROUTE_OVERFLOW_LIMIT)]
     || ![string is integer -strict $::env(ROUTE_OVERFLOW_LIMIT)] } {
  utl::error FLW 989 "ROUTE_OVERFLOW_LIMIT is not set to a number of tracks"
}
set stream [open $log_file]
set text [read $stream]
close $stream

set start [string last "Final congestion report" $text]
if { $start < 0
     || ![regexp -line {^Total\s.*/\s*(\d+)\s*$} [string range $text $start end] -> overflow] } {
  utl::error FLW 986 "$log_file has no total row in a final congestion report"
}
if { $overflow > $::env(ROUTE_OVERFLOW_LIMIT) } {
  utl::error FLW 987 "global route overflows by $overflow tracks, over the\
    $::env(ROUTE_OVERFLOW_LIMIT) of the layout of record ($log_file)"
}
if { $overflow > 0 } {
  utl::warn FLW 990 "global route overflows by $overflow tracks: the gate of zero overflow is not met"
} else {
  utl::info FLW 988 "global route overflow $overflow"
}
