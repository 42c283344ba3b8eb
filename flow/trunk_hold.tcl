# CLOCK TRUNKS HELD DURING A DETAILED ROUTE
# Sourced by the stages that route in detail once the trunks hold their wires: the detailed
# route (flow/route_detail.tcl) and the timing ECO's routes (flow/eco.tcl, flow/eco_reroute.tcl).
# Needs clock_network, wire_parts and wire_shapes (scripts/report_common.tcl) and clear_pin_access
# (flow/pin_access.tcl).
#
# The router takes up a net's wire where it meets a violation, even on a net without a guide:
# on the first route around the routed trunks three trunks lost a pin that way (DRT-0206). Held
# as special nets with their wires left as wires, the trunks stayed, but the router neither kept
# its spacing to them (signal wires 10 to 35 nm from trunk wires, 10 shorts at sign-off) nor
# wrote their wires back (runs, Clock trunks routed ahead of the signal nets). The router reads
# the special wires of a special net, as it reads the supply grid, as fixed shapes that it keeps
# its spacing to and never changes. So for each detailed route every trunk becomes a special net
# whose wire is laid again as special wires, box by box and via by via; after the route the
# special wires go, the net is a plain net again and takes its wire back from the database that
# the session read, compared shape by shape.
#
# The router keeps only the layer's minimum spacing to a fixed shape, not the double spacing of
# the trunk's rule. So each trunk shape on M6 and M7 also gets an obstruction for the time of the
# route, grown by the extra spacing on every side: a signal wire at the minimum spacing from the
# obstruction lies at twice it from the trunk.

# The metal boxes of a net's special wires, in the form of wire_shapes.
proc swire_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        lassign [$box getViaXY] x y
        lappend shapes {*}[via_metal $via $x $y]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# hold 1: every trunk becomes a special net with its wire laid as special wires, and loses its
# wire. The special wires must lay the wire's shapes. hold 0: the special wires go, and every
# trunk takes its wire back from the database at source_path. Returns the number of trunks.
proc hold_trunks {hold {source_path ""}} {
  global trunk_layers
  set trunks [lindex [clock_network] 0]
  if {$hold} {
    set boxes 0
    foreach net $trunks {
      set wire [$net getWire]
      if {$wire eq "NULL"} { error "trunk [$net getName] has no wire to hold" }
      if {[llength [$net getSWires]]} { error "trunk [$net getName] already has special wires" }
      set shapes [lsort [wire_shapes $net]]
      set swire [odb::dbSWire_create $net ROUTED]
      foreach part [wire_parts $net] {
        if {[lindex $part 0] eq "rect"} {
          lassign $part kind layer x1 y1 x2 y2
          set box [odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE]
        } else {
          lassign $part kind via x y
          set box [odb::dbSBox_create $swire $via $x $y NONE]
        }
        if {$box eq "NULL"} { error "trunk [$net getName]: special wire box not created for $part" }
        incr boxes
      }
      if {[lsort [swire_shapes $net]] ne $shapes} {
        error "trunk [$net getName]: the special wires lay other shapes than its wire"
      }
      odb::dbWire_destroy $wire
      $net setSpecial
    }
    set fences [trunk_fences 1]
    puts "trunks held as special wires: [llength $trunks] nets, $boxes boxes and vias, $fences obstructions on [join $trunk_layers { and }]"
    return [llength $trunks]
  }
  if {$source_path eq ""} { error "hold_trunks 0: no database to take the trunk wires back from" }
  trunk_fences 0
  foreach net $trunks {
    if {![$net isSpecial]} { error "trunk [$net getName] was not held" }
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { error "trunk [$net getName] holds a wire that the router wrote" }
  }
  return [restore_trunk_wires $source_path]
}

