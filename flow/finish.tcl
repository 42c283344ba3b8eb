source flow/common.tcl
read_db $build_dir/5_5_corner_mend.odb

# HAND-OFF DATABASE AND NETLIST
# Taps and fillers carry no logic and stay out of the netlist.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/6_final.v
