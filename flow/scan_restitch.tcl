# SCAN RESTITCH
# Neighbours in a chain stitched by location often sit under different clock gates, and their
# shift paths then need hold buffers (runs, Scan restitch). Each chain keeps its flops, head
# and ports, and is walked again leaf by leaf, preferring the next leaf under the same gate.

source flow/netlist.tcl

# A leaf's root: the clock gate above it, or the net where the buffers above it end.
proc clock_root_of {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [$net getName] }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} { return [$driver getName] }
    set upper ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set upper [$iterm getNet] }
    }
    if {$upper eq "" || $upper eq "NULL"} { return [$driver getName] }
    set net $upper
  }
}

# Input pins and output ports that a net reaches through buffers.
proc restitch_buffered_loads {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

# The flops of one chain in shift order, traced from its scan_in port.
proc trace_chain {chain} {
  set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    lassign [restitch_buffered_loads $net] loads ports
    set shift_inputs [lsearch -all -inline -glob [lmap l $loads {list [[$l getMTerm] getName] $l}] {SI *}]
    if {[llength $shift_inputs] == 0} {
      if {"scan_out\[$chain\]" ni $ports} { error "chain $chain ends after [llength $flops] flops without reaching scan_out" }
      return $flops
    }
    if {[llength $shift_inputs] > 1} { error "chain $chain forks after [llength $flops] flops" }
    set flop [[lindex $shift_inputs 0 1] getInst]
    lappend flops $flop
    if {[llength $flops] > 100000} { error "chain $chain does not end" }
    set net [[$flop findITerm QN] getNet]
  }
}

proc flop_point {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest-neighbour walk over a set of {flop point} entries from a point; returns the flops.
proc walk_flops {entries from} {
  set order {}
  while {[llength $entries]} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $entries]} {incr i} {
      set d [manhattan $from [lindex $entries $i 1]]
      if {$best_distance < 0 || $d < $best_distance} { set best $i; set best_distance $d }
    }
    lassign [lindex $entries $best] flop from
    lappend order $flop
    set entries [lreplace $entries $best $best]
  }
  return [list $order $from]
}

# The new order of a chain: the head stays first, then leaf after leaf. The next leaf is the
# nearest by its centre, with a penalty for leaving the current leaf's root.
proc restitch_order {flops root_penalty} {
  set groups {}
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    dict lappend groups [$leaf getName] [list $flop [flop_point $flop]]
  }
  set roots {}
  set centres {}
  dict for {leaf entries} $groups {
    set net [[block] findNet $leaf]
    dict set roots $leaf [clock_root_of $net]
    set sx 0; set sy 0
    foreach entry $entries { incr sx [lindex $entry 1 0]; incr sy [lindex $entry 1 1] }
    dict set centres $leaf [list [expr {$sx / [llength $entries]}] [expr {$sy / [llength $entries]}]]
  }
  set head [lindex $flops 0]
  set leaf [[[$head findITerm CLK] getNet] getName]
  set order [list $head]
  set rest [lsearch -all -inline -not -exact -index 0 [dict get $groups $leaf] $head]
  lassign [walk_flops $rest [flop_point $head]] part point
  lappend order {*}$part
  set root [dict get $roots $leaf]
  dict unset groups $leaf
  while {[dict size $groups]} {
    set best ""
    set best_cost -1
    dict for {candidate entries} $groups {
      set cost [manhattan $point [dict get $centres $candidate]]
      if {[dict get $roots $candidate] ne $root} { incr cost $root_penalty }
      if {$best_cost < 0 || $cost < $best_cost} { set best $candidate; set best_cost $cost }
    }
    lassign [walk_flops [dict get $groups $best] $point] part point
    lappend order {*}$part
    set root [dict get $roots $best]
    dict unset groups $best
  }
  return $order
}

proc qn_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$flop getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Connects the flops in order. The head's SI and the scan_in side stay as they are. The tail's
# QN takes the place of the old tail's QN ahead of the scan_out port or its port buffer.
proc restitch_chain {chain order old_tail} {
  for {set i 1} {$i < [llength $order]} {incr i} {
    set si [[lindex $order $i] findITerm SI]
    $si disconnect
    $si connect [qn_net [lindex $order [expr {$i - 1}]]]
  }
  set tail [lindex $order end]
  if {$tail eq $old_tail} return
  set bterm [[block] findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set a [$driver findITerm A]
    $a disconnect
    $a connect [qn_net $tail]
  } else {
    $bterm disconnect
    $bterm connect [qn_net $tail]
  }
}

set restitch_root_penalty [dbu 20.0]
set order_file [open $build_dir/reports/4_scan_order.txt w]
set chains_file [open $build_dir/reports/4_scan_chains.rpt w]
puts $chains_file "SCAN CHAINS"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [trace_chain $chain]
  if {![llength $flops]} { error "scan chain $chain is empty" }
  set order [restitch_order $flops $restitch_root_penalty]
  if {[llength $order] != [llength $flops]} { error "chain $chain: restitch lost flops" }
  set leaf_changes 0
  set before 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]} { incr before }
    if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]} { incr leaf_changes }
  }
  restitch_chain $chain $order [lindex $flops end]
  set check [trace_chain $chain]
  if {$check ne $order} { error "chain $chain does not trace in its new order" }
  set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  puts $chains_file [format "chain %d clock %s length %d head %s tail %s" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  foreach flop $order { puts $order_file "$chain [$flop getName]" }
  puts "chain $chain: [llength $order] flops, leaf changes $before before and $leaf_changes after"
}
close $order_file
close $chains_file
puts "Removed [remove_unread_drivers] buffers left on the old shift paths"
