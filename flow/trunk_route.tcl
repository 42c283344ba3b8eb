source scripts/report_common.tcl
source flow/eco_routing.tcl
read_db $build_dir/5_1_grt.odb
if {![grt::have_routes]} { error "5_1_grt.odb holds no global route" }
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

# CLOCK TRUNKS
# Traced as the rule report traces them.
set trunks [dict create]
foreach net [lindex [clock_network] 0] { dict set trunks [$net getId] $net }
if {![dict size $trunks]} { error "no clock trunk traced from $clock_ports" }
dict for {id net} $trunks {
  if {[$net getNonDefaultRule] eq "NULL"} { error "trunk [$net getName] has no non-default rule" }
  if {![llength [$net getGuides]]} { error "trunk [$net getName] has no global route guide" }
}
puts "[dict size $trunks] clock trunks traced from [join $clock_ports {, }]"

# TRUNKS ALONE
# Every other net gives up its guides for this route, so the router takes up the trunks alone.
set saved_guides [dict create]
foreach net [[block] getNets] {
  if {[dict exists $trunks [$net getId]] || ![llength [$net getGuides]]} continue
  dict set saved_guides [$net getId] [guide_list $net]
  $net clearGuides
}
puts "guides set aside on [dict size $saved_guides] nets"

# PIN WINDOWS
# Given only its guides, the router laid 14,267 trunk shapes on M2 to M5 away from their pins,
# mostly M5 and M4 runs up to 66 um from a pin. M3 to M5 are therefore blocked for this route
# everywhere but in a window of the stub reach around each trunk pin, and on M2 each window is
# only fenced by a thin blockage, since a blockage over all of M2 would cover the other cells'
# pin access. A trunk can then leave M6 and M7 only inside the windows. The blockages are
# taken out again after the route. With M6 as the router's bottom layer instead, it found no
# via stack up from 134 pins (DRT-0255) and outgrew 16 GB.
# With the windows of all trunks open at once, a trunk still ran through the windows of other
# trunks' pins, and touching windows formed corridors on M2 to M5 (6,383 shapes off M6 and M7
# after two passes; runs, Clock trunks routed ahead of the signal nets). The trunks are
# therefore routed in groups: two trunks whose windows come within trunk_window_gap of each
# other fall in different groups, so that within one route no two open windows of different
# trunks touch. Each group's route keeps the wires of the groups before it. The first group
# routed clean; the second held at 483 markers, most of them trunk wires laid over the
# blockages (runs, Clock trunks routed ahead of the signal nets).
set trunk_window_gap 0.2                        ;# um between the windows of one group's trunks
set reach [dbu $trunk_stub_reach]
set die [[block] getDieArea]
proc trunk_windows {net} {
  global reach die
  set windows {}
  foreach box [concat [lmap iterm [$net getITerms] { $iterm getBBox }] [lmap bterm [$net getBTerms] { $bterm getBBox }]] {
    lappend windows [list [expr {max([$box xMin] - $reach, [$die xMin])}] [expr {max([$box yMin] - $reach, [$die yMin])}] \
      [expr {min([$box xMax] + $reach, [$die xMax])}] [expr {min([$box yMax] + $reach, [$die yMax])}]]
  }
  return $windows
}

# Groups: greedy colouring of the trunks, most conflicts first.
set gap [dbu $trunk_window_gap]
set bin [dbu 10.0]
set window_bins [dict create]
set trunk_window_list [dict create]
dict for {id net} $trunks {
  set windows [trunk_windows $net]
  dict set trunk_window_list $id $windows
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    for {set bx [expr {($x1 - $gap) / $bin}]} {$bx <= ($x2 + $gap) / $bin} {incr bx} {
      for {set by [expr {($y1 - $gap) / $bin}]} {$by <= ($y2 + $gap) / $bin} {incr by} { dict lappend window_bins $bx,$by [list $id {*}$window] }
    }
  }
}
set conflicts [dict create]
dict for {id net} $trunks { dict set conflicts $id {} }
dict for {key entries} $window_bins {
  set count [llength $entries]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $entries $i] a ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $entries $j] b bx1 by1 bx2 by2
      if {$a == $b || $ax2 + $gap < $bx1 || $bx2 + $gap < $ax1 || $ay2 + $gap < $by1 || $by2 + $gap < $ay1} continue
      dict lappend conflicts $a $b
      dict lappend conflicts $b $a
    }
  }
}
dict for {id others} $conflicts { dict set conflicts $id [lsort -unique -integer $others] }
set order [lsort -decreasing -command {apply {{a b} {
  expr {[llength [dict get $::conflicts $a]] - [llength [dict get $::conflicts $b]]}
}}} [dict keys $conflicts]]
set group_of [dict create]
foreach id $order {
  set used [lmap other [dict get $conflicts $id] { expr {[dict exists $group_of $other] ? [dict get $group_of $other] : [continue]} }]
  set group 0
  while {$group in $used} { incr group }
  dict set group_of $id $group
}
set groups [dict create]
dict for {id group} $group_of { dict lappend groups $group $id }
set groups [lsort -integer -stride 2 -index 0 $groups]
puts "[dict size $trunks] trunks in [dict size $groups] groups: [join [lmap {group ids} $groups { llength $ids }] {, }] trunks"

