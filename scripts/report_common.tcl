source flow/common.tcl

# LIMITS
# The specification's limits that flow/settings.tcl does not carry.
set insertion_limit 350                 ;# ps, clk to every register and SRAM clock pin at SS
set slvt_limit 28.0                     ;# percent of standard-cell instances
set aspect_tolerance 0.02

# RULE DETAILS
# A trunk may leave M6 and M7 only to land on a pin of its own. Every M1 to M5 wire and via of
# a trunk must lie within this reach of one of the net's pin shapes.
set trunk_stub_reach 1.0                ;# um
# A supply via stack jogs on M3 or M5 to a landing at most two M6 tracks off the rail or pin.
set supply_jog_limit 0.25               ;# um

# CLOCKS
set clock_ports {clk ring_clk}
set core_clock clk
set sram_clock_pin clk                  ;# on every SRAM master

# REPORT FILE
# Every line goes to the screen and to the report file, and a check that cannot finish counts
# as failed, so a report is never left looking clean.
set report_channel ""
set report_checks {}
set report_failed {}

proc report_open {path title} {
  global report_channel
  file mkdir [file dirname $path]
  set report_channel [open $path w]
  say $title
}

proc say {text} {
  global report_channel
  puts $text
  if {$report_channel ne ""} {
    puts $report_channel $text
    flush $report_channel
  }
}

proc section {name} {
  say ""
  say [string toupper $name]
}

proc verdict {name pass text} {
  global report_checks report_failed
  lappend report_checks $name
  if {$pass} {
    say "  PASS  $text"
  } else {
    say "  FAIL  $text"
    lappend report_failed $name
  }
}

proc rule {text} {
  say "  rule  $text"
}

proc figure {text} {
  say "  info  $text"
}

proc detail {text} {
  say "        $text"
}

# At most count examples of a list, then the number left out.
proc examples {items {count 10}} {
  foreach item [lrange $items 0 [expr {$count - 1}]] { detail $item }
  if {[llength $items] > $count} { detail "... and [expr {[llength $items] - $count}] more" }
}

proc guarded {name script} {
  if {[catch {uplevel 1 $script} message]} {
    verdict $name 0 "$name could not be checked: $message"
  }
}

proc report_close {} {
  global report_channel report_checks report_failed
  say ""
  if {![llength $report_checks]} {
    say "RESULT FAIL: no check ran"
    set status 1
  } elseif {[llength $report_failed]} {
    say "RESULT FAIL: [llength $report_failed] of [llength $report_checks] checks failed ([join $report_failed {, }])"
    set status 1
  } else {
    say "RESULT PASS: [llength $report_checks] checks"
    set status 0
  }
  close $report_channel
  exit $status
}

proc require_db {path} {
  if {$path eq "" || ![file exists $path]} {
    verdict database 0 "database '$path' does not exist"
    report_close
  }
}

