# CLOCK TRUNKS OF THE TIMING ECO
# The ECO's clock leaf step sizes up and copies leaf drivers, whose inputs are trunk pins, and the
# ECO takes the wire off every net on a changed cell. Those trunks are routed again here, as on
# the globally routed database (flow/trunk_routing.tcl), before the ECO's detailed route; signal
# nets with a wire in one of their pins' windows are routed again after them, with the guides of
# the main route.
source flow/common.tcl
set trunk_input 5_3_eco_placed.odb
set trunk_output 5_3_eco_trunk.odb
set trunk_name 5_3_eco_trunk
set guide_input 5_2_route.odb
source flow/trunk_routing.tcl
