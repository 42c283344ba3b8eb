# CORNER SPACING TO THE HELD TRUNKS
# Sourced by the ECO's reroute stage (flow/eco_reroute.tcl). Needs clock_network and
# wire_shapes (scripts/report_common.tcl).
#
# The router keeps its spacing to the trunks held as special wires, but not the kit's convex
# corner-to-corner spacing on M2 to M5: sign-off's DRC on the first level routed so found 10
# corner-to-corner misses on M3 in its 107 sampled windows, each between the metal of a trunk's
# via stack near a pin and a signal wire that ends diagonally 18 nm from it (runs, Clock trunks
# routed ahead of the signal nets). So the reroute stage lists every signal net with such a
# corner on M2 to M5 and routes it again, and lists again after. Routed again as it was, about
# half of them came back with such a corner (104 nets, then 54 after the first round). Two
# ways of making the router keep the corner spacing stopped on pins without an access point
# (DRT-1231), since both also hold near the pins: a rule of twice the minimum spacing on M2 to
# M5 for those nets, and obstructions over every trunk shape on M2 to M5 grown by the corner
# spacing less the minimum spacing (47,962 markers after the first pass). Neither is in the
# stage.

# Corner-to-corner spacing of each layer (LEF58_CORNERSPACING of the kit's technology LEF), in
# database units: a signal shape and a trunk shape on one layer whose projections do not
# overlap on either axis must lie at least this far apart, corner to corner.
set trunk_corner_spacing {M2 20 M3 20 M4 40 M5 40}

# The signal nets with a shape closer than the corner spacing to a trunk shape, corner to
# corner, on M2 to M5. Returns a list of {net layer distance} with one entry per net.
proc trunk_corner_nets {} {
  global trunk_corner_spacing
  set bin 1000
  set trunk_ids [dict create]
  array set bins {}
  foreach net [lindex [clock_network] 0] {
    dict set trunk_ids [$net getId] 1
    if {[$net getWire] eq "NULL"} { error "trunk [$net getName] has no wire to check corners against" }
    foreach shape [wire_shapes $net] {
      lassign $shape layer x1 y1 x2 y2
      if {![dict exists $trunk_corner_spacing $layer]} continue
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          lappend bins($layer,$bx,$by) [list $x1 $y1 $x2 $y2]
        }
      }
    }
  }
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $trunk_ids [$net getId]] || [$net getWire] eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set worst ""
    foreach shape [wire_shapes $net] {
      lassign $shape layer x1 y1 x2 y2
      if {![dict exists $trunk_corner_spacing $layer]} continue
      set limit [dict get $trunk_corner_spacing $layer]
      for {set bx [expr {($x1 - $limit) / $bin}]} {$bx <= ($x2 + $limit) / $bin} {incr bx} {
        for {set by [expr {($y1 - $limit) / $bin}]} {$by <= ($y2 + $limit) / $bin} {incr by} {
          if {![info exists bins($layer,$bx,$by)]} continue
          foreach box $bins($layer,$bx,$by) {
            lassign $box tx1 ty1 tx2 ty2
            set gap_x [expr {max($tx1 - $x2, $x1 - $tx2)}]
            set gap_y [expr {max($ty1 - $y2, $y1 - $ty2)}]
            # A corner pair: apart or just touching on both axes.
            if {$gap_x < 0 || $gap_y < 0} continue
            set distance [expr {sqrt($gap_x * $gap_x + $gap_y * $gap_y)}]
            if {$distance < $limit && ($worst eq "" || $distance < [lindex $worst 2])} {
              set worst [list $net $layer $distance]
            }
          }
        }
      }
    }
    if {$worst ne ""} { lappend found $worst }
  }
  return $found
}
