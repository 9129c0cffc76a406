# global route overflow
# The router cannot clear wires that global route left over the stores, so
# detailed route starts only from a global route without overflow.
set log_file $::env(LOG_DIR)/5_1_grt.log
if { ![file exists $log_file] } {
  utl::error FLW 985 "no global route log at $log_file"
}
set stream [open $log_file]
set text [read $stream]
close $stream

set start [string last "Final congestion report" $text]
if { $start < 0
     || ![regexp -line {^Total\s.*/\s*(\d+)\s*$} [string range $text $start end] -> overflow] } {
  utl::error FLW 986 "$log_file has no total row in a final congestion report"
}
if { $overflow > 0 } {
  utl::error FLW 987 "global route overflows by $overflow tracks ($log_file)"
}
utl::info FLW 988 "global route overflow $overflow"
