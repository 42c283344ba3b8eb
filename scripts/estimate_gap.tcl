source flow/common.tcl
set ::clock_tree_built 1
set out_dir $::env(GAP_OUT)
set side $::env(GAP_SIDE)                ;# estimate or extracted
set tag [expr {[info exists ::env(GAP_TAG)] ? $::env(GAP_TAG) : $side}]
set mode $::env(GAP_MODE)                ;# func or shift
set path_count 200
file mkdir $out_dir

# DESIGN, PARASITICS AND CONSTRAINTS
# The functional mode reads the flow's SDC ahead of the parasitics, as the flow does. The shift
# SDC is read after them: it picks the register nearest the mean clock arrival as the reference
# of its port delays (sign-off's at_mean_arrival), and without wires that pick is another
# register.
set corners [expr {[info exists ::env(GAP_CORNERS)] ? $::env(GAP_CORNERS) : {slow fast}}]
read_corner_liberty $corners
read_db $::env(GAP_DB)
if {$mode eq "func"} {
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
if {[info exists ::env(GAP_RC)]} { source $::env(GAP_RC) }
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
if {$side eq "estimate"} {
  if {![grt::have_routes]} { error "$::env(GAP_DB) holds no global route guides" }
  estimate_parasitics -global_routing -spef_file $out_dir/${tag}_$mode.spef
} else {
  foreach corner $corners { read_spef -corner $corner $::env(GAP_SPEF) }
}
if {$mode eq "shift"} {
  read_sdc constraints/yacuiba_iou.shift.sdc
  set_propagated_clock [all_clocks]
}
set summary [open $out_dir/${tag}_$mode.txt w]
puts $summary [format "%s %s, both corners: setup worst_slack %.1f ps tns %.1f ps, hold worst_slack %.1f ps tns %.1f ps" $tag $mode \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $summary

# WORST PATHS AND THE OTHER SIDE'S ENDPOINTS
# One path an endpoint, as JSON, so that the comparison can split clock, cell and wire delay.
# An endpoint list from the other side's session adds its endpoints to this side's own worst.
foreach {check delay corner} {setup max slow hold min fast} {
  if {$corner ni $corners || ($mode eq "shift" && $check eq "setup")} continue
  report_checks -path_delay $delay -corner $corner -group_path_count $path_count -endpoint_path_count 1 -digits 6 \
    -format json > $out_dir/${tag}_${mode}_${check}_worst.json
  set other [expr {$side eq "estimate" ? "extracted" : "estimate"}]
  set listed $out_dir/endpoints_${other}_${mode}_$check.txt
  if {![file exists $listed]} continue
  # Brackets in instance names must be escaped for the pattern match, those of a macro's bus
  # pin must not, and an output endpoint is a port.
  set file [open $listed]
  set names [split [string trim [read $file]] \n]
  close $file
  set pins {}
  set missing {}
  foreach name $names {
    set slash [string last / $name]
    set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set pin [get_pins -quiet $instance/[string range $name [expr {$slash + 1}] end]]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { lappend missing $name; continue }
    lappend pins {*}$pin
  }
  set summary [open $out_dir/${tag}_$mode.txt a]
  puts $summary "$check: [llength $names] listed endpoints, [llength $pins] found, not found: $missing"
  close $summary
  report_checks -path_delay $delay -corner $corner -to $pins -group_path_count [expr {[llength $pins] + 10}] \
    -endpoint_path_count 1 -digits 6 -format json > $out_dir/${tag}_${mode}_${check}_listed.json
}
if {$mode eq "shift" || ![info exists ::env(GAP_NETS)]} exit

# WIRE LENGTH BY LAYER
# Every twentieth signal net and every clock net: routed length (or guide length on the global
# route) per routing layer and vias per cut layer, for the regression of each net's SPEF R and C.
# The global route's side takes the extracted side's sample by name.
set sample {}
if {[info exists ::env(GAP_SAMPLE)]} {
  set file [open $::env(GAP_SAMPLE)]
  foreach line [split [string trim [read $file]] \n] { lappend sample [[block] findNet [lindex [split $line \t] 0]] }
  close $file
} else {
  set index 0
  foreach net [[block] getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    incr index
    if {$type eq "CLOCK" || $index % 20 == 0} { lappend sample $net }
  }
}
set decoder [odb::dbWireDecoder]
set lengths [open $::env(GAP_NETS) w]
foreach net $sample {
  if {$net eq "NULL"} continue
  set type [$net getSigType]
  set metal [dict create]
  set points [dict create]
  set cuts [dict create]
  if {$side eq "extracted"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set layer ""
    set point ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_JUNCTION]} {
        set layer [[$decoder getLayer] getName]
        set point ""
        if {$opcode == $odb::dbWireDecoder_JUNCTION} { set point [dict get $points [$decoder getJunctionValue]] }
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {$point ne ""} {
          lassign $point px py
          dict incr metal $layer [expr {abs($x - $px) + abs($y - $py)}]
        }
        set point [list $x $y]
        dict set points [$decoder getJunctionId] $point
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        dict incr cuts $bottom
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        dict set points [$decoder getJunctionId] $point
      }
    }
  } else {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr metal [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
  }
  set fields [list [$net getName] $type]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend fields [expr {[dict exists $metal $layer] ? [microns [dict get $metal $layer]] : 0}]
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    lappend fields [expr {[dict exists $cuts $layer] ? [dict get $cuts $layer] : 0}]
  }
  puts $lengths [join $fields \t]
}
close $lengths
