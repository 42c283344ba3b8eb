source flow/common.tcl
read_db $build_dir/5_1_grt.odb
if {![grt::have_routes]} { error "5_1_grt.odb holds no global route" }

# DETAILED ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
detailed_route -droute_end_iter 24 -or_seed 1 -verbose 1 \
  -output_drc $build_dir/reports/5_2_route_drc.rpt

# FILL
# The routed database is kept before fill, so that a failed fill costs no second route. Fill
# goes in after routing, so plain fillers only, of every Vt flavour: decap cells carry metal that
# the router has not seen.
write_db $build_dir/5_2_route_unfilled.odb
filler_placement [concat {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
check_placement -verbose
global_connect

write_db $build_dir/5_2_route.odb
