# Clock nets' M6 and M7 capacitance as fitted by make estimate-gap on the same level, with the
# platform's resistance. The trunks' double spacing lowers it, and set_layer_rc applies it to
# every net on those layers, signal nets included.
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.293E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.173E-01
