# PORT REGISTER BALANCE
# Port registers must arrive within 5% of the period of the mean clock arrival at every corner.
# The tree builder clocks some leaves of port registers early, so their registers get a delay
# buffer of their own, in up to three rounds. Late ones cannot be helped and are only counted.

set port_balance_groups {
  in  {ingress*_valid ingress*_data* ingress*_be* ingress*_hdr*}
  out {ingress*_ready}
  out {slice*_req_*}
  in  {slice*_ack_* slice*_credit}
}
set port_balance_clock clk
set port_balance_buffer BUFx4_ASAP7_75t_SL
set port_balance_window 0.035                   ;# aim within this share of the period
set port_balance_rounds 3
# A later stage that balances again sets a tag of its own before sourcing this file, so that
# its buffers' names differ from the clock tree stage's, which have none.
if {![info exists port_balance_tag]} { set port_balance_tag "" }

# The latest arrival (ps) of the clock's rising edge at a register clock pin, per corner.
proc port_balance_arrivals {pin clock_name} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} continue
    if {$clock ne $clock_name || $mark ne "^"} continue
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} { dict set found $corner $time }
  }
  $paths finish
  return $found
}

proc port_balance_sinks {clock_name} {
  global sram_masters
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match ICG* [[[$pin instance] cell] name]]} continue
    lappend pins $pin
  }
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      lappend pins [[sta::find_instance [$inst getName]] find_pin clk]
    }
  }
  set found {}
  foreach pin $pins {
    set times [port_balance_arrivals $pin $clock_name]
    if {[dict size $times] == 2} { dict set found $pin $times }
  }
  return $found
}

proc port_balance_registers {} {
  global port_balance_groups
  set registers {}
  foreach {direction patterns} $port_balance_groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} { error "port balance: no port matches $patterns" }
    if {$direction eq "in"} {
      set pins [get_fanout -from $ports -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $ports -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      set clock_pin [$inst find_pin CLK]
      if {$clock_pin ne "NULL" && $clock_pin ne ""} { dict set registers $clock_pin 1 }
    }
  }
  return [dict keys $registers]
}

proc port_balance_mean {sinks corner} {
  set values [lmap times [dict values $sinks] { dict get $times $corner }]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set period [expr {[[sta::find_clock $port_balance_clock] period] * 1e12}]
set window [expr {$port_balance_window * $period}]
set port_registers [port_balance_registers]
set inserted 0
for {set round 1} {$round <= $port_balance_rounds} {incr round} {
  # Arrivals are read from the search, which a slack query brings up to date.
  sta::worst_slack -max
  set sinks [port_balance_sinks $port_balance_clock]
  if {![dict size $sinks]} { error "port balance: no clock arrival at any register of $port_balance_clock" }
  set means [dict create slow [port_balance_mean $sinks slow] fast [port_balance_mean $sinks fast]]
  set early {}
  set late 0
  foreach pin $port_registers {
    if {![dict exists $sinks $pin]} continue
    set low 0
    foreach corner {slow fast} {
      set offset [expr {[dict get $sinks $pin $corner] - [dict get $means $corner]}]
      if {$offset < -$window} { set low 1 }
      if {$offset > $window} { incr late }
    }
    if {!$low} continue
    set db_pin [sta::sta_to_db_pin $pin]
    dict lappend early [[$db_pin getNet] getId] $pin
  }
  puts [format "port balance round %d: mean %.1f ps at SS and %.1f ps at FF, %d early leaves, %d late arrivals" \
    $round [dict get $means slow] [dict get $means fast] [dict size $early] $late]
  if {![dict size $early]} break
  dict for {net_id pins} $early {
    set sx 0; set sy 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      incr sx $x; incr sy $y
    }
    set x [expr {$sx / [llength $pins]}]
    set y [expr {$sy / [llength $pins]}]
    set name port_delay_${port_balance_tag}${round}_$net_id
    insert_buffer -buffer_cell $port_balance_buffer -load_pins $pins \
      -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
    set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    if {$new_net eq "NULL" || [$new_net getId] == $net_id} { error "port balance: no buffer went in ahead of net $net_id" }
    $new_net setSigType CLOCK
    incr inserted
  }
}
set port_balance_summary [format "port balance: %d delay buffers; last round mean %.1f ps at SS, %d early leaves, %d late arrivals (window %.1f ps)" \
  $inserted [dict get $means slow] [dict size $early] $late $window]
puts $port_balance_summary
