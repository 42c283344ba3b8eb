# CLOCK TRUNKS: TOPS AND MERGE (sourced by flow/trunk_routing.tcl)
# The stub route's database holds each stub as a net trunk_stub_<trunk id>_<index> with its pin
# and its pad port trunk_pad_<index>. The trunks' guides, and the guides of every other net,
# come back from the stage's input database, or from the guide database for a net whose wire
# the stub route took up.
set input_db [odb::dbDatabase_create]
odb::read_db $input_db $build_dir/$trunk_input
set input_block [[$input_db getChip] getBlock]
if {$guide_input ne ""} {
  set guide_db [odb::dbDatabase_create]
  odb::read_db $guide_db $build_dir/$guide_input
  set guide_block [[$guide_db getChip] getBlock]
}
set trunks [dict create]
set stubs {}
set pads {}
foreach net [[block] getNets] {
  if {![regexp {^trunk_stub_(\d+)_(\d+)$} [$net getName] -> id index]} continue
  set trunk [odb::dbNet_getNet [block] $id]
  if {$trunk eq "NULL"} { error "stub [$net getName] names no net" }
  dict set trunks $id $trunk
  set port [[block] findBTerm trunk_pad_$index]
  if {$port eq "NULL" || [$port getNet] ne $net} { error "stub [$net getName] has no pad port" }
  set objects [concat [lmap iterm [$net getITerms] { list iterm $iterm }] \
    [lmap bterm [$net getBTerms] { expr {$bterm eq $port ? [continue] : [list bterm $bterm]} }]]
  if {[llength $objects] != 1} { error "stub [$net getName] has [llength $objects] pins" }
  lassign [lindex $objects 0] kind object
  set box [[lindex [$port getBPins] 0] getBBox]
  set pad_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend stubs [list $id $net $port $pad_rect]
  lappend pads [list $id $kind $object [$object getBBox] [pin_window [$object getBBox]] $pad_rect]
}
if {![llength $stubs]} {
  note "no stubs: no trunk was routed"
  close $report
  write_db $build_dir/$trunk_output
  return
}
set trunk_guides [dict create]
dict for {id trunk} $trunks {
  set input_net [$input_block findNet [$trunk getName]]
  if {$input_net eq "NULL" || ![llength [$input_net getGuides]]} { error "trunk [$trunk getName] has no guide in $trunk_input" }
  dict set trunk_guides $id [guide_list $input_net]
}
note "tops: [dict size $trunks] trunks, [llength $stubs] stubs"

# TOPS
# Each trunk's pads are joined by a net of its own, with the trunk's non-default rule. Its pins
# are ports on M7 over the pads, of the pad's length along the M7 track, since a port on M6
# would overlap the stub's pad; the merge joins pad and port by a via. Its guides are the
# trunk's global route guides, on whatever layer, laid on both M6 and M7, since the global route took some trunk runs down to M4 and M5, and each
# pad's window on M6 and M7; all widened to whole global route cells.
set gcell [[block] getGCellGrid]
set gcell_x [$gcell getGridX]
set gcell_y [$gcell getGridY]
set gcell_dx [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
set gcell_dy [expr {[lindex $gcell_y 1] - [lindex $gcell_y 0]}]
proc gcell_box {x1 y1 x2 y2} {
  global gcell_x gcell_y gcell_dx gcell_dy die
  set x0 [lindex $gcell_x 0]
  set y0 [lindex $gcell_y 0]
  return [list [expr {max($x0 + ($x1 - $x0) / $gcell_dx * $gcell_dx, [$die xMin])}] \
    [expr {max($y0 + ($y1 - $y0) / $gcell_dy * $gcell_dy, [$die yMin])}] \
    [expr {min($x0 + ($x2 - $x0 + $gcell_dx - 1) / $gcell_dx * $gcell_dx, [$die xMax])}] \
    [expr {min($y0 + ($y2 - $y0 + $gcell_dy - 1) / $gcell_dy * $gcell_dy, [$die yMax])}]]
}
set top_boxes [dict create]
dict for {id guides} $trunk_guides {
  foreach guide $guides {
    lassign $guide - - x1 y1 x2 y2
    dict set top_boxes $id [gcell_box $x1 $y1 $x2 $y2] 1
  }
}
foreach pad $pads {
  lassign $pad id kind object box window
  dict set top_boxes $id [gcell_box {*}$window] 1
}
set tops [dict create]
dict for {id net} $trunks {
  set top [odb::dbNet_create [block] trunk_top_$id]
  $top setNonDefaultRule [$net getNonDefaultRule]
  dict set tops $id $top
}
set top_ports {}
set index 0
set half_width [expr {[$layer(M7) getWidth] / 2}]
foreach stub $stubs {
  lassign $stub id net port pad_rect
  lassign $pad_rect x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set top_port [odb::dbBTerm_create [dict get $tops $id] trunk_port_$index]
  $top_port setIoType INOUT
  set bpin [odb::dbBPin_create $top_port]
  odb::dbBox_create $bpin $layer(M7) [expr {$x - $half_width}] [expr {$y - $pad_half_length}] [expr {$x + $half_width}] [expr {$y + $pad_half_length}]
  $bpin setPlacementStatus FIRM
  lappend top_ports [list $id $top_port $x $y]
  incr index
}

# ROUTE OF THE TOPS
# The stubs keep their wires and pad ports, and have no guides. M3 to M5 are blocked over the
# whole die but for a hole around each stub's own shapes on the layer, so that the tops stay on
# M6 and M7: the router counts a stub's shape under a blockage as a short, though the stub is
# not routed again. A hole is the box of the stub's shapes on the layer grown by hole_margin,
# too little for another wire to pass. The blockages count as wires of the layer's minimum
# width for the spacing rules: as wide shapes they asked for more than the margin (20,823
# markers in the first pass).
set hole_margin [dbu 0.08]
set holes [dict create M3 {} M4 {} M5 {}]
foreach stub $stubs {
  set boxes [dict create]
  foreach shape [wire_shapes [lindex $stub 1]] {
    lassign $shape name x1 y1 x2 y2
    if {![dict exists $holes $name]} continue
    if {[dict exists $boxes $name]} {
      lassign [dict get $boxes $name] bx1 by1 bx2 by2
      dict set boxes $name [list [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}] [expr {max($x2, $bx2)}] [expr {max($y2, $by2)}]]
    } else {
      dict set boxes $name [list $x1 $y1 $x2 $y2]
    }
  }
  dict for {name box} $boxes {
    lassign $box x1 y1 x2 y2
    dict lappend holes $name [list [expr {max($x1 - $hole_margin, [$die xMin])}] [expr {max($y1 - $hole_margin, [$die yMin])}] \
      [expr {min($x2 + $hole_margin, [$die xMax])}] [expr {min($y2 + $hole_margin, [$die yMax])}]]
  }
}
set blockages {}
dict for {name boxes} $holes {
  foreach rect [die_less $boxes] {
    set obstruction [odb::dbObstruction_create [block] $layer($name) {*}$rect]
    $obstruction setEffectiveWidth [$layer($name) getWidth]
    lappend blockages $obstruction
  }
}
note "tops: [llength $blockages] blockages on M3 to M5"
dict for {id top} $tops {
  foreach box [dict keys [dict get $top_boxes $id]] {
    set rect [odb::new_Rect {*}$box]
    foreach {name above} {M6 M6 M6 M7 M7 M7} { odb::dbGuide_create $top $layer($name) $layer($above) $rect 0 }
  }
}
set top_drc $build_dir/reports/${trunk_name}_top_drc.rpt
detailed_route -droute_end_iter 16 -or_seed 1 -verbose 1 -drc_report_iter_step 1 -output_drc $top_drc
foreach obstruction $blockages { odb::dbObstruction_destroy $obstruction }
lassign [drc_report_nets $top_drc] top_markers
note "tops: $top_markers markers"
set unwired [lmap top [dict values $tops] { expr {[$top getWire] eq "NULL" ? [$top getName] : [continue]} }]
if {[llength $unwired]} { error "tops without a wire: [llength $unwired] ([lrange $unwired 0 4])" }

