# CORNER SPACING TO THE HELD TRUNKS
# Sourced by the ECO's reroute stage (flow/eco_reroute.tcl). Needs clock_network and
# wire_shapes (scripts/report_common.tcl).
#
# The kit's convex corner-to-corner spacing on M2 to M5 is wider than the gap between adjacent
# tracks, and the router leaves such corners at the held trunks: it mends a corner by a patch
# that runs the signal's line end across the marker up to the other shape's edge and stops
# there, level with it. So the reroute stage lists every signal net with a shape closer than
# that to a trunk shape, corner to corner, on M2 to M5, puts a fence at each trunk corner so
# listed (below), routes those nets again, and lists again after each round. The fences go only
# where a corner was laid: obstructions over every trunk shape on M2 to M5 leave pins next to
# the trunk stubs without an access point (DRT-1231).
#
# At a fence, the router's patch stops just short of the fence, 3 nm short of the trunk, so a
# few line ends stay at a corner after the last round. The corner mend stage (flow/corner_mend.tcl)
# runs them past the trunk's edge.

# Corner-to-corner spacing of each layer (LEF58_CORNERSPACING of the kit's technology LEF), in
# database units: a signal shape and a trunk shape on one layer whose projections do not
# overlap on either axis must lie at least this far apart, corner to corner.
set trunk_corner_spacing {M2 20 M3 20 M4 40 M5 40}

# The signal nets with a shape closer than the corner spacing to a trunk shape, corner to
# corner, on M2 to M5. Returns a list of {net layer distance corners} with one entry per net:
# layer and distance of the net's closest corner, and every corner pair of the net as
# {layer tx1 ty1 tx2 ty2 sx sy}, the trunk shape and the side of it that the signal shape lies
# on (1: above or right, -1: below or left).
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
    set corners [dict create]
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
            if {$distance >= $limit} continue
            if {$worst eq "" || $distance < [lindex $worst 2]} { set worst [list $net $layer $distance] }
            set sx [expr {$x1 >= $tx2 ? 1 : -1}]
            set sy [expr {$y1 >= $ty2 ? 1 : -1}]
            dict set corners [list $layer $tx1 $ty1 $tx2 $ty2 $sx $sy] 1
          }
        }
      }
    }
    if {$worst ne ""} { lappend found [list {*}$worst [dict keys $corners]] }
  }
  return $found
}

# CORNER FENCES
# The router keeps the minimum spacing, measured corner to corner as well, to an obstruction.
# So a corner that the reroute stage lists gets an obstruction at the trunk shape's corner: the
# trunk shape's corner square, at most the corner spacing on a side, grown towards the signal
# on both axes by the corner spacing less the layer's minimum spacing. A signal corner at the
# minimum spacing from it lies more than the corner spacing from the trunk's corner. Unlike
# obstructions over every trunk shape (see above), one goes only where a corner was laid, and
# the stage keeps each for its later rounds. Fences are {layer x1 y1 x2 y2} in database units.
set corner_fence_boxes [dict create]
set corner_fence_dropped [dict create]
set corner_fence_list {}

# Adds the fences of the given corners ({layer tx1 ty1 tx2 ty2 sx sy}) to the stage's set,
# except those dropped for a pin; returns how many are new.
proc corner_fences_add {corners} {
  global corner_fence_boxes corner_fence_dropped trunk_corner_spacing
  set tech [ord::get_db_tech]
  set added 0
  foreach corner $corners {
    lassign $corner layer tx1 ty1 tx2 ty2 sx sy
    set limit [dict get $trunk_corner_spacing $layer]
    set grow [expr {$limit - [[$tech findLayer $layer] getSpacing]}]
    if {$grow <= 0} { error "corner fence on $layer: corner spacing $limit is not above the minimum spacing" }
    # Grown on the signal's side only, and reaching into the trunk shape by at most the corner
    # spacing.
    if {$sx > 0} { set x1 [expr {max($tx1, $tx2 - $limit)}]; set x2 [expr {$tx2 + $grow}]
    } else { set x1 [expr {$tx1 - $grow}]; set x2 [expr {min($tx2, $tx1 + $limit)}] }
    if {$sy > 0} { set y1 [expr {max($ty1, $ty2 - $limit)}]; set y2 [expr {$ty2 + $grow}]
    } else { set y1 [expr {$ty1 - $grow}]; set y2 [expr {min($ty2, $ty1 + $limit)}] }
    set box [list $layer $x1 $y1 $x2 $y2]
    if {[dict exists $corner_fence_boxes $box] || [dict exists $corner_fence_dropped $box]} continue
    dict set corner_fence_boxes $box 1
    incr added
  }
  return $added
}

# make 1: an obstruction for each fence of the set; make 0: they go again. Returns their number.
proc corner_fences {make} {
  global corner_fence_boxes corner_fence_list
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  if {!$make} {
    foreach obstruction $corner_fence_list { odb::dbObstruction_destroy $obstruction }
    set corner_fence_list {}
    return 0
  }
  if {[llength $corner_fence_list]} { error "corner fences made twice" }
  foreach box [dict keys $corner_fence_boxes] {
    lassign $box layer x1 y1 x2 y2
    lappend corner_fence_list [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
  }
  return [llength $corner_fence_list]
}

# Drops from the set every fence within a micrometre of an instance whose pin a router message
# names (a pin without an access point, DRT-1231); those fences are not added again. Returns
# how many were dropped.
proc corner_fences_drop_near {message} {
  global corner_fence_boxes corner_fence_dropped
  set block [ord::get_db_block]
  set reach [expr {[$block getDbUnitsPerMicron]}]
  set areas {}
  foreach word [split $message " \t\n(),"] {
    set word [string trimright $word ".:"]
    if {$word eq ""} continue
    set iterm [$block findITerm $word]
    if {$iterm eq "NULL"} continue
    set bbox [[$iterm getInst] getBBox]
    lappend areas [list [expr {[$bbox xMin] - $reach}] [expr {[$bbox yMin] - $reach}] \
      [expr {[$bbox xMax] + $reach}] [expr {[$bbox yMax] + $reach}]]
  }
  set dropped 0
  foreach box [dict keys $corner_fence_boxes] {
    lassign $box layer x1 y1 x2 y2
    foreach area $areas {
      lassign $area ax1 ay1 ax2 ay2
      if {$x2 < $ax1 || $x1 > $ax2 || $y2 < $ay1 || $y1 > $ay2} continue
      dict unset corner_fence_boxes $box
      dict set corner_fence_dropped $box 1
      incr dropped
      break
    }
  }
  return $dropped
}
