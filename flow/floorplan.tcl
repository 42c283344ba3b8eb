source flow/common.tcl

# NETLIST
read_lef $tech_lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $sram_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_slow_liberty
read_verilog $build_dir/1_synth.v
link_design yacuiba_iou

# AREA
# Flops count at their scan twin's area, since utilization is taken on the scan netlist.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $inst]
  if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# OUTLINE
# The die is aspect_ratio wide to one high, and the core inside it carries the target utilization.
set row_height 0.27
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / ($target_utilization / 100.0)}]
set linear [expr {2.0 * $core_margin * ($aspect_ratio - 1.0)}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect_ratio * $core_area)) / (2.0 * $aspect_ratio)}]
set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {round($aspect_ratio * $die_height / 0.432) * 0.432}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site_name -die_area "0 0 $die_width $die_height" \
  -core_area "$core_left $core_bottom $core_right $core_top"
source $platform_dir/openRoad/make_tracks.tcl
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $utilization]

# MACRO FIELD
# Column k holds stream k's snapshot SRAM above its header SRAM. From west to east: column 0
# mirrored, channel A, column 1, column 2 mirrored and back to back with it, channel B,
# column 3. Every SRAM has its pins on its west edge in R0, so each channel sees two pin faces.
# The operand SRAM stands west of column 0, pins facing the main region.
set snapshot_ram {}
set header_ram {}
set operand_ram {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $sram_masters} continue
  set name [$inst getName]
  set path [string map {\\ ""} $name]
  if {[regexp {^u_atomic_store[./]u_operand_ram[./]u_macro$} $path] && $master eq "fakeram7_64x256"} {
    lappend operand_ram $inst
  } elseif {[regexp {^g_stream\[(\d+)\][./]u_order_queue[./]u_(snapshot|header)_ram[./]u_macro$} $path -> stream kind]} {
    if {$kind eq "snapshot" && $master eq "fakeram_256x128"} {
      dict lappend snapshot_ram $stream $inst
    } elseif {$kind eq "header" && $master eq "fakeram_256x64"} {
      dict lappend header_ram $stream $inst
    } else {
      error "SRAM $name has master $master"
    }
  } else {
    error "SRAM $name of master $master is not at a planned hierarchy path"
  }
}
foreach stream {0 1 2 3} {
  foreach {kind rams} [list snapshot $snapshot_ram header $header_ram] {
    if {![dict exists $rams $stream] || [llength [dict get $rams $stream]] != 1} {
      error "stream $stream needs exactly one $kind SRAM"
    }
  }
}
if {[llength $operand_ram] != 1} { error "expected one operand SRAM, found [llength $operand_ram]" }

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }
proc snap_near {value grid} { return [expr {round($value / $grid) * $grid}] }

lassign [macro_size [dict get $snapshot_ram 0]] column_width snapshot_height
lassign [macro_size [dict get $header_ram 0]] - header_height
set column_height [expr {$snapshot_height + $macro_stack_gap + $header_height}]
if {$column_height > $core_height - 2 * $macro_halo} {
  error "the SRAM columns ($column_height um) do not fit the core height ($core_height um)"
}

# Macro x on the 0.432 um grid (sites and M5 tracks), y on the 0.048 um M4 track grid, which
# puts every SRAM pin on an M4 track.
set x_grid 0.432
set y_grid 0.048
set header_y [snap_near [expr {$core_bottom + ($core_height - $column_height) / 2.0}] $y_grid]
# The snapshot SRAM's lowest pin (rd_out[0], M4) lies 0.048 um above its edge, and the header
# SRAM's M4 obstruction, wide metal, needs 0.072 um to it: abutted, the router's checker marked
# that pin in every column. The gap puts it 0.144 um away and is too narrow for a wire.
set snapshot_y [expr {$header_y + $header_height + $macro_stack_gap}]
set column_x(3) [snap_down [expr {$core_right - $field_east_margin - $column_width}] $x_grid]
set column_x(2) [snap_down [expr {$column_x(3) - $macro_channel - $column_width}] $x_grid]
set column_x(1) [snap_down [expr {$column_x(2) - $column_width}] $x_grid]
set column_x(0) [snap_down [expr {$column_x(1) - $macro_channel - $column_width}] $x_grid]
array set column_orient {0 MY 1 R0 2 MY 3 R0}
foreach stream {0 1 2 3} {
  place_macro -macro_name [[dict get $snapshot_ram $stream] getName] \
    -location "$column_x($stream) $snapshot_y" -orientation $column_orient($stream)
  place_macro -macro_name [[dict get $header_ram $stream] getName] \
    -location "$column_x($stream) $header_y" -orientation $column_orient($stream)
}

lassign [macro_size $operand_ram] operand_width operand_height
set operand_x [snap_down [expr {$column_x(0) - $operand_gap - $operand_width}] $x_grid]
set operand_y [snap_near [expr {$core_bottom + ($core_height - $operand_height) / 2.0}] $y_grid]
place_macro -macro_name [$operand_ram getName] -location "$operand_x $operand_y" -orientation R0

foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# PINS
# Pin positions follow the data flow: ingress on the west, slice ports on the north and south in
# the fabric's order, and the ring, clocks, resets and scan on the east with clk at mid-height.
proc port_bits {pattern} {
  set bits {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} { error "no port matches $pattern" }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc port_group {patterns} {
  set names {}
  foreach pattern $patterns { lappend names {*}[port_bits $pattern] }
  return $names
}

# Track positions on a layer's own grid from the die origin, as make_tracks.tcl laid them.
proc track_grid {layer} {
  set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    return [lmap y [$grid getGridY] {microns $y}]
  }
  return [lmap x [$grid getGridX] {microns $x}]
}

# Spread names evenly over the tracks between low and high, on every step-th track of the grid.
proc spread_pins {names layer low high step edge} {
  global die_width die_height
  set tracks {}
  set index 0
  foreach track [track_grid $layer] {
    if {$track >= $low && $track <= $high && $index % $step == 0} { lappend tracks $track }
    incr index
  }
  set stride [expr {max(1, [llength $tracks] / [llength $names])}]
  set spare [expr {[llength $tracks] - 1 - $stride * ([llength $names] - 1)}]
  if {$spare < 0} { error "[llength $names] pins do not fit on $layer between $low and $high" }
  set index [expr {$spare / 2}]
  foreach name $names {
    set position [lindex $tracks $index]
    switch $edge {
      west  { set location "0 $position"; set size {0.24 0.024} }
      east  { set location "$die_width $position"; set size {0.24 0.024} }
      south { set location "$position 0"; set size {0.024 0.24} }
      north { set location "$position $die_height"; set size {0.024 0.24} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index $stride
  }
}

# Ingress on the west, stream 0 northmost, a quarter of the edge each.
set west_span [expr {$die_height - 2 * $pin_corner_clearance}]
foreach stream {0 1 2 3} {
  set top [expr {$die_height - $pin_corner_clearance - $stream * $west_span / 4.0}]
  set names [port_group [list ingress${stream}_valid ingress${stream}_ready ingress${stream}_hdr* \
    ingress${stream}_be* ingress${stream}_data*]]
  spread_pins [lreverse $names] $ingress_pin_layer [expr {$top - $west_span / 4.0}] $top 1 west
}

# Slices 00 to 07 on the north edge west to east, 08 to 15 on the south edge east to west.
set slice_span [expr {($die_width - 2 * $pin_corner_clearance) / 8.0}]
for {set slice 0} {$slice < 16} {incr slice} {
  set nn [format %02d $slice]
  set names [port_group [list slice${nn}_req_valid slice${nn}_req_last slice${nn}_req_stream* \
    slice${nn}_req_token* slice${nn}_req_hdr* slice${nn}_req_data* slice${nn}_req_be* \
    slice${nn}_req_link_up slice${nn}_credit slice${nn}_ack_valid slice${nn}_ack_stream* slice${nn}_ack_token*]]
  if {$slice < 8} {
    set low [expr {$pin_corner_clearance + $slice * $slice_span}]
    spread_pins $names $slice_pin_layer $low [expr {$low + $slice_span}] $slice_pin_track_step north
  } else {
    set high [expr {$die_width - $pin_corner_clearance - ($slice - 8) * $slice_span}]
    spread_pins [lreverse $names] $slice_pin_layer [expr {$high - $slice_span}] $high $slice_pin_track_step south
  }
}

# East: clk at mid-height, the ring above it and resets and scan below it.
set middle [expr {$die_height / 2.0}]
set east_step [expr {round($east_pin_pitch / 0.048)}]
set above [port_group {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}]
set below [port_group {rst_n test_mode scan_en scan_in* scan_out*}]
set clk_track [lindex [track_grid $east_pin_layer] 0]
foreach track [track_grid $east_pin_layer] {
  if {abs($track - $middle) < abs($clk_track - $middle)} { set clk_track $track }
}
place_pin -pin_name clk -layer $east_pin_layer -location "$die_width $clk_track" -pin_size {0.24 0.024} -force_to_die_boundary
set offset [expr {$east_step * 0.048}]
spread_pins [lreverse $above] $east_pin_layer [expr {$clk_track + $offset}] \
  [expr {$clk_track + $offset * ([llength $above] + 1)}] $east_step east
spread_pins $below $east_pin_layer [expr {$clk_track - $offset * ([llength $below] + 1)}] \
  [expr {$clk_track - $offset}] $east_step east

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT
set report [open $build_dir/reports/2_floorplan.rpt w]
puts $report "FLOORPLAN"
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
puts $report [format "scan_cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" $utilization]
puts $report [format "cells %d" $cell_count]
puts $report "MACROS"
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  puts $report [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [microns $x] [microns $y] [$inst getOrient]]
}
close $report

write_db $build_dir/2_1_floorplan.odb
