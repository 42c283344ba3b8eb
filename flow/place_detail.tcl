source flow/common.tcl
load_design $build_dir/3_1_global.odb
set_routing_layers -signal [join $signal_layers -]
set_dont_use [get_lib_cells $dont_use_cells]

# CELLS LEFT BY STITCHING
# The RTL drives scan_out low through tie cells and buffers. Stitching moves each port onto its
# chain and leaves those cells driving nets that nothing reads.
source flow/netlist.tcl
set removed [remove_unread_drivers]
puts "Removed $removed tie and buffer cells that drove unread nets"

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# LEGALIZATION
pad_wide_cells
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/3_place.odb
