# CLOCK LEAVES ON THE EXTRACTED WIRES
# Two sign-off limits on the clock are read only on the extracted wires: a register clock pin
# sees at most 60 ps of slew at TT, and the latest register or SRAM clock pin sits at most
# 350 ps after the clock port at SS, with the late derate. The timing ECO loads only SS and FF,
# so the slew limit is taken at SS, where the clock pins of the leaf driver tree's routed level
# read 15 to 18% above TT (70.9 ps at SS against 60.1 at TT at the worst pin).
# - A leaf whose slowest clock pin is over eco_leaf_slew_limit at SS is cut in two along the
#   longer side of its pins' bounding box. The far half gets a copy of the leaf driver with
#   every input on the same net (a clock gate's copy keeps its enable and test enable), so the
#   registers keep their stage count, as at the clock tree stage.
# - A leaf driver with a pin later than eco_latency_limit at SS gets the next drive strength
#   of its kind, once.
# Both work on leaf drivers only: the trunks keep their buffers and their wires.

set eco_leaf_slew_limit 66e-12                  ;# SS clock pin slew that splits a leaf, in s
set eco_latency_limit 340.0                     ;# SS late arrival that sizes a leaf driver up, in ps
set eco_leaf_upsize {
  BUFx8_ASAP7_75t_SL   BUFx12_ASAP7_75t_SL
  BUFx12_ASAP7_75t_SL  BUFx16f_ASAP7_75t_SL
  ICGx4_ASAP7_75t_SL   ICGx5_ASAP7_75t_SL
}

# The latest arrival (ps) of the core clock's active edge at a sink pin, at SS.
proc eco_clock_arrival {pin} {
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$best eq "" || $time > $best} { set best $time }
  }
  $paths finish
  return $best
}

proc eco_clock_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew $rf max]
      if {$slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# Leaf drivers (a clock gate or a buffer that drives register clock pins) with their sinks'
# worst slew (s) and latest arrival (ps) at SS.
proc eco_clock_leaves {} {
  global sram_masters
  sta::worst_slack -max
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match ICG* [[[$pin instance] cell] name]]} { lappend pins $pin }
  }
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      lappend pins [[sta::find_instance [$inst getName]] find_pin clk]
    }
  }
  set leaves [dict create]
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} { error "clock pin [get_full_name $pin] has no net" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    set arrival [eco_clock_arrival $pin]
    if {$arrival eq ""} continue
    set slew [eco_clock_slew $pin]
    set key [$driver getName]
    if {![dict exists $leaves $key]} { dict set leaves $key [list $driver $net 0.0 0.0] }
    lassign [dict get $leaves $key] driver net worst_slew latest
    dict set leaves $key [list $driver $net [expr {max($worst_slew, $slew)}] [expr {max($latest, $arrival)}]]
  }
  return $leaves
}

proc eco_iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cuts one leaf in two; returns the copy's name.
proc eco_leaf_split {driver net index} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks [list $iterm {*}[eco_iterm_center $iterm]] }
  }
  if {[llength $sinks] < 2} { return "" }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set low [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  # The half farther from the driver moves to the copy.
  lassign [$driver getLocation] dx dy
  set far_low 0
  set far_high 0
  foreach sink $low { set far_low [expr {$far_low + abs([lindex $sink 1] - $dx) + abs([lindex $sink 2] - $dy)}] }
  foreach sink $high { set far_high [expr {$far_high + abs([lindex $sink 1] - $dx) + abs([lindex $sink 2] - $dy)}] }
  set moved [expr {$far_low / [llength $low] > $far_high / [llength $high] ? $low : $high}]
  set name "eco_leaf_copy_$index"
  set copy [odb::dbInst_create [block] [$driver getMaster] $name]
  if {$copy eq "NULL"} { error "clock ECO: the name $name is taken" }
  set new_net [odb::dbNet_create [block] ${name}_net]
  $new_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set copy_iterm [$copy findITerm [$mterm getName]]
    if {[$iterm isOutputSignal]} {
      $copy_iterm connect $new_net
    } elseif {[$iterm getNet] ne "NULL"} {
      $copy_iterm connect [$iterm getNet]
    }
  }
  set sx 0
  set sy 0
  foreach sink $moved {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $new_net
    set sx [expr {$sx + [lindex $sink 1]}]
    set sy [expr {$sy + [lindex $sink 2]}]
  }
  $copy setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
  $copy setPlacementStatus PLACED
  return $name
}

# One pass: each leaf over the slew limit is cut, and each late leaf driver is sized up by one
# step. A second step was tried on the routed level of the leaf driver tree and made the latest
# pin later: the larger inputs of every leaf driver on one trunk net load that net, and the
# whole branch arrives later.
proc eco_clock_run {} {
  global eco_leaf_slew_limit eco_latency_limit eco_leaf_upsize
  set lines {}
  set copies 0
  dict for {name entry} [eco_clock_leaves] {
    lassign $entry driver net slew latest
    if {$slew > $eco_leaf_slew_limit} {
      set copy [eco_leaf_split $driver $net [incr copies]]
      if {$copy ne ""} {
        lappend lines [format "%s (%s) %.1f ps slew at SS, %d pins cut in two, copy %s" \
          $name [[$driver getMaster] getName] [expr {$slew * 1e12}] [expr {[$net getITermCount] - 1}] $copy]
        continue
      }
    }
    if {$latest > $eco_latency_limit} {
      set master [[$driver getMaster] getName]
      if {![dict exists $eco_leaf_upsize $master]} {
        lappend lines [format "%s (%s) %.1f ps at SS, no larger size" $name $master $latest]
        continue
      }
      set bigger [dict get $eco_leaf_upsize $master]
      replace_cell [get_cells $name] [lindex [get_lib_cells $bigger] 0]
      lappend lines [format "%s %.1f ps at SS, %s to %s" $name $latest $master $bigger]
    }
  }
  set slew 0.0
  set latest 0.0
  dict for {name entry} [eco_clock_leaves] {
    set slew [expr {max($slew, [lindex $entry 2])}]
    set latest [expr {max($latest, [lindex $entry 3])}]
  }
  lappend lines [format "after: worst clock pin slew %.1f ps at SS, latest clock pin %.1f ps at SS (the cut nets without parasitics)" \
    [expr {$slew * 1e12}] $latest]
  return $lines
}
