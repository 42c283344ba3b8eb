source scripts/report_common.tcl
set database $::env(REPORT_DB)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
report_open $::env(REPORT_FILE) "Clock report of $database"
require_db $database
read_corner_liberty
read_db $database

# CLOCK TREE
# Without a tree the clock port drives its registers directly, and no insertion delay exists.
set clock_net [[[block] findBTerm $core_clock] getNet]
set tree_cells 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { incr tree_cells }
}
if {!$tree_cells} {
  section "clock tree"
  verdict "clock tree" 0 "no clock tree: $core_clock drives [$clock_net getITermCount] pins and no buffer"
  report_close
}
set ::clock_tree_built 1
read_sdc constraints/yacuiba_iou.func.sdc
source $platform_dir/setRC.tcl

# PARASITICS
# A SPEF named by CLOCK_SPEF comes first. A routed database without one is extracted here, and
# the extracted SPEF is deleted once read, since no other step uses it.
section parasitics
set routed 0
foreach net [[block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set annotated 1
if {[catch {
  if {$spef ne ""} {
    if {![file exists $spef]} { error "SPEF $spef does not exist" }
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    set source "read from $spef at both corners"
  } elseif {$routed} {
    set extracted [file rootname $::env(REPORT_FILE)].spef
    set_cut_resistances
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $extracted
    foreach corner {slow fast} { read_spef -corner $corner $extracted }
    file delete $extracted
    set source "extracted from the routed wires with the platform's RCX rules"
  } else {
    # The clock tree stage estimates trunks at M6 resistance, so its figures and these agree.
    set_wire_rc -clock -layer [lindex $trunk_layers 0]
    set_wire_rc -signal -layer M4
    estimate_parasitics -placement
    set source "not routed: estimated from placement, clock nets at [lindex $trunk_layers 0] RC, signals at M4 RC"
    set annotated 0
  }
} message]} {
  if {[info exists extracted]} { file delete -force $extracted }
  verdict parasitics 0 "parasitics could not be loaded: $message"
  report_close
}
# A driver whose output drives nothing has no wire and so no parasitics: the tree's dummy loads
# (clkload*) are such cells. Those are counted apart; any other driver without parasitics fails.
proc driver_loads {name} {
  if {[string first / $name] < 0} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { error "driver $name is not in the database" }
    set net [$bterm getNet]
    return [expr {$net eq "NULL" ? 0 : [$net getITermCount]}]
  }
  set inst_name [file dirname $name]
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} { set inst [[block] findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} { error "driver $name is not in the database" }
  set iterm [$inst findITerm [file tail $name]]
  if {$iterm eq "NULL"} { error "driver $name has no such pin in the database" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set loads [llength [$net getBTerms]]
  foreach other [$net getITerms] { if {[$other isInputSignal]} { incr loads } }
  return $loads
}
if {$annotated} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set lines [split $text \n]
  set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
  set second [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
  if {$first < 0 || $second < $first} {
    verdict parasitics 0 "unreadable annotation report: [string range [string trim $text] 0 200]"
  } else {
    regexp {^Found (\d+)} [lindex $lines $first] -> missing
    regexp {^Found (\d+)} [lindex $lines $second] -> partial
    set listed [lmap line [lrange $lines [expr {$first + 1}] [expr {$second - 1}]] {
      if {[string trim $line] eq ""} continue
      lindex [regexp -inline {\S+} $line] 0
    }]
    if {[llength $listed] != $missing} {
      verdict parasitics 0 "annotation report lists [llength $listed] unannotated drivers and counts $missing"
    } elseif {[catch {
      set loaded [lmap name $listed { if {![driver_loads $name]} continue; set name }]
    } message]} {
      verdict parasitics 0 "unannotated drivers could not be looked up: $message"
    } else {
      verdict parasitics [expr {![llength $loaded] && !$partial}] \
        "$source, drivers with loads but without parasitics: [llength $loaded], partly annotated: $partial"
      figure "drivers without loads, hence without wires: [expr {$missing - [llength $loaded]}]"
      examples $loaded 5
      examples [lmap line [lrange $lines [expr {$second + 1}] end] { if {![string match " *" $line]} continue; string trim $line }] 5
    }
  }
} else {
  figure $source
}
figure "func mode constraints, slow (SS) and fast (FF) corners"
set_propagated_clock [all_clocks]
sta::worst_slack -max

# SINK ARRIVALS
# The latest arrival of the pin's active clock edge (max path, with the late derate) at each
# corner, counted from the source edge that launches it. Clock gates are no sinks of the tree
# and are left out.
proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set active rise
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} { set active [[lindex [$edge timing_arcs] 0] from_edge_name] }
  }
  $edges finish
  return $active
}

proc arrivals {pin clock_name} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator [active_edge $pin] max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} continue
    if {$clock ne $clock_name} continue
    set source_edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set time [expr {([$path arrival] - $source_edge) * 1e12}]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} { dict set found $corner $time }
  }
  $paths finish
  return $found
}

