# CORNER MEND AT THE CLOCK TRUNKS
# The kit's corner-to-corner spacing on M2 to M5 (20 nm on M2 and M3, 40 nm on M4 and M5) is
# wider than the gap between adjacent tracks, so a signal line end on the track beside a
# trunk's line end, short of it or level with it, is a corner. The router mends such a marker
# by a patch that stops level with the other shape (in the reroute, just short of its fence),
# which leaves the corner. This stage runs each such line end past the trunk's edge by one grid
# step, and a second session checks every patch with the router's checker.

source flow/common.tcl
source scripts/report_common.tcl

set mend_layers {M2 20 M3 20 M4 40 M5 40}

# Whether a point, given in half database units, lies inside one of the boxes.
proc covered {boxes px py} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {2 * $x1 < $px && $px < 2 * $x2 && 2 * $y1 < $py && $py < 2 * $y2} { return 1 }
  }
  return 0
}

# Whether the corner (x, y) of one of the boxes, facing the way (dx, dy), is a convex corner of
# their union: none of the three quadrants around it but the box's own is covered.
proc convex_corner {boxes x y dx dy} {
  set px [expr {2 * $x}]
  set py [expr {2 * $y}]
  return [expr {![covered $boxes [expr {$px + $dx}] [expr {$py + $dy}]]
    && ![covered $boxes [expr {$px + $dx}] [expr {$py - $dy}]]
    && ![covered $boxes [expr {$px - $dx}] [expr {$py + $dy}]]}]
}

# Pairs {net layer signal_box trunk_box}, boxes as {x1 y1 x2 y2}, of a signal shape and a trunk
# shape on one layer that are apart (or touching) on both axes, with the larger gap under the
# layer's corner spacing, and whose facing corners are convex corners of the signal net's metal
# and of the trunk's: the router's corner-to-corner case.
proc mend_pairs {} {
  global mend_layers
  set bin 1000
  set trunk_ids [dict create]
  array set bins {}
  array set trunk_boxes {}
  foreach net [lindex [clock_network] 0] {
    dict set trunk_ids [$net getId] 1
    if {[$net getWire] eq "NULL"} { error "trunk [$net getName] has no wire" }
    foreach shape [wire_shapes $net] {
      lassign $shape layer x1 y1 x2 y2
      if {![dict exists $mend_layers $layer]} continue
      lappend trunk_boxes([$net getId],$layer) [list $x1 $y1 $x2 $y2]
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          lappend bins($layer,$bx,$by) [list [$net getId] $x1 $y1 $x2 $y2]
        }
      }
    }
  }
  set pairs [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $trunk_ids [$net getId]] || [$net getWire] eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    array unset own
    set shapes {}
    foreach shape [wire_shapes $net] {
      lassign $shape layer x1 y1 x2 y2
      if {![dict exists $mend_layers $layer]} continue
      lappend own($layer) [list $x1 $y1 $x2 $y2]
      lappend shapes $shape
    }
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      set limit [dict get $mend_layers $layer]
      for {set bx [expr {($x1 - $limit) / $bin}]} {$bx <= ($x2 + $limit) / $bin} {incr bx} {
        for {set by [expr {($y1 - $limit) / $bin}]} {$by <= ($y2 + $limit) / $bin} {incr by} {
          if {![info exists bins($layer,$bx,$by)]} continue
          foreach entry $bins($layer,$bx,$by) {
            lassign $entry trunk tx1 ty1 tx2 ty2
            set gap_x [expr {max($tx1 - $x2, $x1 - $tx2)}]
            set gap_y [expr {max($ty1 - $y2, $y1 - $ty2)}]
            if {$gap_x < 0 || $gap_y < 0 || max($gap_x, $gap_y) >= $limit} continue
            set dx [expr {$tx1 >= $x2 ? 1 : -1}]
            set dy [expr {$ty1 >= $y2 ? 1 : -1}]
            set sx [expr {$dx > 0 ? $x2 : $x1}]
            set sy [expr {$dy > 0 ? $y2 : $y1}]
            set tx [expr {$dx > 0 ? $tx1 : $tx2}]
            set ty [expr {$dy > 0 ? $ty1 : $ty2}]
            if {![convex_corner $own($layer) $sx $sy $dx $dy]} continue
            if {![convex_corner $trunk_boxes($trunk,$layer) $tx $ty [expr {-$dx}] [expr {-$dy}]]} continue
            dict set pairs [list $net $layer [list $x1 $y1 $x2 $y2] [list $tx1 $ty1 $tx2 $ty2]] 1
          }
        }
      }
    }
  }
  return [dict keys $pairs]
}

# The patch that lengthens the signal box along the layer's track direction past the trunk box
# by one grid step: {x1 y1 x2 y2}. The gap across the track must meet the minimum spacing.
proc mend_patch {layer sbox tbox} {
  set tech [ord::get_db_tech]
  set grid [expr {max(1, [$tech getManufacturingGrid])}]
  lassign $sbox x1 y1 x2 y2
  lassign $tbox tx1 ty1 tx2 ty2
  set tech_layer [$tech findLayer $layer]
  set spacing [$tech_layer getSpacing]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set across [expr {max($tx1 - $x2, $x1 - $tx2)}]
    if {$across < $spacing} { error "corner on $layer at $sbox and $tbox: $across across the track, under the spacing $spacing" }
    if {$y2 <= $ty1} { return [list $x1 $y2 $x2 [expr {$ty1 + $grid}]] }
    return [list $x1 [expr {$ty2 - $grid}] $x2 $y1]
  }
  set across [expr {max($ty1 - $y2, $y1 - $ty2)}]
  if {$across < $spacing} { error "corner on $layer at $sbox and $tbox: $across across the track, under the spacing $spacing" }
  if {$x2 <= $tx1} { return [list $x2 $y1 [expr {$tx1 + $grid}] $y2] }
  return [list [expr {$tx2 - $grid}] $y1 $x1 $y2]
}

