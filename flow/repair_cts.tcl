source flow/common.tcl
set ::clock_tree_built 1
load_corners $build_dir/4_1_cts.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_dont_use [get_lib_cells $dont_use_cells]
set_wire_rc -clock -layer [lindex $trunk_layers 0]
estimate_parasitics -placement

# TIMING REPAIR
# Hold is repaired at FF with a margin on top of the SDC's own 10 ps. A margin of 25 ps here
# needed more than 19,653 buffers, where the buffer limit stopped it (RSZ-0060).
set setup_margin 20
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
pad_wide_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

report_clock_skew
puts [format "setup worst_slack %.1f ps tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "hold worst_slack %.1f ps tns %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
write_db $build_dir/4_cts.odb