# make 1: an obstruction over each M6 and M7 shape of the held trunks' special wires, grown by
# (trunk_spacing_factor - 1) times the layer's spacing; returns their number. make 0: they go
# again, and the stage stops unless the obstructions are those from before the route.
proc trunk_fences {make} {
  global trunk_layers trunk_spacing_factor trunk_fence_list trunk_fence_base
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  if {!$make} {
    foreach obstruction $trunk_fence_list { odb::dbObstruction_destroy $obstruction }
    set trunk_fence_list {}
    if {[llength [$block getObstructions]] != $trunk_fence_base} {
      error "obstructions after the route: [llength [$block getObstructions]], before it: $trunk_fence_base"
    }
    return 0
  }
  set trunk_fence_base [llength [$block getObstructions]]
  set trunk_fence_list {}
  foreach net [lindex [clock_network] 0] {
    foreach shape [swire_shapes $net] {
      lassign $shape name x1 y1 x2 y2
      if {$name ni $trunk_layers} continue
      set layer [$tech findLayer $name]
      set grow [expr {($trunk_spacing_factor - 1) * [$layer getSpacing]}]
      lappend trunk_fence_list [odb::dbObstruction_create $block $layer \
        [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    }
  }
  return [llength $trunk_fence_list]
}

# A net's wire copied from a net of another database, opcode by opcode: layers, vias, rules and
# pins are found by name, and each junction by the point or via that the copy gave it.
proc wire_copy {source net} {
  set tech [ord::get_db_tech]
  set block [$net getBlock]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  set source_wire [$source getWire]
  $encoder begin [odb::dbWire_create $net]
  set ids [dict create]
  set start {}
  $decoder begin $source_wire
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_RULE} {
      set source_rule [$decoder getRule]
      set ndr [$block findNonDefaultRule [[$source_rule getNonDefaultRule] getName]]
      if {$ndr eq "NULL"} { error "wire copy of [$net getName]: rule not found" }
      set rule [$ndr getLayerRule [$tech findLayer [[$source_rule getLayer] getName]]]
      if {$rule eq "NULL"} { error "wire copy of [$net getName]: layer rule not found" }
      lappend start $rule
      continue
    }
    # A path starts once its rule, if any, has been read.
    if {[llength $start]} {
      $encoder {*}$start
      set start {}
    }
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        set start [list newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_JUNCTION {
        set start [list newPath [dict get $ids [$decoder getJunctionValue]] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_SHORT {
        set start [list newPathShort [dict get $ids [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_VWIRE {
        set start [list newPathVirtualWire [dict get $ids [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_POINT {
        dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_VIA {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} { error "wire copy of [$net getName]: via [[$decoder getVia] getName] not found" }
        dict set ids [$decoder getJunctionId] [$encoder addVia $via]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict set ids [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      } \
      $odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        $encoder addRect {*}[lmap k {0 1 2 3} { $source_wire getData [expr {$index + $k}] }]
      } \
      $odb::dbWireDecoder_ITERM {
        $encoder addITerm [$block findITerm [[$decoder getITerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      } \
      default {
        error "wire copy of [$net getName]: opcode $opcode not handled"
      }
  }
  $encoder end
}

# Every trunk without a wire takes the wire of the same net in the database at source_path,
# which must then lay the same shapes. Returns the number of trunks restored.
proc restore_trunk_wires {source_path} {
  global layer_names
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $source_path
  set source_block [[$source_db getChip] getBlock]
  if {![array exists layer_names]} {
    foreach layer [[ord::get_db_tech] getLayers] { set layer_names($layer) [$layer getName] }
  }
  foreach layer [[$source_db getTech] getLayers] { set layer_names($layer) [$layer getName] }
  set restored 0
  foreach net [lindex [clock_network] 0] {
    if {[$net getWire] ne "NULL"} continue
    set source [$source_block findNet [$net getName]]
    if {$source eq "NULL" || [$source getWire] eq "NULL"} {
      error "trunk [$net getName] has no wire in [file tail $source_path] to take back"
    }
    wire_copy $source $net
    if {[lsort [wire_shapes $net]] ne [lsort [wire_shapes $source]]} {
      error "trunk [$net getName]: the copied wire lays other shapes than the one in [file tail $source_path]"
    }
    incr restored
  }
  odb::dbDatabase_destroy $source_db
  puts "trunk wires taken back from [file tail $source_path]: $restored"
  return $restored
}
