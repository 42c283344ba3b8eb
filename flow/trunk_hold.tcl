# CLOCK TRUNKS HELD DURING A DETAILED ROUTE
# Sourced by every stage that routes in detail once the trunks hold their wires: the trunk route
# stage (flow/trunk_routing.tcl), the detailed route (flow/route_detail.tcl) and the ECO's
# routes (flow/eco_route.tcl, flow/eco_reroute.tcl). Needs clock_network and wire_shapes
# (scripts/report_common.tcl).

# PIN ACCESS CATALOG
# The global route already stores a pin access catalog in the database, and each detailed route
# writes its own back. With the trunks held as special nets, the detailed route on the trunk
# stage's database reached 0 markers and then crashed while writing its access points back
# (signal 11 in dbITerm::setAccessPoint, from the router's write-back of access points); why was
# not traced. Each stage that routes in detail therefore clears the stored catalog right after
# reading its database, before its first detailed route, so that the router computes the access
# of every instance again, as on a freshly placed database. No shape changes. With the clear,
# the next route around the held trunks wrote its database. A catalog left after the clear
# stops the stage.
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set masters [dict create]
  set slots 0
  set stored 0
  foreach inst [$block getInsts] {
    set index [$inst getPinAccessIdx]
    if {$index >= 0} {
      incr stored
      if {$index + 1 > $slots} { set slots [expr {$index + 1}] }
    }
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  set pins 0
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < $slots} {incr slot} { $mpin clearPinAccess $slot }
        incr pins
      }
    }
  }
  # What is left (the ports' access points) goes one by one, read again after the clear.
  set ports 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr ports
  }
  if {[llength [$block getAccessPoints]]} {
    error "pin access catalog: [llength [$block getAccessPoints]] access points left after the clear"
  }
  puts "pin access catalog cleared: $stored instances with stored access ($slots slots),\
    $pins master pins, $ports further access points"
}

# HOLD
# The router keeps the wire of a net without a guide, but still takes it up where it meets a
# violation: on the first route around the held trunks three trunks lost a pin that way and the
# route stopped on its connectivity check (DRT-0206). The trunks are therefore made special nets
# for each detailed route, whose wires the router reads as fixed shapes and never changes, and
# plain nets again after it. The router's write-back then leaves the special nets without
# their wires (all 280 trunks on the first main route that wrote its database), so on release
# every trunk without a wire takes it back from the database that the session read
# (restore_trunk_wires). Needs clock_network (scripts/report_common.tcl).
proc hold_trunks {hold {source_path ""}} {
  foreach net [lindex [clock_network] 0] {
    if {$hold} {
      if {[$net getWire] eq "NULL"} { error "trunk [$net getName] has no wire to hold" }
      $net setSpecial
    } else {
      $net clearSpecial
    }
  }
  if {!$hold} {
    if {$source_path eq ""} { error "hold_trunks 0: no database to take the trunk wires back from" }
    return [restore_trunk_wires $source_path]
  }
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
