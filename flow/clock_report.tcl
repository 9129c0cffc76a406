# Insertion delay and skew of each clock by domain, store clock pins included.
# Each pin's figure is the mean of its early and late arrival, as the port
# budgets use it. scan_clk is split by the functional clock that also reaches
# the pin, so each shift-mode domain gets its own line. The controllers' own
# flops run on the raw clock ahead of the tree and are left out.
proc report_clock_tree_figures {file_name} {
  set latencies [::clock_arrival::latencies {}]
  foreach pin [get_pins -hierarchical */u_macro/clk*] {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict set latencies $clock $pin $corners
    }
  }
  set domain_of {}
  foreach clock {core_clk axi_clk fab_clk} {
    if { [dict exists $latencies $clock] } {
      foreach pin [dict keys [dict get $latencies $clock]] {
        dict set domain_of [sta::get_full_name $pin] [string map {_clk {}} $clock]
      }
    }
  }
  set figures {}
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      set name [sta::get_full_name $pin]
      if { [string match *_clock_controller/* $name] } {
        continue
      }
      set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "none"}]
      dict for {corner seconds} $corners {
        dict lappend figures [list $clock $domain $corner] [expr {$seconds * 1e9}]
      }
    }
  }
  set report [open $file_name w]
  puts $report [format "%-9s %-6s %-6s %6s %8s %8s %8s %8s" clock domain corner pins min_ns max_ns mean_ns skew_ns]
  foreach key [lsort [dict keys $figures]] {
    set values [dict get $figures $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-9s %-6s %-6s %6d %8.3f %8.3f %8.3f %8.3f" {*}$key [llength $values] \
      $low $high $mean [expr {$high - $low}]]
  }
  close $report
  puts [exec cat $file_name]
}
