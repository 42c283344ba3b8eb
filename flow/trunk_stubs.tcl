# CLOCK TRUNKS: PADS AND STUBS (sourced by flow/trunk_routing.tcl)
set all_trunks [lindex [clock_network] 0]
if {![llength $all_trunks]} { error "no clock trunk traced from $clock_ports" }
set trunks [dict create]
foreach net $all_trunks {
  if {[$net getWire] eq "NULL"} { dict set trunks [$net getId] $net }
}
note "[llength $all_trunks] clock trunks traced from [join $clock_ports {, }], [dict size $trunks] without a wire"
if {![dict size $trunks]} {
  close $report
  write_db $build_dir/${trunk_name}_stubs.odb
  return
}
dict for {id net} $trunks {
  if {[$net getNonDefaultRule] eq "NULL"} { error "trunk [$net getName] has no non-default rule" }
  if {![llength [$net getGuides]]} { error "trunk [$net getName] has no global route guide" }
}
set terms {}
dict for {id net} $trunks {
  foreach iterm [$net getITerms] { lappend terms [list $id iterm $iterm [$iterm getBBox]] }
  foreach bterm [$net getBTerms] { lappend terms [list $id bterm $bterm [$bterm getBBox]] }
}
set windows [lmap term $terms { pin_window [lindex $term 3] }]

# Windows by 10 um bins, for the searches below.
set bin [dbu 10.0]
proc bin_windows {windows} {
  global bin
  set binned [dict create]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} { dict lappend binned $bx,$by $window }
    }
  }
  return $binned
}
set window_bins [bin_windows $windows]
proc touches_window {x1 y1 x2 y2} {
  global window_bins bin
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $window_bins $bx,$by]} continue
      foreach window [dict get $window_bins $bx,$by] {
        lassign $window wx1 wy1 wx2 wy2
        if {$x1 < $wx2 && $x2 > $wx1 && $y1 < $wy2 && $y2 > $wy1} { return 1 }
      }
    }
  }
  return 0
}

# WIRES THAT STAY
# Every routed net with a shape in a window loses its wire and gets its guides back from the
# guide database, so that the stubs find their windows empty and the net is routed again after
# them. Shapes on M5 to M7 of the nets that keep their wires, held trunks included, are kept
# for the lattice below.
set kept_shapes {}
set taken_up {}
if {$guide_input ne ""} {
  set guide_db [odb::dbDatabase_create]
  odb::read_db $guide_db $build_dir/$guide_input
  set guide_block [[$guide_db getChip] getBlock]
}
foreach net [[block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  # Every wire is decoded (about a minute for the whole routed level): this OpenROAD returns
  # a wire's bounding box as a C++ optional, which its Tcl interface cannot read.
  set shapes [wire_shapes $net]
  set inside 0
  foreach shape $shapes {
    if {[touches_window {*}[lrange $shape 1 4]]} { set inside 1; break }
  }
  if {$inside && [lsearch -exact $all_trunks $net] < 0} {
    if {$guide_input eq ""} { error "net [$net getName] has a wire in a trunk pin's window, and no guide database is given" }
    odb::dbWire_destroy $wire
    if {![llength [$net getGuides]]} {
      set guide_net [$guide_block findNet [$net getName]]
      if {$guide_net eq "NULL" || ![llength [$guide_net getGuides]]} { error "net [$net getName] has no guide in $guide_input" }
      guides_restore $net [guide_list $guide_net]
    }
    lappend taken_up $net
    continue
  }
  foreach shape $shapes {
    if {[lindex $shape 0] in {M5 M6 M7}} { lappend kept_shapes $shape }
  }
}
note "[llength $taken_up] routed nets with a shape in a trunk pin's window lose their wires and are routed again after the trunks"

# Every other net gives up its guides for these routes, and gets them back at the end.
set saved_guides [dict create]
foreach net [[block] getNets] {
  if {[dict exists $trunks [$net getId]] || ![llength [$net getGuides]]} continue
  dict set saved_guides [$net getId] [guide_list $net]
  $net clearGuides
}
set trunk_guides [dict create]
dict for {id net} $trunks {
  dict set trunk_guides $id [guide_list $net]
  $net clearGuides
}
note "guides set aside on [dict size $saved_guides] nets"

# LATTICE POINTS TAKEN
set taken [dict create]
set pad_layers [list $layer(M5) $layer(M6) $layer(M7)]
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[$via getBottomLayer] ni $pad_layers && [$via getTopLayer] ni $pad_layers} continue
      } elseif {[$box getTechLayer] ni $pad_layers} continue
      foreach point [lattice_points [$box xMin] [$box yMin] [$box xMax] [$box yMax] $supply_clearance] { dict set taken $point supply }
    }
  }
}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach point [lattice_points [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macro_clearance] { dict set taken $point macro }
}
foreach shape $kept_shapes {
  lassign $shape - x1 y1 x2 y2
  foreach point [lattice_points $x1 $y1 $x2 $y2 $supply_clearance] { dict set taken $point wire }
}
note "[dict size $taken] lattice points held by supply shapes, SRAMs and wires that stay"

