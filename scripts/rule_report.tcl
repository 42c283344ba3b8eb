source scripts/report_common.tcl
set database $::env(REPORT_DB)
report_open $::env(REPORT_FILE) "Product rule report of $database"
require_db $database
read_db $database
set tech [ord::get_db_tech]

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { set level([$layer getName]) [$layer getRoutingLevel] }
}
set signal_top $level(M7)
set trunk_levels [lmap name $trunk_layers { set level($name) }]

# RESERVED LATTICE
# A reserved track is first + k * period * pitch on the layer's preferred-direction grid, and a
# shape is on it when it overlaps the track's wire, of the layer's own width.
set lattice {}
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set step [expr {$reserved_period * ([lindex $tracks 1] - [lindex $tracks 0])}]
  set reserved_count [expr {([llength $tracks] + $reserved_period - 1) / $reserved_period}]
  dict set lattice $layer_name [list $horizontal [lindex $tracks 0] $step [expr {[$layer getWidth] / 2}] $reserved_count]
}

proc on_reserved_track {layer_name x1 y1 x2 y2} {
  global lattice
  if {![dict exists $lattice $layer_name]} { return 0 }
  lassign [dict get $lattice $layer_name] horizontal first step half
  lassign [expr {$horizontal ? [list $y1 $y2] : [list $x1 $x2]}] low high
  set index [expr {int(floor(double($low - $half - $first) / $step)) + 1}]
  set track [expr {$first + $index * $step}]
  return [expr {$track - $half < $high && $track + $half > $low}]
}

proc shape_text {shape} {
  lassign $shape layer x1 y1 x2 y2
  return "$layer ([um $x1] [um $y1]) ([um $x2] [um $y2])"
}

# Special wires of a net: {layer x1 y1 x2 y2 kind}, kind being the box's shape type or "via".
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        foreach metal [via_metal $via $x $y] { lappend shapes [list {*}$metal via] }
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $shapes
}

# CLOCK NETWORK
lassign [clock_network] trunks leaves
set trunk_ids {}
foreach net $trunks { dict set trunk_ids [$net getId] 1 }

# ROUTING STATE
set wired 0
set unrouted {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    incr wired
  } elseif {[$net getITermCount] + [$net getBTermCount] > 1 && ![llength [$net getSWires]]} {
    lappend unrouted [plain [$net getName]]
  }
}
set routed [expr {$wired > 0}]

# PADDING
section padding
set site [[[lindex [[block] getRows] 0] getSite] getWidth]
set padding [expr {$padding_sites * $site}]
rule "every cell with $padded_pin_count or more signal pins keeps [um $padding] um ($padding_sites site) free of other cells on each side in its row"
guarded padding {
  set padded_masters {}
  set rows {}
  foreach row [[block] getRows] { dict set rows [[$row getBBox] yMin] {} }
  set off_row {}
  set padded_count 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    if {![dict exists $padded_masters [$master getName]]} {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
      }
      dict set padded_masters [$master getName] [expr {[$master getType] eq "CORE" && $signal_pins >= $padded_pin_count}]
    }
    set padded [dict get $padded_masters [$master getName]]
    incr padded_count $padded
    set box [$inst getBBox]
    if {![$inst isPlaced] || ![dict exists $rows [$box yMin]]} {
      lappend off_row [plain [$inst getName]]
      continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $padded [$inst getName]]
  }
  set violations {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
      lassign $left - left_end left_padded left_name
      lassign $right right_start - right_padded right_name
      set gap [expr {$right_start - $left_end}]
      if {($left_padded || $right_padded) && $gap < $padding} {
        lappend violations "[plain $left_name] and [plain $right_name] [um $gap] um apart at y [um $y]"
      }
    }
  }
  if {[llength $off_row]} {
    verdict "padding placement" 0 "cells outside the rows, whose padding cannot be judged: [llength $off_row]"
    examples $off_row 5
  }
  verdict padding [expr {![llength $violations]}] "padding violations: [llength $violations] ($padded_count padded cells)"
  examples $violations
}

# SHAPES OF EVERY NET
# One pass over the database feeds the reserved-track, layer and trunk checks below.
set reserved_hits {}
set signal_layer_misses {}
set supply_misses {}
set trunk_misses {}
set supply_counts {rail 0 strap 0 jog 0 via 0}
set jog_limit [dbu $supply_jog_limit]
set reach [dbu $trunk_stub_reach]
set shape_count 0

