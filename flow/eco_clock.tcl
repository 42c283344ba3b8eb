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
#
# Once the trunks are routed ahead of the signal nets, both change a trunk: a copy adds a pin to
# it, and a larger size can move or reshape its input pin, and no ECO stage can route a trunk
# again on the routed level (its trunk stage's M3 to M5 blockages lie on every routed signal
# wire there: 734,368 markers half-way through its first pass; runs, Clock trunks routed ahead
# of the signal nets). So with held trunks (eco_clock_run 1) the step changes leaf nets only:
# - A leaf over the slew limit hands its farthest clock pins to the nearest other leaf drivers of
#   the same kind (for a clock gate, gates whose enable and test enable come from the same nets
#   through buffers: the copies of the same gate; for a leaf buffer, any leaf buffer), each of
#   which takes at most eco_share_limit pins, only while it drives fewer than the leaf does, and
#   only if its own pins are under four fifths of the limit; the registers keep their stage
#   count.
# - A late leaf driver is sized up only where the larger master's clock input has the very same
#   pin shapes, the instance is not mirrored left to right, and the larger cell overlaps no other
#   cell where it stands; it then keeps its place (eco_clock_pinned), so the trunk's wire still
#   lands on its pin. Any other late leaf is listed and left as it is.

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

# HELD TRUNKS
# The clock input of a leaf driver: CLK of a clock gate, A of a buffer.
proc eco_clock_input {master} {
  return [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
}

proc eco_pin_rects {master pin} {
  set rects {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $rects]
}

# A net traced back through buffers to the net that feeds them: the flow buffers a clock gate's
# enable and test enable nets, so copies of one gate reach them through other buffers.
proc eco_root_net {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return $net }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} { return $net }
    set net $input
  }
  error "clock ECO: buffer chain from [$net getName] longer than 16"
}

# The far pins of an over-slew leaf go to the nearest sibling leaf drivers (see above), until
# the leaf drives two thirds of its pins. A sibling takes at most eco_share_limit pins, and only
# if its own pins see less than four fifths of the slew limit.
set eco_share_limit 4
proc eco_leaf_share {driver net leaves slew} {
  global eco_clock_nets eco_share_limit eco_leaf_slew_limit eco_moved_pins
  set master [$driver getMaster]
  set input [eco_clock_input $master]
  set family [expr {[string match ICG* [$master getName]] ? "ICG" : "BUF"}]
  # The driver's other inputs (enable, test enable), by net.
  set others {}
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $input} continue
    lappend others [[$iterm getMTerm] getName] [eco_root_net [$iterm getNet]]
  }
  set siblings {}
  dict for {key entry} $leaves {
    lassign $entry other other_net other_slew
    if {$other eq $driver || ![string match $family* [[$other getMaster] getName]]} continue
    if {$other_slew >= 0.8 * $eco_leaf_slew_limit} continue
    set same 1
    foreach {pin pin_net} $others {
      set iterm [$other findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [eco_root_net [$iterm getNet]] ne $pin_net} { set same 0; break }
    }
    if {$same} { lappend siblings [list $other $other_net] }
  }
  lassign [$driver getLocation] dx dy
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [eco_iterm_center $iterm] x y
    lappend sinks [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
  }
  set count [llength $sinks]
  set keep [expr {($count * 2 + 2) / 3}]
  set moved 0
  set takers {}
  foreach sink [lsort -integer -decreasing -index 3 $sinks] {
    if {$count - $moved <= $keep} break
    lassign $sink iterm x y
    set best ""
    foreach sibling $siblings {
      lassign $sibling other other_net
      set load [expr {[$other_net getITermCount] - 1}]
      if {$load + 1 >= $count - $moved} continue
      if {[dict exists $takers [$other getName]] && [dict get $takers [$other getName]] >= $eco_share_limit} continue
      lassign [$other getLocation] ox oy
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other $other_net] }
    }
    if {$best eq ""} break
    if {$net ni $eco_clock_nets} { lappend eco_clock_nets $net }
    lassign $best distance other other_net
    $iterm disconnect
    $iterm connect $other_net
    lappend eco_moved_pins $iterm
    dict incr takers [$other getName]
    if {$other_net ni $eco_clock_nets} { lappend eco_clock_nets $other_net }
    incr moved
  }
  return [format "%s (%s) %.1f ps slew at SS, %d pins: %d moved to %s" [$driver getName] [$master getName] \
    [expr {$slew * 1e12}] $count $moved [expr {$moved ? [join [lmap {k v} $takers { list $k $v }] {, }] : "no sibling (none with fewer pins)"}]]
}

# A late leaf driver sized up where it stands, when the larger master's clock input has the same
# pin shapes and the larger cell overlaps no other cell; the instance is then pinned.
proc eco_upsize_in_place {driver latest} {
  global eco_leaf_upsize eco_clock_pinned
  set master [$driver getMaster]
  set name [$driver getName]
  if {![dict exists $eco_leaf_upsize [$master getName]]} {
    return [format "%s (%s) %.1f ps at SS, no larger size" $name [$master getName] $latest]
  }
  set bigger_name [dict get $eco_leaf_upsize [$master getName]]
  set bigger [[ord::get_db] findMaster $bigger_name]
  set input [eco_clock_input $master]
  if {[eco_pin_rects $master $input] ne [eco_pin_rects $bigger $input]} {
    return [format "%s (%s) %.1f ps at SS, not sized: %s has other %s pin shapes" $name [$master getName] $latest $bigger_name $input]
  }
  if {[$driver getOrient] ni {R0 MX}} {
    return [format "%s (%s) %.1f ps at SS, not sized: mirrored left to right (%s)" $name [$master getName] $latest [$driver getOrient]]
  }
  set box [$driver getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [expr {$x1 + [$bigger getWidth]}]
  set y2 [$box yMax]
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $driver} continue
    set other [$inst getBBox]
    if {[$other xMin] < $x2 && [$other xMax] > $x1 && [$other yMin] < $y2 && [$other yMax] > $y1} {
      return [format "%s (%s) %.1f ps at SS, not sized: %s would overlap %s" $name [$master getName] $latest $bigger_name [$inst getName]]
    }
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells $bigger_name] 0]
  if {[lindex [$driver getLocation] 0] != $x1 || [[$driver getMaster] getName] ne $bigger_name} {
    error "clock ECO: $name did not keep its place when sized up"
  }
  lappend eco_clock_pinned $driver
  return [format "%s %.1f ps at SS, %s to %s in place" $name $latest [$master getName] $bigger_name]
}

# One pass: each leaf over the slew limit is cut, and each late leaf driver is sized up by one
# step. A second step was tried on the routed level of the leaf driver tree and made the latest
# pin later: the larger inputs of every leaf driver on one trunk net load that net, and the
# whole branch arrives later.
proc eco_clock_run {{held 0}} {
  global eco_leaf_slew_limit eco_latency_limit eco_leaf_upsize eco_clock_pinned eco_clock_nets eco_moved_pins
  set lines {}
  set copies 0
  set eco_clock_pinned {}
  set eco_clock_nets {}
  set eco_moved_pins {}
  set leaves [eco_clock_leaves]
  dict for {name entry} $leaves {
    lassign $entry driver net slew latest
    if {$held} {
      if {$slew > $eco_leaf_slew_limit} {
        lappend lines [eco_leaf_share $driver $net $leaves $slew]
        continue
      }
      if {$latest > $eco_latency_limit} { lappend lines [eco_upsize_in_place $driver $latest] }
      continue
    }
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
