source flow/common.tcl
read_slow_liberty
read_db $build_dir/6_final.odb
set views $build_dir/views

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/yacuiba_iou.lef

# PARASITICS
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/yacuiba_iou.spef

# CONSTRAINTS AFTER THE TREE
# The port delays take the reference register of the built tree.
set ::clock_tree_built 1
read_sdc constraints/yacuiba_iou.func.sdc
set_propagated_clock [all_clocks]
write_sdc $views/yacuiba_iou.sdc
