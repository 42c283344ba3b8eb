source flow/common.tcl
read_db $build_dir/2_2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
# Rails on M1 and M2 under every row, straps on M8 and M9 only. Each M8 strap is centred on a
# rail of its own net, and is narrow enough to clear the via stacks of the other net's rails on
# either side of it. The M9 straps run to the die edge, so that the stacks of the outermost
# rails, which may jog outwards, still land on them. check_power_grid failed the whole net while
# some landings stood beyond the strap ends.
set rail_pitch 0.54
set core [[block] getCoreArea]
set m8_offset [expr {$rail_pitch / 2.0}]
set m8_spacing [expr {$m8_strap_pitch / 2.0 - $rail_pitch / 2.0 - $m8_strap_width}]
set m9_spacing [expr {$m9_strap_pitch / 2.0 - $m9_strap_width}]

# Each M9 strap is centred on an M7 track of index 2 mod 4, midway between two reserved tracks,
# and the stacks below it stand on that centre line.
set core_left [microns [$core xMin]]
set m7_grid [[block] findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_first [microns [lindex [$m7_grid getGridX] 0]]
set m7_pitch [expr {[microns [lindex [$m7_grid getGridX] 1]] - $m7_first}]
set column_pitch [expr {$reserved_period * $m7_pitch}]
set first_column [expr {$m7_first + 2 * $m7_pitch}]
set m9_offset [expr {$first_column + ceil(($core_left + $m9_strap_pitch / 4.0 - $first_column) / $column_pitch) * $column_pitch - $core_left}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_spacing \
  -pitch $m8_strap_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_spacing \
  -pitch $m9_strap_pitch -offset $m9_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_cut_pitch
pdngen

# VIA STACKS
# pdngen would stack M2 or M4 straight up to M9, and so put an M6 landing on a reserved track
# wherever a rail lies under one. These stacks jog to the nearest free M6 track first, on M3 from
# a rail and on M5 from an SRAM pin, and stand on the M9 strap's centre line, which is an M7 track
# of index 2 mod 4. Every landing is then one track clear of the reserved ones.
proc supply_shapes {net layer} {
  set shapes {}
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc layer_tracks {layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} { return [$grid getGridY] }
  return [$grid getGridX]
}

set m6_tracks [layer_tracks M6]
set m7_tracks [layer_tracks M7]
set m6_first [lindex $m6_tracks 0]
set m6_pitch [expr {[lindex $m6_tracks 1] - $m6_first}]

set vias {}
foreach name {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78 VIA89} {
  dict set vias $name [[ord::get_db_tech] findVia $name]
}
set m8_pad_half [dbu 0.020]
set m8_spacing_dbu [dbu 0.040]
set v8_clearance [dbu 0.060]
set m8_patch_half [dbu 0.100]

# The free M6 track nearest to y, as {track mode strap}. A landing near a strap of its own net
# ends on that strap, since a VIA89 of its own would stand too close to the strap's via array:
# a pad wholly inside the strap needs nothing more ("strap"), and one beside it or partly over
# it gets an M8 tab out to it ("tab"). Any other landing gets a VIA89 of its own ("pad").
proc landing_track {y blocked own} {
  global m6_first m6_pitch m6_tracks reserved_period m8_pad_half m8_spacing_dbu v8_clearance landings
  if {[dict exists $landings $y]} { return [dict get $landings $y] }
  set nearest [expr {round(double($y - $m6_first) / $m6_pitch)}]
  set best ""
  foreach index [list $nearest [expr {$nearest - 1}] [expr {$nearest + 1}] [expr {$nearest - 2}] [expr {$nearest + 2}]] {
    if {$index < 0 || $index >= [llength $m6_tracks] || $index % $reserved_period == 0} continue
    set track [lindex $m6_tracks $index]
    set clear 1
    foreach strap $blocked {
      lassign $strap - low - high
      if {$track + $m8_pad_half + $m8_spacing_dbu > $low && $track - $m8_pad_half - $m8_spacing_dbu < $high} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set landing [list $track pad {}]
    foreach strap $own {
      lassign $strap - low - high
      if {$track - $m8_pad_half >= $low && $track + $m8_pad_half <= $high} {
        set landing [list $track strap $strap]
        break
      }
      if {$track + $m8_pad_half + $v8_clearance > $low && $track - $m8_pad_half - $v8_clearance < $high} {
        set landing [list $track tab $strap]
        break
      }
    }
    if {$best eq "" || abs($track - $y) < abs([lindex $best 0] - $y)} { set best $landing }
  }
  dict set landings $y $best
  return $best
}

# An M8 pad alone is below the layer's minimum area, so a pad landing gets an M8 patch along the
# layer's direction. A tab reaches from the pad into the strap and stands out of it by at least
# the layer's minimum step.
proc add_stack {swire x y first blocked own} {
  global vias m8_pad_half m8_patch_half
  set landing [landing_track $y $blocked $own]
  if {$landing eq ""} { return 0 }
  lassign $landing track mode strap
  if {$first eq "M2"} {
    set jog_layer M3
    set below {VIA23}
    set above {VIA34 VIA45 VIA56 VIA67 VIA78}
  } else {
    set jog_layer M5
    set below {VIA45}
    set above {VIA56 VIA67 VIA78}
  }
  if {$mode eq "pad"} { lappend above VIA89 }
  foreach name $below {
    odb::dbSBox_create $swire [dict get $vias $name] $x $y STRIPE
  }
  set layer [[ord::get_db_tech] findLayer $jog_layer]
  set half [expr {[$layer getWidth] / 2}]
  set reach [dbu 0.027]
  odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {min($y, $track) - $reach}] \
    [expr {$x + $half}] [expr {max($y, $track) + $reach}] STRIPE
  foreach name $above {
    odb::dbSBox_create $swire [dict get $vias $name] $x $track STRIPE
  }
  set m8 [[ord::get_db_tech] findLayer M8]
  set step [dbu 0.040]
  if {$mode eq "pad"} {
    odb::dbSBox_create $swire $m8 [expr {$x - $m8_patch_half}] [expr {$track - $m8_pad_half}] \
      [expr {$x + $m8_patch_half}] [expr {$track + $m8_pad_half}] STRIPE
  } elseif {$mode eq "tab"} {
    lassign $strap - low - high
    if {$track > ($low + $high) / 2} {
      set bottom [expr {$high - $step}]
      set top [expr {max($track + $m8_pad_half, $high + $step)}]
    } else {
      set bottom [expr {min($track - $m8_pad_half, $low - $step)}]
      set top [expr {$low + $step}]
    }
    odb::dbSBox_create $swire $m8 [expr {$x - $m8_patch_half}] $bottom [expr {$x + $m8_patch_half}] $top STRIPE
  }
  return 1
}

# Macro pin shapes on a layer, in die coordinates.
proc macro_pin_shapes {inst pin layer} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne $layer} continue
      set x1 [$geometry xMin]
      set x2 [$geometry xMax]
      set y1 [$geometry yMin]
      set y2 [$geometry yMax]
      if {$orient in {MY R180}} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
      if {$orient in {MX R180}} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
      lappend shapes [list [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] \
                           [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]]
    }
  }
  return $shapes
}

