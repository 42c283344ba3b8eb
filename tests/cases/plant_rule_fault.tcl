source flow/common.tcl
set fault $::env(RULE_FAULT)
set database $::env(FAULT_DB)
read_db $database
set tech [ord::get_db_tech]

proc add_wire {net layer x1 y1 x2 y2} {
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
}

switch $fault {
  padding {
    # PADDED CELL WITH ITS NEIGHBOUR ONE SITE AWAY
    # The neighbour is moved against the padded cell, into the filler between them.
    set padding [expr {$padding_sites * [[[lindex [[block] getRows] 0] getSite] getWidth]}]
    set rows {}
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
      }
      set box [$inst getBBox]
      set core [expr {[$master getType] eq "CORE"}]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {$core && $signal_pins >= $padded_pin_count}] $core $inst]
    }
    set moved ""
    dict for {y cells} $rows {
      set cells [lsort -integer -index 0 $cells]
      foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
        lassign $left - left_end left_padded - left_inst
        lassign $right right_start - - right_core right_inst
        if {$left_padded && $right_core && $right_start - $left_end == $padding} {
          lassign [$right_inst getLocation] x y
          $right_inst setLocation [expr {$x - $padding}] $y
          set moved "[$right_inst getName] against [$left_inst getName]"
          break
        }
      }
      if {$moved ne ""} break
    }
    if {$moved eq ""} { error "no padded cell with a neighbour exactly one padding away" }
    puts "planted padding fault: $moved"
  }

  reserved_track {
    # SIGNAL WIRE ON A RESERVED M6 TRACK
    # 10 um on the reserved track nearest the die's middle, added to the net of ingress0_valid.
    set layer [$tech findLayer M6]
    set tracks [[[block] findTrackGrid $layer] getGridY]
    set die [[block] getDieArea]
    set index [expr {$reserved_period * round(([$die yMax] / 2.0 - [lindex $tracks 0]) / ($reserved_period * ([lindex $tracks 1] - [lindex $tracks 0])))}]
    set y [lindex $tracks $index]
    set net [[[block] findBTerm ingress0_valid] getNet]
    add_wire $net $layer [dbu 100.0] $y [dbu 110.0] $y
    puts "planted reserved track fault: [$net getName] M6 y [microns $y] from x 100 to 110"
  }

  trunk_m4 {
    # CLOCK ROOT ON M4
    # 100 um of M4 on the net from the clk port, far from any of its pins, at y = 60 um.
    set net [[[block] findBTerm clk] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        error "the clk port net drives [[$iterm getInst] getName], so it is no trunk"
      }
    }
    add_wire $net [$tech findLayer M4] [dbu 60.0] [dbu 60.0] [dbu 160.0] [dbu 60.0]
    puts "planted trunk fault: [$net getName] M4 y 60 from x 60 to 160"
  }

  default { error "unknown rule fault '$fault'" }
}

write_db $database