# PADS
# A pin's window is its box grown by the stub reach. Its pad takes the free lattice point
# nearest the pin's centre whose pad lies in the window with the margin; pins with the fewest
# such points choose first.
set choices {}
foreach term $terms window $windows {
  lassign $term id kind object box
  lassign $window wx1 wy1 wx2 wy2
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  set ix1 [expr {int(ceil(double($wx1 + $pad_margin + $pad_half_length - $lane_x0) / $lane_dx))}]
  set ix2 [expr {int(floor(double($wx2 - $pad_margin - $pad_half_length - $lane_x0) / $lane_dx))}]
  set iy1 [expr {int(ceil(double($wy1 + $pad_margin + $pad_half_width - $lane_y0) / $lane_dy))}]
  set iy2 [expr {int(floor(double($wy2 - $pad_margin - $pad_half_width - $lane_y0) / $lane_dy))}]
  for {set ix $ix1} {$ix <= $ix2} {incr ix} {
    for {set iy $iy1} {$iy <= $iy2} {incr iy} {
      set distance [expr {abs($lane_x0 + $ix * $lane_dx - $cx) + abs($lane_y0 + $iy * $lane_dy - $cy)}]
      lappend candidates [list $distance $ix,$iy]
    }
  }
  lappend choices [list [llength $candidates] [lmap c [lsort -integer -index 0 $candidates] { lindex $c 1 }] $term $window]
}
# A top leaves its port along the port's M7 track, since the stub's pad lies under it, so a pad
# takes a point only where the points above and below it are free or its own trunk's (supply
# via stacks stand on some M7 lanes at every rail).
proc free_point {point id} {
  global taken
  if {[dict exists $taken $point]} { return 0 }
  lassign [split $point ,] ix iy
  foreach neighbour [list $ix,[expr {$iy - 1}] $ix,[expr {$iy + 1}]] {
    if {[dict exists $taken $neighbour] && [dict get $taken $neighbour] ne "pad_$id"} { return 0 }
  }
  return 1
}
set pads {}
foreach choice [lsort -integer -index 0 $choices] {
  lassign $choice - candidates term window
  set id [lindex $term 0]
  set found ""
  foreach point $candidates {
    if {[free_point $point $id]} { set found $point; break }
  }
  if {$found eq ""} {
    lassign $term id kind object
    error "no free lattice point for a pad in the window of [expr {$kind eq {iterm} ? [[$object getInst] getName]/[[$object getMTerm] getName] : [$object getName]}]"
  }
  dict set taken $found pad_$id
  lappend pads [list {*}$term $window [pad_box {*}[split $found ,]]]
}
note "[llength $pads] pads placed"

# STUBS
# Guides over the window on M1 to M6, in the global router's form (a wire guide on M6, via
# guides below it).
set stubs {}
set index 0
foreach pad $pads {
  lassign $pad id kind object box window pad_rect
  set stub [odb::dbNet_create [block] trunk_stub_${id}_$index]
  $object disconnect
  $object connect $stub
  set port [odb::dbBTerm_create $stub trunk_pad_$index]
  $port setIoType INOUT
  set bpin [odb::dbBPin_create $port]
  odb::dbBox_create $bpin $layer(M6) {*}$pad_rect
  $bpin setPlacementStatus FIRM
  set rect [odb::new_Rect {*}$window]
  foreach {name above} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6 M6 M6} {
    odb::dbGuide_create $stub $layer($name) $layer($above) $rect 0
  }
  lappend stubs [list $id $stub $port $pad_rect]
  incr index
}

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
  set outside [die_less $windows]
  set blockages {}
  foreach name {M3 M4 M5} {
    set layer [[ord::get_db_tech] findLayer $name]
    foreach rect $outside { lappend blockages [odb::dbObstruction_create [block] $layer {*}$rect] }
  }
  # M2 fences, cut where they cross any window.
  set fence [dbu 0.1]
  set bins [bin_windows $windows]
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


# ROUTE OF THE STUBS
# M3 to M5 are blocked outside the windows and the windows are fenced on M2.
set blockages [window_blockages [lmap pad $pads { lindex $pad 4 }]]
note "stubs: [llength $stubs] nets, [llength $blockages] blockages"
set stub_drc $build_dir/reports/${trunk_name}_stub_drc.rpt
detailed_route -droute_end_iter 16 -or_seed 1 -verbose 1 -output_drc $stub_drc
lassign [drc_report_nets $stub_drc] stub_markers
note "stubs: $stub_markers markers"
set unwired [lmap stub $stubs { expr {[[lindex $stub 1] getWire] eq "NULL" ? [[lindex $stub 1] getName] : [continue]} }]
if {[llength $unwired]} { error "stubs without a wire: [llength $unwired] ([lrange $unwired 0 4])" }
foreach obstruction $blockages { odb::dbObstruction_destroy $obstruction }
foreach stub $stubs { [lindex $stub 1] clearGuides }
close $report
write_db $build_dir/${trunk_name}_stubs.odb
if {$stub_markers} { error "the stub route left $stub_markers markers ($stub_drc)" }