proc sinks_of {clock_name} {
  global sram_masters sram_clock_pin
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match ICG* [[[$pin instance] cell] name]]} continue
    lappend pins $pin
  }
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      lappend pins [[sta::find_instance [$inst getName]] find_pin $sram_clock_pin]
    }
  }
  set found {}
  foreach pin $pins {
    set times [arrivals $pin $clock_name]
    if {[dict size $times]} { dict set found [sta::get_full_name $pin] $times }
  }
  return $found
}

proc corner_values {sinks corner} {
  return [lmap times [dict values $sinks] { dict get $times $corner }]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set sinks [sinks_of $core_clock]
set sram_pins {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} { lappend sram_pins [plain [$inst getName]]/$sram_clock_pin }
}
set sram_count [llength [lmap name $sram_pins { if {![dict exists $sinks $name]} continue; set name }]]

# INSERTION DELAY
section "insertion delay"
rule "the latest arrival of $core_clock at every register and SRAM clock pin is at most $insertion_limit ps at SS,"
detail "with the constraints' late derate on clock cells and wires"
if {![dict size $sinks]} {
  verdict "insertion delay" 0 "no register clock pin is reached by $core_clock"
  report_close
}
foreach corner {slow fast} {
  set values [corner_values $sinks $corner]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set line [format "%s: %d pins (%d SRAM), min %.1f ps, mean %.1f ps, max %.1f ps, skew %.1f ps" \
    [expr {$corner eq "slow" ? "SS" : "FF"}] [llength $values] $sram_count $low [mean $values] $high [expr {$high - $low}]]
  if {$corner eq "slow"} {
    verdict "insertion delay" [expr {$high <= $insertion_limit}] $line
  } else {
    figure $line
  }
}
set ranked [lsort -real -decreasing -index 1 [lmap {name times} $sinks { list $name [dict get $times slow] }]]
detail "latest pins at SS:"
foreach entry [lrange $ranked 0 9] { detail [format "  %7.1f ps  %s" [lindex $entry 1] [plain [lindex $entry 0]]] }
set sram_arrivals [lmap name $sram_pins {
  if {![dict exists $sinks $name]} continue
  format %.1f [dict get $sinks $name slow]
}]
detail "SRAM clock pins at SS: [join [lsort -real $sram_arrivals] {, }] ps"

# PORT REGISTERS
# Registers that capture an input port or launch an output port, found through the timing
# graph. The spread is a figure for the port budgets, which are timed from the mean arrival.
section "port registers"
set port_groups {
  "ingress inputs"       in  clk      {ingress*_valid ingress*_data* ingress*_be* ingress*_hdr*}
  "ingress ready"        out clk      {ingress*_ready}
  "slice requests"       out clk      {slice*_req_*}
  "slice acks, credits"  in  clk      {slice*_ack_* slice*_credit}
  "ring inputs"          in  ring_clk {ring_in_*}
  "ring outputs"         out ring_clk {ring_out_*}
}
set clock_sinks [dict create $core_clock $sinks ring_clk [sinks_of ring_clk]]
set instance_clock_pin {}
dict for {clock_name clock_pins} $clock_sinks {
  dict for {name times} $clock_pins { dict set instance_clock_pin [file dirname $name] $name }
}
guarded "port registers" {
  set group_registers {}
  foreach {group direction clock_name patterns} $port_groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} { error "no port matches $patterns" }
    if {$direction eq "in"} {
      set pins [get_fanout -from $ports -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $ports -startpoints_only -flat]
    }
    set registers {}
    foreach pin $pins {
      if {[$pin is_top_level_port]} continue
      set instance [file dirname [get_full_name $pin]]
      if {[dict exists $instance_clock_pin $instance]} { dict set registers [dict get $instance_clock_pin $instance] 1 }
    }
    if {![dict size $registers]} { error "no register on the paths of $group" }
    dict set group_registers $group [list [llength $ports] [dict keys $registers]]
  }
  foreach corner {slow fast} {
    say [format "  %-20s %-8s %6s %9s %9s %9s %11s %14s" [expr {$corner eq "slow" ? "SS" : "FF"}] \
      clock ports registers "min (ps)" "max (ps)" "spread (ps)" "from mean (ps)"]
    foreach {group direction clock_name patterns} $port_groups {
      lassign [dict get $group_registers $group] port_count registers
      set clock_pins [dict get $clock_sinks $clock_name]
      set values [lmap name $registers {
        if {![dict exists $clock_pins $name]} continue
        dict get $clock_pins $name $corner
      }]
      if {![llength $values]} { error "no register of $group is clocked by $clock_name" }
      set centre [mean [corner_values $clock_pins $corner]]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      say [format "  %-20s %-8s %6d %9d %9.1f %9.1f %11.1f %14.1f" $group $clock_name $port_count [llength $values] \
        $low $high [expr {$high - $low}] [expr {max(abs($low - $centre), abs($high - $centre))}]]
    }
  }
  figure "from mean is the largest distance of a port register from the mean arrival at all sinks of its clock"
}

report_close