proc pin_boxes {net} {
  global reach
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}

proc inside_any {shape boxes} {
  lassign $shape - x1 y1 x2 y2
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x1 >= $left && $y1 >= $bottom && $x2 <= $right && $y2 <= $top} { return 1 }
  }
  return 0
}

guarded "shape pass" {
  foreach net [[block] getNets] {
    set name [plain [$net getName]]
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set shapes [special_shapes $net]
    if {[$net getWire] ne "NULL"} {
      if {$supply} { lappend supply_misses "$name is routed as a signal net" }
      foreach shape [wire_shapes $net] { lappend shapes [list {*}$shape wire] }
    }
    set trunk [dict exists $trunk_ids [$net getId]]
    if {$trunk} { set landings [pin_boxes $net] }
    foreach shape $shapes {
      incr shape_count
      lassign $shape layer x1 y1 x2 y2 kind
      if {$layer in $reserved_layers && [on_reserved_track $layer $x1 $y1 $x2 $y2]} {
        lappend reserved_hits "$name [shape_text $shape]"
      }
      if {$supply} {
        if {$kind eq "via"} {
          dict incr supply_counts via
        } elseif {$layer in $rail_layers && $kind eq "FOLLOWPIN"} {
          dict incr supply_counts rail
        } elseif {$layer in $strap_layers} {
          dict incr supply_counts strap
        } elseif {$layer in {M3 M5} && $kind eq "STRIPE" && $y2 - $y1 <= $jog_limit && $x2 - $x1 < $y2 - $y1} {
          dict incr supply_counts jog
        } else {
          lappend supply_misses "$name $kind [shape_text $shape]"
        }
        continue
      }
      if {$level($layer) > $signal_top} { lappend signal_layer_misses "$name [shape_text $shape]" }
      if {$trunk && $level($layer) ni $trunk_levels} {
        if {$level($layer) > [lindex $trunk_levels end] || ![inside_any $shape $landings]} {
          lappend trunk_misses [list [expr {max($x2 - $x1, $y2 - $y1)}] $layer "$name [shape_text $shape]"]
        }
      }
    }
  }

  # Pins of the block, and pin metal of masters on the reserved layers.
  foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[on_reserved_track {*}$shape]} { lappend reserved_hits "pin [$bterm getName] [shape_text $shape]" }
      }
    }
  }
  set upper_pin_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $reserved_layers} { dict set upper_pin_masters [$master getName] 1 }
          }
        }
      }
    }
  }
}

# RESERVED TRACKS
section "reserved tracks"
rule "no wire, via metal, special wire or block pin overlaps the wire of an M6 or M7 track of index 0 mod $reserved_period"
detail "on the layer's preferred-direction grid, counted from the die origin"
foreach layer_name $reserved_layers {
  lassign [dict get $lattice $layer_name] horizontal first step
  detail "$layer_name [expr {$horizontal ? "y" : "x"}] = [um $first] + k * [um $step] um"
}
set blocked {}
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  set layer_name [[$box getTechLayer] getName]
  if {$layer_name ni $reserved_layers} continue
  lassign [dict get $lattice $layer_name] horizontal first step
  set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  if {($centre - $first) % $step == 0} { dict incr blocked $layer_name }
}
foreach layer_name $reserved_layers {
  set count [expr {[dict exists $blocked $layer_name] ? [dict get $blocked $layer_name] : 0}]
  figure "$layer_name blockages on reserved tracks: $count of [lindex [dict get $lattice $layer_name] 4]"
}
if {[dict size $upper_pin_masters]} {
  verdict "master pins" 0 "masters with pin metal on M6 or M7 are not checked: [dict keys $upper_pin_masters]"
}
if {!$routed} {
  verdict "reserved tracks" 0 "not routed: no signal net carries a wire ([llength $reserved_hits] supply and pin shapes on a reserved track)"
} elseif {[llength $unrouted]} {
  verdict "reserved tracks" 0 "nets without a wire, which cannot be checked: [llength $unrouted] ([llength $reserved_hits] shapes on a reserved track)"
  examples $unrouted 5
} else {
  verdict "reserved tracks" [expr {![llength $reserved_hits]}] "shapes on a reserved track: [llength $reserved_hits] of $shape_count"
}
examples $reserved_hits