# Blockages for one group: M3 to M5 over the die less its windows, and M2 fences around them.
proc bar_pieces {x1 y1 x2 y2} {
  global bins bin
  set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
  set cuts {}
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach window [dict get $bins $bx,$by] {
        lassign $window wx1 wy1 wx2 wy2
        if {$wx2 <= $x1 || $wx1 >= $x2 || $wy2 <= $y1 || $wy1 >= $y2} continue
        lappend cuts [expr {$horizontal ? [list $wx1 $wx2] : [list $wy1 $wy2]}]
      }
    }
  }
  set low [expr {$horizontal ? $x1 : $y1}]
  set high [expr {$horizontal ? $x2 : $y2}]
  set pieces {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut from to
    if {$from > $low} { lappend pieces [list $low $from] }
    set low [expr {max($low, $to)}]
  }
  if {$low < $high} { lappend pieces [list $low $high] }
  return [lmap piece $pieces {
    lassign $piece from to
    expr {$horizontal ? [list $from $y1 $to $y2] : [list $x1 $from $x2 $to]}
  }]
}

proc window_blockages {windows} {
  global die bins bin
  # Die less the windows, as rectangles: bands between window edges, each band's gaps merged
  # with the same gaps of the band below.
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
  set blockages {}
  foreach name {M3 M4 M5} {
    set layer [[ord::get_db_tech] findLayer $name]
    foreach rect $outside { lappend blockages [odb::dbObstruction_create [block] $layer {*}$rect] }
  }
  # M2 fences, cut where they cross any window.
  set fence [dbu 0.1]
  set bins [dict create]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} { dict lappend bins $bx,$by $window }
    }
  }
  set m2 [[ord::get_db_tech] findLayer M2]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    set bars [list \
      [list [expr {$x1 - $fence}] [expr {$y1 - $fence}] [expr {$x2 + $fence}] $y1] \
      [list [expr {$x1 - $fence}] $y2 [expr {$x2 + $fence}] [expr {$y2 + $fence}]] \
      [list [expr {$x1 - $fence}] $y1 $x1 $y2] \
      [list $x2 $y1 [expr {$x2 + $fence}] $y2]]
    foreach bar $bars {
      foreach piece [bar_pieces {*}$bar] {
        lassign $piece px1 py1 px2 py2
        set px1 [expr {max($px1, [$die xMin])}]
        set py1 [expr {max($py1, [$die yMin])}]
        set px2 [expr {min($px2, [$die xMax])}]
        set py2 [expr {min($py2, [$die yMax])}]
        if {$px1 >= $px2 || $py1 >= $py2} continue
        lappend blockages [odb::dbObstruction_create [block] $m2 $px1 $py1 $px2 $py2]
      }
    }
  }
  return $blockages
}

# ROUTE BY GROUP
# The trunks of later groups give up their guides until their turn; a routed group keeps its
# wires and gives up its guides, so that the next route keeps them as they are.
set trunk_guides [dict create]
dict for {id net} $trunks {
  dict set trunk_guides $id [guide_list $net]
  $net clearGuides
}
set markers 0
set drc_files {}
foreach {group ids} $groups {
  set windows {}
  foreach id $ids {
    guides_restore [dict get $trunks $id] [dict get $trunk_guides $id]
    lappend windows {*}[dict get $trunk_window_list $id]
  }
  set blockages [window_blockages $windows]
  puts "group $group: [llength $ids] trunks, [llength $windows] pin windows, [llength $blockages] blockages"
  set drc_file $build_dir/reports/5_2_trunk_drc_$group.rpt
  detailed_route -droute_end_iter 16 -or_seed 1 -verbose 1 -output_drc $drc_file
  foreach obstruction $blockages { odb::dbObstruction_destroy $obstruction }
  lassign [drc_report_nets $drc_file] group_markers
  puts "group $group: $group_markers markers"
  incr markers $group_markers
  lappend drc_files $drc_file
  foreach id $ids { [dict get $trunks $id] clearGuides }
}
if {$markers} {
  write_db $build_dir/5_2_trunk_markers.odb
  error "the trunk route left $markers markers ([join $drc_files {, }])"
}

# TRUNKS HELD
# A trunk keeps its wire and loses its guides, and the detailed route then keeps it as it is,
# as it keeps every net without a guide. The other nets get their guides back.
set unwired {}
dict for {id net} $trunks {
  if {[$net getWire] eq "NULL"} { lappend unwired [$net getName] }
}
if {[llength $unwired]} { error "trunks without a wire: [llength $unwired] ([lrange $unwired 0 4])" }
dict for {id guides} $saved_guides {
  guides_restore [odb::dbNet_getNet [block] $id] $guides
}

write_db $build_dir/5_2_trunk.odb
