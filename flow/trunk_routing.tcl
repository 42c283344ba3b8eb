# CLOCK TRUNKS, ROUTED AHEAD OF THE SIGNAL NETS
# Sourced by flow/trunk_route.tcl, on the globally routed database, run twice (TRUNK_PART
# stubs, then tops), with:
#   trunk_input   database read
#   trunk_output  database written
#   trunk_name    name of the stage's reports
#   guide_input   database whose guides a signal net takes when its wire is taken up, or ""
# The trunks routed here are the clock trunks without a wire: all of them on the globally
# routed database. On a routed database (a timing ECO's, whose changed leaf drivers lose their
# trunks' wires) a guide database would give the taken-up signal nets their guides; no stage
# runs it that way yet.
#
# The product's rule keeps every clock trunk on M6 and M7, except within the stub reach (1 um)
# of one of its own pins. Given the trunks alone, the detailed router still laid trunk runs on
# M4 and M5 between pins, and with blockages that left M2 to M5 open only around the pins it
# either ran trunks through the windows of other trunks' pins or did not converge (runs, Clock
# trunks routed ahead of the signal nets). This stage therefore cuts each trunk into parts that
# the router can only route one way:
#   1. Pads. Each trunk pin gets a landing pad on M6 inside its own window, at a point of the
#      trunk lattice: an M6 track midway between two reserved M6 tracks, under an M7 track
#      midway between two reserved M7 tracks. No two pads share a point, and no pad touches a
#      supply shape, an SRAM or a wire that stays.
#   2. Stubs (flow/trunk_stubs.tcl). Each pin is moved to a net of its own, whose other pin
#      is its pad, made a port for the time of the route. The stubs are routed together, with
#      M3 to M5 blocked outside the windows and the windows fenced on M2, so each stub stays in
#      its own window.
#   3. Tops (flow/trunk_tops.tcl). The pads of each trunk are joined by a net of its own, with
#      the trunk's non-default rule, whose pins are ports on M7 over the pads, routed with M3
#      to M5 blocked over the whole die. The router reads ports and blockages only in the first
#      route of a session, so the tops are routed in a session of their own.
#   4. Merge. The pins go back to the trunk, whose wire becomes its stubs, its pads, a via up
#      to each M7 port and its top. The stub nets, the top nets and the ports are removed.
# The trunks then hold wires and no guides. Every later detailed route holds them as special
# wires, fenced on M6 and M7 (flow/trunk_hold.tcl).
source scripts/report_common.tcl
source flow/eco_routing.tcl
source flow/pin_access.tcl
read_db $build_dir/[expr {$::env(TRUNK_PART) eq "stubs" ? $trunk_input : "${trunk_name}_stubs.odb"}]
clear_pin_access
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set tech [ord::get_db_tech]
foreach name {M1 M2 M3 M4 M5 M6 M7} { set layer($name) [$tech findLayer $name] }
set die [[block] getDieArea]
set report [open $build_dir/reports/$trunk_name.rpt [expr {$::env(TRUNK_PART) eq "stubs" ? "w" : "a"}]]
proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}


# TRUNK LATTICE
# Reserved tracks are index 0 mod reserved_period of the M6 and M7 grids; a lane is the track
# midway between two of them, where a wire keeps twice the layer's spacing to both.
proc lane_grid {name} {
  global layer reserved_period
  set grid [[block] findTrackGrid $layer($name)]
  set tracks [expr {[$layer($name) getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  return [list [expr {[lindex $tracks 0] + $pitch * $reserved_period / 2}] [expr {$pitch * $reserved_period}]]
}
lassign [lane_grid M6] lane_y0 lane_dy
lassign [lane_grid M7] lane_x0 lane_dx
set pad_half_length 72                          ;# dbu; pads are 0.144 um by the M6 width
set pad_half_width [expr {[$layer(M6) getWidth] / 2}]
set pad_margin [dbu 0.15]                       ;# um a pad keeps inside its window
set supply_clearance [dbu 0.15]                 ;# um a pad keeps from supply shapes on M5 to M7
set macro_clearance [dbu 1.0]                   ;# um a pad keeps from an SRAM
proc pad_box {ix iy} {
  global lane_x0 lane_dx lane_y0 lane_dy pad_half_length pad_half_width
  set x [expr {$lane_x0 + $ix * $lane_dx}]
  set y [expr {$lane_y0 + $iy * $lane_dy}]
  return [list [expr {$x - $pad_half_length}] [expr {$y - $pad_half_width}] [expr {$x + $pad_half_length}] [expr {$y + $pad_half_width}]]
}
# Lattice points whose pad would touch a box grown by a clearance.
proc lattice_points {x1 y1 x2 y2 clearance} {
  global lane_x0 lane_dx lane_y0 lane_dy pad_half_length pad_half_width
  set points {}
  set ix1 [expr {int(ceil(double($x1 - $clearance - $pad_half_length - $lane_x0) / $lane_dx))}]
  set ix2 [expr {int(floor(double($x2 + $clearance + $pad_half_length - $lane_x0) / $lane_dx))}]
  set iy1 [expr {int(ceil(double($y1 - $clearance - $pad_half_width - $lane_y0) / $lane_dy))}]
  set iy2 [expr {int(floor(double($y2 + $clearance + $pad_half_width - $lane_y0) / $lane_dy))}]
  for {set ix $ix1} {$ix <= $ix2} {incr ix} {
    for {set iy $iy1} {$iy <= $iy2} {incr iy} { lappend points $ix,$iy }
  }
  return $points
}
set reach [dbu $trunk_stub_reach]
proc pin_window {box} {
  global reach die
  return [list [expr {max([$box xMin] - $reach, [$die xMin])}] [expr {max([$box yMin] - $reach, [$die yMin])}] \
    [expr {min([$box xMax] + $reach, [$die xMax])}] [expr {min([$box yMax] + $reach, [$die yMax])}]]
}
# The die less a list of boxes, as rectangles: bands between box edges, each band's gaps merged
# with the same gaps of the band below.
proc die_less {windows} {
  global die
  set edges [lsort -integer -unique [concat [$die yMin] [$die yMax] {*}[lmap window $windows { lrange $window 1 1 }] \
    {*}[lmap window $windows { lindex $window 3 }]]]
  set by_bottom [lsort -integer -index 1 $windows]
  set next 0
  set active {}
  set open [dict create]
  set outside {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    while {$next < [llength $by_bottom] && [lindex $by_bottom $next 1] <= $bottom} {
      lappend active [lindex $by_bottom $next]
      incr next
    }
    set active [lmap window $active { expr {[lindex $window 3] > $bottom ? $window : [continue]} }]
    set gaps {}
    set x [$die xMin]
    foreach window [lsort -integer -index 0 $active] {
      lassign $window x1 - x2
      if {$x1 > $x} { lappend gaps [list $x $x1] }
      set x [expr {max($x, $x2)}]
    }
    if {$x < [$die xMax]} { lappend gaps [list $x [$die xMax]] }
    set still [dict create]
    foreach gap $gaps {
      if {[dict exists $open $gap]} {
        dict set still $gap [dict get $open $gap]
      } else {
        dict set still $gap $bottom
      }
    }
    dict for {gap start} $open {
      if {![dict exists $still $gap]} { lappend outside [list [lindex $gap 0] $start [lindex $gap 1] $bottom] }
    }
    set open $still
  }
  dict for {gap start} $open { lappend outside [list [lindex $gap 0] $start [lindex $gap 1] [$die yMax]] }
  return $outside
}

source flow/trunk_$::env(TRUNK_PART).tcl
