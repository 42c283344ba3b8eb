source flow/common.tcl
set mode $::env(VIEW_MODE)
read_slow_liberty
read_db $build_dir/6_final.odb
read_spef $build_dir/views/yacuiba_iou_SS.spef

# CONSTRAINTS AFTER THE TREE
# The port delays take the reference register of the built tree, at SS on the extracted wires.
set ::clock_tree_built 1
read_sdc constraints/yacuiba_iou.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build_dir/views/yacuiba_iou_$mode.sdc
