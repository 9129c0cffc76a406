read_db $::env(INSERTION_DB)
foreach liberty $::env(INSERTION_LIBERTY) {
  read_liberty $liberty
}
source $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]

# parasitics
# The constraints are read first, because a load set after read_spef is timed
# without the annotation.
if { $::env(INSERTION_SPEF) != "" } {
  read_spef $::env(INSERTION_SPEF)
} else {
  source $::env(INSERTION_RC)
  estimate_parasitics -placement
}

set result [open $::env(INSERTION_RESULT) w]
puts $result "session\t$::env(INSERTION_MODE)\t$::env(INSERTION_CORNER)"
foreach clock [all_clocks] {
  puts $result "clock\t[get_name $clock]"
}

# sinks
# Every flip-flop, latch and store clock pin is a sink. Integrated clock gates
# are not registers to the timer, so they count as tree cells.
set block [ord::get_db_block]
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  dict set sinks [sta::sta_to_db_pin $pin] $pin
}

# clock networks
# Each domain's network is walked from its root mux through buffers, inverters,
# delay cells and clock gates. Sinks reached from a clock port ahead of any root
# run on the raw clock, like the clock controllers' own flops.
set tree_cell {^sky130_fd_sc_hd__(clkbuf|buf|bufbuf|bufinv|clkinv|clkinvlp|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|sdlclkp|dlclkp)_\d+$}
set roots {
  u_core_clock_controller/u_mux/u_cell core
  u_axi_test_mux/u_cell axi
  u_fab_clock_controller/u_mux/u_cell fab
}
set ports {core_clk {core controller} fab_clk {fab controller} axi_clk {axi_clk port} scan_clk {scan_clk port}}
set domain_of {}
set clock_nets {}

proc trace_network {domain net} {
  global sinks domain_of tree_cell roots result clock_nets
  set buffers 0
  set gates 0
  set largest_fanout 0
  set pending [list $net]
  while { [llength $pending] } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { [dict exists $clock_nets $net] } {
      continue
    }
    dict set clock_nets $net 1
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if { [dict exists $sinks $iterm] } {
        dict set domain_of $iterm $domain
        continue
      }
      if { [dict exists $roots [$inst getName]] } {
        continue
      }
      set master [[$inst getMaster] getName]
      set input [[$iterm getMTerm] getName]
      # An antenna diode is a load of the net, timed in its parasitics, and
      # neither a sink nor a tree cell.
      if { $master == "sky130_fd_sc_hd__diode_2" && $input == "DIODE" } {
        puts $result "diode\t$domain\t[$inst getName]/$input"
        continue
      }
      if { ![regexp $tree_cell $master -> kind] || $input ni {A CLK} } {
        puts $result "other\t$domain\t[$inst getName]/$input\t$master"
        continue
      }
      if { $kind in {sdlclkp dlclkp} } {
        incr gates
      } else {
        incr buffers
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
    set largest_fanout [expr {max($largest_fanout, $loads)}]
  }
  return [list $buffers $gates $largest_fanout]
}

set without_tree {}
foreach {root domain} $roots {
  set inst [$block findInst $root]
  if { $inst == "NULL" } {
    puts $result "root\t$domain\t$root\tmissing"
    continue
  }
  lassign [trace_network $domain [[$inst findITerm X] getNet]] buffers gates fanout
  puts $result "root\t$domain\t$root\t$buffers\t$gates\t$fanout"
  if { $buffers == 0 } {
    lappend without_tree "$domain (a net of $fanout loads)"
  }
}
foreach {port domain} $ports {
  set bterm [$block findBTerm $port]
  if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
    trace_network $domain [$bterm getNet]
  }
}

set sink_counts {}
dict for {iterm pin} $sinks {
  if { [dict exists $domain_of $iterm] } {
    dict incr sink_counts [dict get $domain_of $iterm]
  } else {
    puts $result "unreached\t[sta::get_full_name $pin]"
  }
}
dict for {domain count} $sink_counts {
  puts $result "group\t$domain\t$count"
}

# annotation
# A clock net missing from the SPEF would be timed without its wire, so the
# driver of every net in the clock networks must be annotated.
if { $::env(INSERTION_SPEF) != "" } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [lrange [split [sta::redirect_string_end] \n] 1 end] {
    dict set unannotated [string trim $line] 1
  }
  foreach net [dict keys $clock_nets] {
    set driver [$net getFirstOutput]
    if { $driver != "NULL" } {
      set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    } else {
      set name [[lindex [$net getBTerms] 0] getName]
    }
    if { [dict exists $unannotated [string map {\\ {}} $name]] } {
      puts $result "unannotated\t[$net getName]"
    }
  }
}

# A domain without a single buffer has no tree, and its propagated arrivals
# would describe nothing that is built, so the session stops here.
if { [llength $without_tree] } {
  puts $result "untimed\tno clock tree, no buffer below the root of [join $without_tree {, }]"
  puts $result "done"
  close $result
  exit
}

# arrivals
# Each sink gets the early and late arrival of its active edge from every clock
# that reaches it, counted from the clock's edge at its source port. Store
# clock pins are taken at the rising edge, where the macro samples its inputs.
sta::worst_slack_cmd max
dict for {iterm domain} $domain_of {
  set pin [dict get $sinks $iterm]
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "store" : "register"}]
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if { $kind == "store" || $edge == "" } {
    set edge rise
  }
  set arrivals {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      set clock [lindex $key 0]
      if { [dict exists $arrivals $clock $side] } {
        set time [tcl::mathfunc::$side $time [dict get $arrivals $clock $side]]
      }
      dict set arrivals $clock $side $time
    }
  }
  set name [sta::get_full_name $pin]
  if { ![dict size $arrivals] } {
    puts $result "sink\t$domain\t$kind\t$name\t-\t-\t-"
  }
  dict for {clock times} $arrivals {
    set figures {}
    foreach side {min max} {
      lappend figures [expr {[dict exists $times $side] ? [format %.4f [expr {[dict get $times $side] * 1e9}]] : "-"}]
    }
    puts $result [join [list sink $domain $kind $name $clock {*}$figures] \t]
  }
}
puts $result "done"
close $result
