# Layer RC fitted to the OpenRCX extraction of run R5's routed layout (measured by scripts/rc_correlation.tcl)
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 2.97319E-02 -capacitance 1.79930E-01
set_layer_rc -layer M3 -resistance 3.12943E-02 -capacitance 1.63065E-01
set_layer_rc -layer M4 -resistance 1.80161E-02 -capacitance 2.04958E-01
set_layer_rc -layer M5 -resistance 1.89875E-02 -capacitance 1.61850E-01
set_layer_rc -layer M6 -resistance 1.18635E-02 -capacitance 1.75112E-01
set_layer_rc -layer M7 -resistance 1.25129E-02 -capacitance 1.62478E-01
set_layer_rc -via V1 -resistance 1.74617E-02
set_layer_rc -via V2 -resistance 1.77310E-02
set_layer_rc -via V3 -resistance 1.77547E-02
set_layer_rc -via V4 -resistance 1.22128E-02
set_layer_rc -via V5 -resistance 1.22967E-02
set_layer_rc -via V6 -resistance 8.53761E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
set_wire_rc -signal -resistance 5.00263E-02 -capacitance 1.77390E-01
set_wire_rc -clock -resistance 4.85660E-02 -capacitance 1.77112E-01
