source flow/common.tcl
read_slow_liberty
read_db $build_dir/6_final.odb
set views $build_dir/views

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/yacuiba_iou.lef.partial

# RESERVED TRACKS IN THE ABSTRACT
# The bloated abstract covers M6 and M7 whole. Their covers are cut into strips that leave every
# reserved track open for the chip's feedthroughs, up to the wire edges of its neighbour tracks,
# so a chip wire on the track keeps the minimum spacing to the block.
set lef [open $views/yacuiba_iou.lef.partial]
set text [read $lef]
close $lef
set die [[block] getDieArea]
set die_rect [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {round([microns $value] * 1000)} }]
foreach layer_name $reserved_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set open_half [expr {[lindex $tracks 1] - [lindex $tracks 0] - [$layer getWidth] / 2}]
  set bands {}
  for {set index 0} {$index < [llength $tracks]} {incr index $reserved_period} {
    set track [lindex $tracks $index]
    lappend bands [expr {$track - $open_half}] [expr {$track + $open_half}]
  }
  lappend bands [expr {$horizontal ? [$die yMax] : [$die xMax]}] {}
  set strips {}
  set start [expr {$horizontal ? [$die yMin] : [$die xMin]}]
  foreach {end next} $bands {
    if {$end > $start} {
      set box [expr {$horizontal ? [list [$die xMin] $start [$die xMax] $end] : [list $start [$die yMin] $end [$die yMax]]}]
      lappend strips "     RECT  [join [lmap value $box { format %.3f [microns $value] }]] ;"
    }
    set start $next
  }
  if {![regexp -indices "\n    LAYER $layer_name ;\n     RECT  (\[^;\]+) ;\n" $text cover corners]
      || [lmap value [string range $text {*}$corners] { expr {round($value * 1000)} }] ne $die_rect} {
    error "the abstract has no cover of the whole die on $layer_name"
  }
  set text [string replace $text {*}$cover "\n    LAYER $layer_name ;\n[join $strips \n]\n"]
  puts "$layer_name: [llength $strips] obstruction strips around the reserved tracks"
}
set lef [open $views/yacuiba_iou.lef w]
puts $lef "# Abstract of yacuiba_iou, written by flow/views.tcl (make views) from the final database"
puts -nonewline $lef $text
close $lef
file delete $views/yacuiba_iou.lef.partial

# PARASITICS
# The kit has one set of RC rules, so one extraction is written for every corner.
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $views/yacuiba_iou_$corner.spef.partial
}
foreach corner {SS TT FF} {
  file rename -force $views/yacuiba_iou_$corner.spef.partial $views/yacuiba_iou_$corner.spef
}