# The M8 straps are read before any stack adds M8 shapes of its own.
set stack_margin [dbu 0.030]
set m8_straps [dict create VDD [supply_shapes VDD M8] VSS [supply_shapes VSS M8]]
foreach net {VDD VSS} other {VSS VDD} {
  set swire [odb::dbSWire_create [[block] findNet $net] ROUTED]
  set blocked [dict get $m8_straps $other]
  set own [dict get $m8_straps $net]
  set landings {}
  set targets {}
  foreach rail [supply_shapes $net M2] {
    lappend targets [list M2 {*}$rail]
  }
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach shape [macro_pin_shapes $inst $net M4] {
      lappend targets [list M4 {*}$shape]
    }
  }
  set stacks 0
  set missed 0
  foreach strap [supply_shapes $net M9] {
    lassign $strap strap_left - strap_right -
    set columns [list [expr {($strap_left + $strap_right) / 2}]]
    foreach target $targets {
      lassign $target layer left bottom right top
      set y [expr {($bottom + $top) / 2}]
      foreach x $columns {
        if {$x - $stack_margin < $left || $x + $stack_margin > $right} continue
        if {[add_stack $swire $x $y $layer $blocked $own]} { incr stacks } else { incr missed }
      }
    }
  }
  puts "$net: $stacks via stacks, $missed crossings without a clear landing"
}

# CHECK
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/2_3_power.odb
