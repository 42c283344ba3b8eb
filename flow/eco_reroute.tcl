source flow/common.tcl
source flow/eco_routing.tcl
source scripts/report_common.tcl
source flow/pin_access.tcl
source flow/trunk_hold.tcl
source flow/trunk_corner.tcl
read_db $build_dir/5_3_eco.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

# ROUTING AGAIN THE NETS OF THE ECO ROUTE'S LAST VIOLATIONS
# The ECO's detailed route keeps the wires of every net it was not asked to route, and some of
# its last markers lie between such a wire and a net that it routed (181 shorts on M2 held from
# its fifth pass to its twentieth on the first routed ECO). Every net that a marker names loses
# its wire and gets its guides back, from this database where it has them and from the main
# route's database where not; every other net keeps its wire and has no guide, so the router
# takes up those nets alone. Up to five rounds, each on the markers of the one before. The
# ECO's route held its count from its fifth pass on, so a round stops after eight passes and
# the next one takes up its markers' nets afresh. Each round saves its database, unfilled, so
# that a run cut off in a later round keeps what the earlier ones routed; a round that leaves
# as many markers as the one before ends the stage. The trunks are held for each route as
# special wires and take their wires back from the ECO's database after it
# (flow/trunk_hold.tcl); a marker on a trunk takes up only its other net, and the trunks named
# are listed. A signal net closer to a trunk than the kit's corner-to-corner spacing on M2 to
# M5 (flow/trunk_corner.tcl) is taken up as if a marker named it, and its trunk corners get
# fences for the rounds that follow. The few corners left go to the corner mend stage.
set guide_db [odb::dbDatabase_create]
odb::read_db $guide_db $build_dir/5_2_route.odb
set guide_block [[$guide_db getChip] getBlock]

set report [open $build_dir/reports/5_4_eco_reroute.rpt w]
lassign [drc_report_nets $build_dir/reports/5_3_eco_drc.rpt] markers nets unnamed
puts $report "ECO route: $markers markers, [llength $nets] nets named, $unnamed markers that name no net"
puts "ECO route: $markers markers, [llength $nets] nets named, $unnamed markers that name no net"

# Each net given loses its wire and gets its guides back, from this database's saved guides or
# from the main route's. Returns how many took the main route's.
proc take_up_nets {nets} {
  global saved_guides guide_block report
  set from_main 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {[llength [$net getGuides]]} continue
    if {[dict exists $saved_guides [$net getId]]} {
      guides_restore $net [dict get $saved_guides [$net getId]]
    } else {
      set main_net [$guide_block findNet [$net getName]]
      if {$main_net eq "NULL" || ![llength [$main_net getGuides]]} {
        close $report
        error "net [$net getName] has no guide in this database nor in the main route's"
      }
      guides_restore $net [guide_list $main_net]
      incr from_main
    }
  }
  return $from_main
}

set trunk_ids [dict create]
foreach net [lindex [clock_network] 0] { dict set trunk_ids [$net getId] 1 }
proc without_trunks {nets} {
  global trunk_ids report
  set kept {}
  foreach net $nets {
    if {[dict exists $trunk_ids [$net getId]]} {
      puts $report "trunk [$net getName] named by a marker: held, not taken up"
    } else {
      lappend kept $net
    }
  }
  return $kept
}
set nets [without_trunks $nets]
# Adds the nets of the corner list to the given nets; returns the corner count.
proc add_corner_nets {var} {
  global report
  upvar $var nets
  set corners [trunk_corner_nets]
  set ids [dict create]
  foreach net $nets { dict set ids [$net getId] 1 }
  set fences 0
  foreach entry $corners {
    lassign $entry net layer distance pairs
    puts $report [format "corner to a trunk: %s on %s, %.1f nm" [$net getName] $layer $distance]
    if {![dict exists $ids [$net getId]]} { lappend nets $net }
    incr fences [corner_fences_add $pairs]
  }
  puts $report "corner fences added: $fences"
  return [llength $corners]
}
set corners [add_corner_nets nets]
puts $report "signal nets at a corner closer than the corner spacing to a trunk: $corners"
puts "signal nets at a corner closer than the corner spacing to a trunk: $corners"

remove_fillers
set saved_guides [dict create]
set max_rounds 5
set round 0
set last_markers [expr {$markers + $corners}]
while {($markers || $corners) && $round < $max_rounds} {
  incr round
  if {$unnamed} { puts $report "round $round: $unnamed markers name no net and are left to the router" }
  set chosen [dict create]
  foreach net $nets { dict set chosen [$net getId] 1 }
  # Guides off every routed net that is not chosen, kept aside for a later round.
  foreach net [[block] getNets] {
    if {[dict exists $chosen [$net getId]] || ![llength [$net getGuides]]} continue
    dict set saved_guides [$net getId] [guide_list $net]
    $net clearGuides
  }
  set from_main [take_up_nets $nets]
  puts $report "round $round: [llength $nets] nets lose their wires ($from_main take the main route's guides)"
  set drc_file $build_dir/reports/5_4_eco_reroute_drc_$round.rpt
  # A pin without an access point (DRT-1231) stops the router: the nets named in its output
  # are taken up as well, and the round's route runs again, at most three times.
  set tries 0
  while 1 {
    clear_pin_access
    set fences [corner_fences 1]
    hold_trunks 1
    set message [detailed_route_named -droute_end_iter 8 -or_seed 1 -verbose 1 -output_drc $drc_file]
    hold_trunks 0 $build_dir/5_3_eco.odb
    corner_fences 0
    puts $report "round $round: routed with $fences corner fences"
    if {$message eq ""} break
    set stopped [without_trunks [nets_in_message $message]]
    if {[incr tries] > 3 || ![llength $stopped]} {
      close $report
      error "ECO reroute failed: $message"
    }
    set dropped [corner_fences_drop_near $message]
    puts $report "round $round: detailed route stopped: $message; [llength $stopped] nets named in it are taken up, $dropped corner fences near its pins dropped"
    take_up_nets $stopped
  }
  lassign [drc_report_nets $drc_file] markers nets unnamed
  set nets [without_trunks $nets]
  set corners [add_corner_nets nets]
  puts $report "round $round: $markers markers left, [llength $nets] nets named, $unnamed markers that name no net, $corners nets at a corner of a trunk"
  puts "round $round: $markers markers left, $corners nets at a corner of a trunk"
  write_db $build_dir/5_4_eco_reroute_round_$round.odb
  flush $report
  if {$markers + $corners >= $last_markers} {
    puts $report "round $round: no fewer markers and corners than the round before, no further round"
    break
  }
  set last_markers [expr {$markers + $corners}]
}
puts $report "markers left: $markers; nets at a corner of a trunk left: $corners"
close $report

filler_placement [concat {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
check_placement -verbose
global_connect
write_db $build_dir/5_4_eco_reroute.odb
