source flow/common.tcl
set corner $::env(VIEW_CORNER)
read_corner_liberty [list $corner]
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
# The model is read at the top with the top's own drivers. With the SDC's driving cell on the
# clock port, write_timing_model counts that cell's delay into every arc, so the constraints are
# read here without set_driving_cell.
set constraints [open constraints/yacuiba_iou.func.sdc]
set text [read $constraints]
close $constraints
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\y}]
if {[llength $kept] != [llength [split $text \n]] - 1} { error "expected one set_driving_cell line in the func SDC" }
set model_sdc $build_dir/views/model_$corner.sdc
set out [open $model_sdc w]
puts $out [join $kept \n]
close $out
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/views/yacuiba_iou.spef

# TIMING MODEL
write_timing_model -library_name yacuiba_iou_$corner $build_dir/views/yacuiba_iou_$corner.lib
