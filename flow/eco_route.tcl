source flow/common.tcl
source scripts/report_common.tcl
source flow/eco_routing.tcl
source flow/trunk_hold.tcl
read_db $build_dir/5_3_eco_trunk.odb
clear_pin_access
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

# DETAILED ROUTE OF THE TIMING ECO
# The router routes every net that kept its guides (the nets the ECO changed, and those taken
# up around the trunks routed again) and keeps the wires of all others, trunks included.
set report [open $build_dir/reports/5_3_eco_route.rpt w]
set guide_db [odb::dbDatabase_create]
odb::read_db $guide_db $build_dir/5_2_route.odb
set guide_block [[$guide_db getChip] getBlock]
set trunk_ids [dict create]
foreach net [lindex [clock_network] 0] { dict set trunk_ids [$net getId] 1 }

# A net named in a router error loses its wire and takes the main route's guides. A trunk is
# never taken up: its wire is the trunk route's.
proc reroute_nets {nets} {
  global guide_block trunk_ids report
  foreach net $nets {
    if {[dict exists $trunk_ids [$net getId]]} {
      close $report
      error "the router stopped on clock trunk [$net getName], which keeps its wire"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {[llength [$net getGuides]]} continue
    set main_net [$guide_block findNet [$net getName]]
    if {$main_net eq "NULL" || ![llength [$main_net getGuides]]} {
      close $report
      error "net [$net getName] has no guide in the main route's database"
    }
    guides_restore $net [guide_list $main_net]
  }
}

# On the routed level of the changed RTL the ECO's route fell from 7,172 violations to 235 in
# five passes, then by a few a pass to 209 at its twelfth, and rose to 408 by its twentieth
# (runs, Timing ECO on the routed level). It stops after eight passes, and the reroute stage
# routes its markers' nets afresh. The router can stop on a pin without an access point
# (DRT-1231) on a net that kept its wire next to a changed cell: that net loses its wire, gets
# its guides back, and the route runs again, at most six times. An error that names no net
# stops the stage.
hold_trunks 1
set route_rounds 0
while {[set message [detailed_route_named -droute_end_iter 8 -or_seed 1 -verbose 1 \
                      -output_drc $build_dir/reports/5_3_eco_drc.rpt]] ne ""} {
  incr route_rounds
  puts $report "detailed route stopped: $message"
  set nets [nets_in_message $message]
  if {$route_rounds > 6 || [llength $nets] == 0} {
    hold_trunks 0 $build_dir/5_3_eco_trunk.odb
    close $report
    error "ECO detailed route failed: $message"
  }
  reroute_nets $nets
  puts $report "  [llength $nets] nets named in it lose their wires: [lmap net $nets { $net getName }]"
}
hold_trunks 0 $build_dir/5_3_eco_trunk.odb
lassign [drc_report_nets $build_dir/reports/5_3_eco_drc.rpt] markers
puts $report "ECO route: $markers markers"
filler_placement [concat {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
check_placement -verbose
global_connect
close $report

write_db $build_dir/5_3_eco.odb
