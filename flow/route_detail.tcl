source flow/common.tcl
source scripts/report_common.tcl
source flow/pin_access.tcl
source flow/trunk_hold.tcl
read_db $build_dir/5_2_trunk.odb
clear_pin_access
# The global route's check (grt::have_routes) reads false once the trunks hold wires and no
# guides, so the guides are counted here.
set guided 0
foreach net [[ord::get_db_block] getNets] { if {[llength [$net getGuides]]} { incr guided } }
if {!$guided} { error "5_2_trunk.odb holds no global route guide" }
puts "$guided nets with global route guides"

# DETAILED ROUTE
# The trunks keep the wires of the trunk route stage (flow/trunk_routing.tcl), held as special
# wires with their spacing fenced on M6 and M7 (flow/trunk_hold.tcl), and take them back after.
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
hold_trunks 1
detailed_route -droute_end_iter 24 -or_seed 1 -verbose 1 \
  -output_drc $build_dir/reports/5_2_route_drc.rpt
hold_trunks 0 $build_dir/5_2_trunk.odb

# FILL
# The routed database is kept before fill, so that a failed fill costs no second route. Fill
# goes in after routing, so plain fillers only, of every Vt flavour: decap cells carry metal that
# the router has not seen.
write_db $build_dir/5_2_route_unfilled.odb
filler_placement [concat {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
check_placement -verbose
global_connect

write_db $build_dir/5_2_route.odb