# Adds a rectangle to a net's wire as the router writes its patches: a path of its own on the
# layer, one point, and the rectangle as offsets from that point.
proc add_patch {net layer box} {
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $x $y
  $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
  $encoder end
}

# The router's checker on a window: its markers as a sorted list of {type sources layer box}.
# A marker of another form stops the stage.
proc window_markers {box file} {
  drt::check_drc -box $box -output_file $file
  set in [open $file]
  set markers {}
  set type ""
  set sources ""
  while {[gets $in line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line - type]} continue
    if {[regexp {^\s*srcs: (.*)$} $line - sources]} continue
    if {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line - a b c d layer]} {
      lappend markers [list $type [lsort $sources] $layer $a $b $c $d]
      continue
    }
    if {[string trim $line] ne ""} { close $in; error "$file: line not read: $line" }
  }
  close $in
  return [lsort $markers]
}

set work $build_dir/reports/5_5_corner_mend
file mkdir $work
set windows_file $work/windows.tcl

if {$::env(MEND_PART) eq "patch"} {
  # PATCHES, up to three rounds, each on the pairs that the one before left. The router's
  # checker keeps the database that it read first for the whole session, so every window's
  # markers before are those of the routed database, and the windows are checked after in a
  # session of its own (below).
  read_db $build_dir/5_4_eco_reroute.odb
  set report [open $build_dir/reports/5_5_corner_mend.rpt w]
  set round 0
  set windows {}
  # Planted faults for the check's own test (make corner-mend-faults): no patch at all, or the
  # first patch widened into the trunk.
  set fault [expr {[info exists ::env(MEND_FAULT)] ? $::env(MEND_FAULT) : ""}]
  if {$fault ni {"" unmended short}} { error "unknown MEND_FAULT $fault" }
  if {$fault ne ""} { puts $report "planted fault: $fault" }
  while {$fault ne "unmended"} {
    set pairs [mend_pairs]
    puts $report "round $round: [llength $pairs] signal and trunk corners closer than the corner spacing"
    puts "corner mend round $round: [llength $pairs] corners"
    if {![llength $pairs]} break
    if {[incr round] > 3} { close $report; error "corner mend: corners left after three rounds" }
    set patches {}
    foreach pair $pairs {
      lassign $pair net layer sbox tbox
      set patch [mend_patch $layer $sbox $tbox]
      if {$fault eq "short" && ![llength $patches]} {
        lassign $tbox tx1 ty1 tx2 ty2
        set patch [list [expr {min([lindex $patch 0], $tx1)}] [expr {min([lindex $patch 1], $ty1)}] \
          [expr {max([lindex $patch 2], $tx2)}] [expr {max([lindex $patch 3], $ty2)}]]
      }
      lappend patches [list $net $layer $sbox $tbox $patch]
    }
    foreach entry $patches {
      lassign $entry net layer sbox tbox patch
      lassign $patch x1 y1 x2 y2
      set reach 1000
      set window [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
      set before [window_markers $window $work/before_[llength $windows].rpt]
      lappend windows [list $window $before [$net getName] $layer $patch]
      add_patch $net $layer $patch
      puts $report "patch: [$net getName] on $layer, signal [lmap v $sbox {um $v}] beside trunk [lmap v $tbox {um $v}]: [lmap v $patch {um $v}]; [llength $before] markers in its window before"
    }
    flush $report
  }
  puts $report "patches added: [llength $windows]"
  close $report
  set out [open $windows_file w]
  foreach window $windows { puts $out [list $window] }
  close $out
  write_db $build_dir/5_5_corner_mend_patched.odb
} elseif {$::env(MEND_PART) eq "check"} {
  # CHECK of the patched database in a session of its own: no corner left, and the router's
  # checker finds in each patch's window only markers that it found there before the patch,
  # and no corner-spacing marker at a trunk.
  read_db $build_dir/5_5_corner_mend_patched.odb
  set report [open $build_dir/reports/5_5_corner_mend.rpt a]
  set pairs [mend_pairs]
  if {[llength $pairs]} { close $report; error "corner mend check: [llength $pairs] corners left" }
  set trunk_names [lmap net [lindex [clock_network] 0] { string map {\\ ""} [$net getName] }]
  set in [open $windows_file]
  set k 0
  set failed {}
  while {[gets $in line] >= 0} {
    lassign [lindex $line 0] window before net layer patch
    set after [window_markers $window $work/after_$k.rpt]
    foreach marker $after {
      lassign $marker type sources
      set at_trunk 0
      foreach source $sources {
        if {$type eq "Corner Spacing" && [string map {"net:" "" \\ ""} $source] in $trunk_names} { set at_trunk 1 }
      }
      if {$marker ni $before || $at_trunk} { lappend failed "$net on $layer at [lmap v $patch {um $v}]: $marker" }
    }
    puts $report "window [lmap v $window {um $v}] ($net on $layer): [llength $before] markers before the patch, [llength $after] after"
    incr k
  }
  close $in
  puts $report "windows checked: $k; markers new or at a trunk: [llength $failed]"
  foreach item $failed { puts $report "  $item" }
  close $report
  if {$k == 0 && [file size $windows_file] > 0} { error "corner mend check: no window read" }
  if {[llength $failed]} { error "corner mend check: [llength $failed] markers new or at a trunk, first: [lindex $failed 0]" }
  write_db $build_dir/5_5_corner_mend.odb
} else {
  error "MEND_PART must be patch or check"
}