proc um {dbu} {
  return [format %.3f [microns $dbu]]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Via metal on each layer, in die coordinates: {layer x1 y1 x2 y2} per box. Each via's own
# boxes are read once, since the database holds hundreds of thousands of copies.
proc via_metal {via x y} {
  global via_boxes
  if {![info exists via_boxes($via)]} {
    set via_boxes($via) {}
    foreach shape [$via getBoxes] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lappend via_boxes($via) [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  set boxes {}
  foreach box $via_boxes($via) {
    lassign $box layer x1 y1 x2 y2
    lappend boxes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $boxes
}

# WIRE DECODING
# Every metal box of a routed net: {layer x1 y1 x2 y2}, via metal included. Segments take the
# width of the net's non-default rule where it has one. The decoder gives no patch rectangle
# to Tcl, so a RECT is read from the wire's own stream: the opcode's data and the three operands
# after it are offsets from the current point.
set decoder [odb::dbWireDecoder]
set rect_opcode 14
set operand_opcode 11

proc segment_box {layer width x1 y1 ext1 x2 y2 ext2} {
  set half [expr {$width / 2}]
  if {$x1 > $x2 || $y1 > $y2} {
    lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
  }
  if {$y1 == $y2} {
    return [list $layer [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y2 + $half}]]
  }
  return [list $layer [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x2 + $half}] [expr {$y2 + $ext2}]]
}

proc wire_width {rule layer} {
  global widths
  if {![info exists widths($rule,$layer)]} {
    set widths($rule,$layer) [$layer getWidth]
    if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
      set widths($rule,$layer) [[$rule getLayerRule $layer] getWidth]
    }
  }
  return $widths($rule,$layer)
}

# Each box and via of a net's wire: {rect layer x1 y1 x2 y2} or {via via x y tech}, with layer
# and via as database objects. Segments take the width of the net's non-default rule where it
# has one.
proc wire_parts {net} {
  global decoder rect_opcode operand_opcode
  set wire [$net getWire]
  set rule [$net getNonDefaultRule]
  set parts {}
  set points {}
  set layer ""
  set point ""
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set point ""
      } \
      $odb::dbWireDecoder_JUNCTION {
        set layer [$decoder getLayer]
        set point [dict get $points [$decoder getJunctionValue]]
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set width [wire_width $rule $layer]
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set ext [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {$point ne ""} {
          lassign $point px py pext
          lappend parts [list rect $layer {*}[lrange [segment_box $layer $width $px $py $pext $x $y $ext] 1 end]]
        }
        set point [list $x $y $ext]
        dict set points [$decoder getJunctionId] $point
      } \
      $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        set tech [expr {$opcode == $odb::dbWireDecoder_TECH_VIA}]
        set via [expr {$tech ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign $point x y
        lappend parts [list via $via $x $y $tech]
        set bottom [$via getBottomLayer]
        set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
        set point [list $x $y [expr {[wire_width $rule $layer] / 2}]]
        dict set points [$decoder getJunctionId] $point
      } \
      $odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        if {[$wire getOpcode $index] % 32 != $rect_opcode} { error "[$net getName]: RECT opcode not found at $index" }
        set offsets [list [$wire getData $index]]
        for {set k 1} {$k <= 3} {incr k} {
          if {$index + $k >= [$wire length] || [$wire getOpcode [expr {$index + $k}]] % 32 != $operand_opcode} {
            error "[$net getName]: RECT operand missing at $index"
          }
          lappend offsets [$wire getData [expr {$index + $k}]]
        }
        lassign $point x y
        lassign $offsets dx1 dy1 dx2 dy2
        lappend parts [list rect $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      } \
      $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM - $odb::dbWireDecoder_RULE {
      } \
      default {
        error "[$net getName]: wire opcode $opcode not handled"
      }
  }
  return $parts
}

proc wire_shapes {net} {
  global layer_names
  if {![array exists layer_names]} {
    foreach layer [[ord::get_db_tech] getLayers] { set layer_names($layer) [$layer getName] }
  }
  set shapes {}
  foreach part [wire_parts $net] {
    if {[lindex $part 0] eq "rect"} {
      lassign $part kind layer x1 y1 x2 y2
      lappend shapes [list $layer_names($layer) $x1 $y1 $x2 $y2]
    } else {
      lassign $part kind via x y
      lappend shapes {*}[via_metal $via $x $y]
    }
  }
  return $shapes
}


# CLOCK NETWORK
# Traced from the clock ports through buffers, inverters and clock gates. A net of the network
# whose loads are all such cells is a trunk, and any other is a leaf. Returns the trunk nets and
# the number of leaf nets.
proc tree_output {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && $pin eq "A"} { set output Y
  } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} { set output GCLK
  } else { return "" }
  return [[$iterm getInst] findITerm $output]
}

proc clock_network {} {
  global clock_ports
  set trunks {}
  set leaves 0
  set pending {}
  foreach port $clock_ports {
    set bterm [[block] findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
  }
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set loads 0
    set tree_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set output [tree_output $iterm]
      if {$output eq ""} continue
      incr tree_loads
      if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
    if {$loads && $loads == $tree_loads} {
      lappend trunks $net
    } elseif {$loads} {
      incr leaves
    }
  }
  return [list $trunks $leaves]
}
