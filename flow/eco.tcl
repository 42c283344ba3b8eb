source flow/common.tcl
source scripts/report_common.tcl
source flow/pin_access.tcl
source flow/trunk_hold.tcl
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
# route unless every net has guides, so the trunks take back the global route's guides for
# this session. The nets that keep their wires lose their guides again below.
source flow/eco_routing.tcl
set grt_db [odb::dbDatabase_create]
odb::read_db $grt_db $build_dir/5_1_grt.odb
set grt_block [[$grt_db getChip] getBlock]
set trunks [lindex [clock_network] 0]
set trunk_ids [dict create]
set trunks_guided 0
foreach net $trunks {
  dict set trunk_ids [$net getId] 1
  if {[llength [$net getGuides]]} continue
  set grt_net [$grt_block findNet [$net getName]]
  if {$grt_net eq "NULL" || ![llength [$grt_net getGuides]]} { error "trunk [$net getName] has no guide in 5_1_grt.odb" }
  guides_restore $net [guide_list $grt_net]
  incr trunks_guided
}
odb::dbDatabase_destroy $grt_db
puts $report "trunks given the global route's guides for the incremental global route: $trunks_guided"
if {![grt::have_routes]} { error "the global router loads no route from 5_2_route.odb" }
# Each trunk's pins, to prove below that the ECO left every trunk as it was routed.
proc trunk_pins {} {
  global trunks
  set pins {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$net getName] [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return [lsort $pins]
}
set trunk_pins_before [trunk_pins]
remove_fillers
global_route -start_incremental

# CLOCK LEAVES
# Leaves over the clock pin slew limit and late leaf drivers (flow/eco_clock.tcl), with the
# trunks held: an over-slew leaf hands pins to its siblings, and a late leaf driver is sized up
# only in place on the same input pin. This comes first, since it moves the clock arrivals that
# the repairs below time against.
source flow/eco_clock.tcl
foreach line [eco_clock_run 1] { puts $report "clock leaves: $line" }
# A clock pin moved to another leaf driver has no parasitics on its new leaf net in this
# session, so the repair below times it without the wire to it. On the first held-trunk ECO,
# two shift paths into such a pin, repaired to +8 ps here, missed hold by 2.5 ps at sign-off
# (capture at g_stream[3].u_write_buffer/g_entry[5].data[106], moved to a copy). Each moved
# pin therefore gets eco_moved_hold_margin ps of hold uncertainty more than the constraints'
# for this session's repair only.
set eco_moved_hold_margin 15
set hold_uncertainty 10                         ;# ps, the functional constraints' hold uncertainty
foreach iterm $eco_moved_pins {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $eco_moved_hold_margin}] [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
}
puts $report "clock pins moved to another leaf driver, with $eco_moved_hold_margin ps more hold uncertainty: [llength $eco_moved_pins]"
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
# A leaf driver sized up in place keeps it, since its trunk's wire lands on its pin.
foreach inst $eco_clock_pinned {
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
# The trunks keep their wires: a trunk pin may only be on a leaf driver sized up in place.
set pinned_names [lmap inst $eco_clock_pinned { $inst getName }]
set trunk_pins_after [trunk_pins]
set changed_trunk_pins {}
foreach pin $trunk_pins_before {
  if {$pin ni $trunk_pins_after} { lappend changed_trunk_pins $pin }
}
foreach pin $trunk_pins_after {
  if {$pin ni $trunk_pins_before} { lappend changed_trunk_pins $pin }
}
foreach pin $changed_trunk_pins {
  if {[lindex $pin 1] ni $pinned_names} {
    close $report
    error "the ECO changed a trunk pin: $pin"
  }
}
foreach id [dict keys $touched] {
  if {[dict exists $trunk_ids $id]} { dict unset touched $id }
}
# The leaf nets whose clock pins moved to another leaf driver are routed again as well.
foreach net $eco_clock_nets { dict set touched [$net getId] $net }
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
# A trunk on a leaf driver sized up in place came out of the repair without its wire (on the
# first held-trunk ECO, the trunk of the one ICGx4 sized to ICGx5); its pins are those of the
# routed database (checked above), so it takes that wire back, compared shape by shape.
puts $report "trunks without a wire after the repair, taken back from 5_2_route.odb: [restore_trunk_wires $build_dir/5_2_route.odb]"
flush $report

# The detailed router routes every net that has a guide and keeps the wires of nets without
# one. Only the nets routed again keep their guides, so that the router takes up those alone.
# The cleared guides are kept aside, so that a net which must be routed again after all gets
# its guides back.
source flow/eco_routing.tcl
set unguided 0
set saved_guides [dict create]
foreach net [[block] getNets] {
  if {[$net getWire] ne "NULL" && [llength [$net getGuides]]} {
    dict set saved_guides [$net getId] [guide_list $net]
    $net clearGuides
    incr unguided
  }
}
puts $report "guides kept on [expr {[llength [[block] getNets]] - $unguided}] nets, cleared on $unguided routed nets"

proc reroute_nets {nets} {
  global saved_guides
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {[dict exists $saved_guides [$net getId]]} { guides_restore $net [dict get $saved_guides [$net getId]] }
  }
}

# The repaired and legalized database is kept, so that a new detailed route can start here.
write_db $build_dir/5_3_eco_placed.odb

# DETAILED ROUTE AND FILL
# On the routed level of the changed RTL the ECO's route fell from 7,172 violations to 235 in
# five passes, then by a few a pass to 209 at its twelfth, and rose to 408 by its twentieth
# (runs, Timing ECO on the routed level). It stops after eight passes, and the reroute stage
# routes its markers' nets afresh. The router can stop on a pin without an access point
# (DRT-1231) on a net that kept its wire next to a changed cell: that net loses its wire, gets
# its guides back, and the route runs again, at most six times. An error that names no net
# stops the stage, and so does one that names a trunk. The trunks are held for each route as
# special wires and take their wires back from the routed database after it
# (flow/trunk_hold.tcl); the stored pin access catalog is cleared before each route
# (flow/pin_access.tcl).
set route_rounds 0
while 1 {
  clear_pin_access
  hold_trunks 1
  set message [detailed_route_named -droute_end_iter 8 -or_seed 1 -verbose 1 \
                 -output_drc $build_dir/reports/5_3_eco_drc.rpt]
  hold_trunks 0 $build_dir/5_2_route.odb
  if {$message eq ""} break
  incr route_rounds
  puts $report "detailed route stopped: $message"
  set nets [nets_in_message $message]
  if {$route_rounds > 6 || [llength $nets] == 0} {
    close $report
    error "ECO detailed route failed: $message"
  }
  foreach net $nets {
    if {[dict exists $trunk_ids [$net getId]]} {
      close $report
      error "ECO detailed route stopped on a trunk: $message"
    }
  }
  reroute_nets $nets
  puts $report "  [llength $nets] nets named in it lose their wires: [lmap net $nets { $net getName }]"
}
filler_placement [concat {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
check_placement -verbose
global_connect
close $report

write_db $build_dir/5_3_eco.odb