# CLOCK TRUNKS
section "clock trunks"
rule "a trunk (a clock net that drives only buffers, inverters and clock gates) is routed on [join $trunk_layers { and }]."
detail "Its M1 to M5 wires and via metal lie within $trunk_stub_reach um of one of its own pins, and nothing of it lies above M7."
detail "Its non-default rule has ${trunk_spacing_factor}x the layer's minimum spacing on [join $trunk_layers { and }]."
figure "[llength $trunks] trunks and $leaves leaf nets traced from [join $clock_ports {, }]"
if {![llength $trunks]} {
  verdict "trunk layers" 0 "no clock tree: no trunk net found"
  verdict "trunk spacing" 0 "no clock tree: no trunk net found"
} else {
  set unrouted_trunks [lmap net $trunks { if {[$net getWire] ne "NULL"} continue; plain [$net getName] }]
  if {[llength $unrouted_trunks]} {
    verdict "trunk layers" 0 "not routed: trunks without a wire: [llength $unrouted_trunks] of [llength $trunks]"
    examples $unrouted_trunks 5
  } else {
    # Longest first, so that a long run on a wrong layer leads the list.
    set by_layer {}
    foreach miss $trunk_misses { dict incr by_layer [lindex $miss 1] }
    set by_layer [lsort -stride 2 -index 0 $by_layer]
    figure "trunk shapes off [join $trunk_layers { and }] by layer: [expr {[dict size $by_layer] ? [join [lmap {name count} $by_layer { list $name $count }] {, }] : "none"}]"
    verdict "trunk layers" [expr {![llength $trunk_misses]}] "trunk shapes off [join $trunk_layers { and }] away from a pin: [llength $trunk_misses]"
    examples [lmap miss [lsort -integer -decreasing -index 0 $trunk_misses] { lindex $miss 2 }]
  }
  set wrong_rule {}
  set short_nets {}
  foreach net $trunks {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      lappend wrong_rule "[plain [$net getName]] has no non-default rule"
      dict set short_nets [$net getId] 1
      continue
    }
    foreach layer_name $trunk_layers {
      set layer [$tech findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      set needed [expr {$trunk_spacing_factor * [$layer getSpacing]}]
      if {$layer_rule eq "NULL" || [$layer_rule getSpacing] < $needed} {
        set spacing [expr {$layer_rule eq "NULL" ? "none" : [um [$layer_rule getSpacing]]}]
        lappend wrong_rule "[plain [$net getName]] rule [$rule getName] $layer_name spacing $spacing um, needs [um $needed]"
        dict set short_nets [$net getId] 1
      }
    }
  }
  verdict "trunk spacing" [expr {![dict size $short_nets]}] \
    "trunks without ${trunk_spacing_factor}x spacing on [join $trunk_layers { and }]: [dict size $short_nets] of [llength $trunks]"
  examples $wrong_rule
}

# SIGNAL LAYERS
section "signal layers"
rule "every wire and via metal of a signal or clock net lies on M1 to M7"
if {!$routed} {
  verdict "signal layers" 0 "not routed: no signal net carries a wire"
} else {
  verdict "signal layers" [expr {![llength $signal_layer_misses]}] "signal shapes above M7: [llength $signal_layer_misses]"
  examples $signal_layer_misses
}

# SUPPLY LAYERS
section "supply layers"
rule "[join $rail_layers { and }] carry followpin rails only, [join $strap_layers { and }] straps, and M3 and M5 vertical via stack jogs"
detail "of at most $supply_jog_limit um. M4, M6 and M7 carry via metal only. Vias may stand anywhere off the reserved tracks."
detail "A supply net has no routed (non-special) wire."
verdict "supply layers" [expr {![llength $supply_misses]}] [format "supply shapes out of place: %d (%d rails, %d straps, %d jogs, %d via metal boxes in place)" \
  [llength $supply_misses] [dict get $supply_counts rail] [dict get $supply_counts strap] [dict get $supply_counts jog] [dict get $supply_counts via]]
examples $supply_misses

report_close
