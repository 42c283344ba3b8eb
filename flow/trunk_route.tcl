# CLOCK TRUNKS OF THE GLOBALLY ROUTED DATABASE
# Every trunk is routed ahead of the signal nets (flow/trunk_routing.tcl).
source flow/common.tcl
set trunk_input 5_1_grt.odb
set trunk_output 5_2_trunk.odb
set trunk_name 5_2_trunk
set guide_input ""
source flow/trunk_routing.tcl
