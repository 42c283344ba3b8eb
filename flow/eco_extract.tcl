source flow/common.tcl
read_slow_liberty
read_db $build_dir/5_2_route.odb

# PARASITICS OF THE ROUTED WIRES FOR THE TIMING ECO
# extract_parasitics reorders the wires it measures (odb::orderWires), and the reordered wires
# are not always the same shapes: the ECO's detailed route, run in the session that had
# extracted, counted about 2.5 million violations on nets it had not been asked to route.
# The extraction therefore runs in a session of its own that writes no database, and the ECO
# reads only its SPEF.
puts "cut resistances set on [set_cut_resistances] layers"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_routed.spef