# MERGE
# Each pin goes back to its trunk, and the trunk's wire takes its stubs' wires (pads included),
# the metal of its pads, a via from each pad up to M7 with the M7 metal of the top's port, and
# its top's wire.
dict for {id net} $trunks { odb::dbWire_create $net }
foreach pad $pads {
  lassign $pad id kind object
  $object disconnect
  $object connect [dict get $trunks $id]
}
set encoder [odb::dbWireEncoder]
proc add_path {wire layer points} {
  global encoder
  $encoder append $wire
  $encoder newPath $layer ROUTED
  foreach {x y} $points { $encoder addPoint $x $y }
  $encoder end
}
foreach stub $stubs {
  lassign $stub id net port pad_rect
  set wire [[dict get $trunks $id] getWire]
  $wire append [$net getWire]
  lassign $pad_rect x1 y1 x2 y2
  set y [expr {($y1 + $y2) / 2}]
  add_path $wire $layer(M6) [list [expr {$x1 + $pad_half_width}] $y [expr {$x2 - $pad_half_width}] $y]
  odb::dbBTerm_destroy $port
  odb::dbNet_destroy $net
}
set via67 [$tech findVia VIA67]
foreach top_port $top_ports {
  lassign $top_port id port x y
  set wire [[dict get $trunks $id] getWire]
  add_path $wire $layer(M7) [list $x [expr {$y - $pad_half_length + $pad_half_width}] $x [expr {$y + $pad_half_length - $pad_half_width}]]
  $encoder append $wire
  $encoder newPath $layer(M6) ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia $via67
  $encoder end
  odb::dbBTerm_destroy $port
}
dict for {id top} $tops {
  [[dict get $trunks $id] getWire] append [$top getWire]
  odb::dbNet_destroy $top
}

# Every other net without a wire gets its guides back, from the input database, or from the
# guide database where the input has none (a net whose wire the stub route took up). The
# trunks keep their wires and no guides.
set restored 0
foreach net [[block] getNets] {
  if {[$net getWire] ne "NULL" || [llength [$net getGuides]] || [$net getSigType] in {POWER GROUND}} continue
  set source [$input_block findNet [$net getName]]
  if {($source eq "NULL" || ![llength [$source getGuides]]) && $guide_input ne ""} { set source [$guide_block findNet [$net getName]] }
  if {$source eq "NULL" || ![llength [$source getGuides]]} continue
  guides_restore $net [guide_list $source]
  incr restored
}
note "guides restored on $restored nets"
set markers $top_markers
note "markers left: $markers"
close $report
write_db $build_dir/$trunk_output
if {$markers} { error "the top route left $markers markers ($top_drc)" }
