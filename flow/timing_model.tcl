source flow/common.tcl
set corner $::env(VIEW_CORNER)

# ONE CORNER
# Each model is written in a session with its corner alone, since with several corners loaded
# the fast model takes the slow clock-to-output.
source flow/view_liberty.tcl
read_view_liberty $corner
read_db $build_dir/6_final.odb
read_spef $build_dir/views/yacuiba_iou_$corner.spef

# CONSTRAINTS WITHOUT THE DRIVING CELL
# With the SDC's driving cell on the clock port, write_timing_model counts that cell's delay into
# every arc, so the functional constraints are read here without set_driving_cell.
set ::clock_tree_built 1
set constraints [open constraints/yacuiba_iou.func.sdc]
set lines [split [read $constraints] \n]
close $constraints
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}]
if {[llength $kept] != [llength $lines] - 1} { error "expected one set_driving_cell line in the func SDC" }
set model_sdc $build_dir/views/model_$corner.sdc
set out [open $model_sdc w]
puts $out [join $kept \n]
close $out
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
# The model gets its note before it takes its name, so a session that stops leaves no model.
set model $build_dir/views/yacuiba_iou_$corner.lib
write_timing_model -library_name yacuiba_iou_$corner $model.partial
set library [open $model.partial]
set text [read $library]
close $library
set note "timing model of yacuiba_iou at $corner, written by flow/timing_model.tcl (make views) from the final database"
if {![regsub {\n  comment\s+: "";} $text "\n  comment : \"$note\";" text]} { error "no comment attribute in $model" }
set library [open $model w]
puts -nonewline $library $text
close $library
file delete $model.partial
