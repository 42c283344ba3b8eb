# Signal nets' per-layer R and C as fitted by make estimate-gap on the routed level of runs
# "Clock gates higher in the tree". Sourced after setRC.tcl through GAP_RC for a trial of the
# global route's estimate (runs, Global route estimate against extracted wires).
set_layer_rc -layer M2 -resistance 2.971E-02 -capacitance 1.686E-01
set_layer_rc -layer M3 -resistance 3.128E-02 -capacitance 1.572E-01
set_layer_rc -layer M4 -resistance 1.801E-02 -capacitance 2.048E-01
set_layer_rc -layer M5 -resistance 1.898E-02 -capacitance 1.862E-01
set_layer_rc -layer M6 -resistance 1.187E-02 -capacitance 1.611E-01
set_layer_rc -layer M7 -resistance 1.250E-02 -capacitance 1.812E-01
