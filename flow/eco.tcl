source flow/common.tcl
source scripts/report_common.tcl
set ::clock_tree_built 1
load_corners $build_dir/5_2_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_dont_use [get_lib_cells $dont_use_cells]

# TIMING ECO ON THE ROUTED DATABASE
# The last setup and hold misses are repaired on extracted parasitics, and only the cells and
# nets that the repair touches are placed and routed again.

proc slack_line {label} {
  return [format "%s: setup worst_slack %.1f ps tns %.1f ps, hold worst_slack %.1f ps tns %.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# PARASITICS FROM THE ROUTED WIRES
# They come from a session of their own (eco_extract.tcl), since an extraction in this session
# would reorder the wires that the detailed route below keeps.
foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_3_eco_routed.spef }
set report [open $build_dir/reports/5_3_eco.rpt w]
puts $report [slack_line "routed"]
puts [slack_line "routed"]

# CELLS BEFORE THE REPAIR
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# The trunks hold wires and no guides since the trunk route, and the global router loads no
# route unless every net has guides (grt::have_routes read false on the trunk route's
# database), so the trunks take back the global route's guides for this session. The nets
# that keep their wires lose their guides again below.
source flow/eco_routing.tcl
set grt_db [odb::dbDatabase_create]
odb::read_db $grt_db $build_dir/5_1_grt.odb
set grt_block [[$grt_db getChip] getBlock]
set trunks_guided 0
foreach net [lindex [clock_network] 0] {
  if {[llength [$net getGuides]]} continue
  set grt_net [$grt_block findNet [$net getName]]
  if {$grt_net eq "NULL" || ![llength [$grt_net getGuides]]} { error "trunk [$net getName] has no guide in 5_1_grt.odb" }
  guides_restore $net [guide_list $grt_net]
  incr trunks_guided
}
puts $report "trunks given the global route's guides for the incremental global route: $trunks_guided"
if {![grt::have_routes]} { error "the global router loads no route from 5_2_route.odb" }
remove_fillers
global_route -start_incremental

# CLOCK LEAVES
# Leaves over the clock pin slew limit and late leaf drivers (flow/eco_clock.tcl). On the level
# routed before the trunks were held, this step cut and sized them, first, since that moved the
# clock arrivals that the repairs below time against.
source flow/eco_clock.tcl
# The trunks hold their wires on M6 and M7, and no ECO stage can route one again on the routed
# level (flow/eco_clock.tcl), so the step only reports here.
foreach line [eco_clock_run 0] { puts $report "clock leaves: $line" }
puts $report [slack_line "after the clock leaves"]

# The flow holds test_mode at 0, so no stage buffered its net to the clock gates' SE pins
# (6.3 ns of slew at SS on the first sign-off). With the case analysis lifted in this session
# only, the electrical repair sees that net as well. A margin of 5% takes up differences
# between this session's extraction and sign-off's.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports test_mode]
puts $report [slack_line "after the electrical repair"]

# The clock leaf split of earlier ECOs copied only buffer leaves, with their one input; the
# step above copies any leaf driver with all its inputs and takes its place. The port register
# balance of earlier ECOs is not run either: sign-off's port register spread passed on the
# routed level of the leaf driver tree (46.9 ps from the mean at SS against 58.8 ps).
# Setup and hold are repaired to 8 ps, since the new nets are timed on estimated wires.
repair_timing -setup -setup_margin 8 -repair_tns 100
repair_timing -hold -hold_margin 8
puts $report [slack_line "repaired, extracted parasitics on the nets that kept their pins"]

# LEGALIZATION OF NEW AND RESIZED CELLS ONLY
# Cells that kept their master are locked while the new and resized ones are legalized.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
pad_wide_cells
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# NETS TO ROUTE AGAIN
# Every net on a new, resized or moved cell loses its wire, so the router takes it up afresh.
set changed_cells 0
set touched {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getId] $net }
  }
}
# A trunk among them is routed again by the ECO's trunk stage (flow/eco_trunk.tcl). Its old
# wire's M6 and M7 shapes are kept and become guides beside those of the incremental global
# route, so that its new route can take the corridor that the old one leaves.
set trunk_ids [dict create]
foreach net [lindex [clock_network] 0] { dict set trunk_ids [$net getId] 1 }
set old_trunk_boxes [dict create]
dict for {id net} $touched {
  if {![dict exists $trunk_ids $id] || [$net getWire] eq "NULL"} continue
  dict set old_trunk_boxes $id [lmap shape [wire_shapes $net] { expr {[lindex $shape 0] in {M6 M7} ? [lrange $shape 1 4] : [continue]} }]
}
set cleared 0
dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[[block] findInst $name] eq "NULL"} { incr removed }
}
puts $report "cells new, resized or moved: $changed_cells; removed: $removed; nets routed again: [dict size $touched] ($cleared had wires)"
global_route -end_incremental
set tech [ord::get_db_tech]
dict for {id boxes} $old_trunk_boxes {
  set net [odb::dbNet_getNet [block] $id]
  foreach box $boxes {
    foreach name {M6 M7} { odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $name] [odb::new_Rect {*}$box] 0 }
  }
}
puts $report "trunks routed again by the ECO's trunk stage: [dict size $old_trunk_boxes]"
if {[dict size $old_trunk_boxes]} {
  close $report
  error "the ECO changed pins on [dict size $old_trunk_boxes] clock trunks, which no ECO stage can route again on the routed level"
}

# The detailed router routes every net that has a guide and keeps the wires of nets without
# one. Only the nets routed again keep their guides, so that the router takes up those alone.
# A net which must be routed again after all takes its guides from the main route's database.
set unguided 0
foreach net [[block] getNets] {
  if {[$net getWire] ne "NULL" && [llength [$net getGuides]]} {
    $net clearGuides
    incr unguided
  }
}
puts $report "guides kept on [expr {[llength [[block] getNets]] - $unguided}] nets, cleared on $unguided routed nets"

close $report

# The repaired and legalized database goes to the trunk route of the ECO (flow/eco_trunk.tcl),
# which routes again the trunks of changed leaf drivers, and then to the ECO's detailed route
# (flow/eco_route.tcl).
write_db $build_dir/5_3_eco_placed.odb

