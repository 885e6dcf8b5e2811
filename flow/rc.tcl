# LAYER RC PER CORNER
# Fitted to the sign-off extraction of run 7 (routed lengths per layer against the extracted net capacitance and
# resistance, in the run 8 record). The platform's own table has a third of the real capacitance on Metal5 and four times the
# resistance on Metal2, so long nets on Metal5 looked light until they were extracted. The slow corner carries 5%
# over the fit and the fast corner 5% under it, so that the flow sees setup and hold at or beyond sign-off.
set_layer_rc -corner slow -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -corner slow -layer Metal2 -resistance 6.1E-04 -capacitance 1.80E-04
set_layer_rc -corner slow -layer Metal3 -resistance 6.0E-04 -capacitance 1.87E-04
set_layer_rc -corner slow -layer Metal4 -resistance 5.9E-04 -capacitance 1.81E-04
set_layer_rc -corner slow -layer Metal5 -resistance 6.7E-04 -capacitance 2.14E-04

set_layer_rc -corner fast -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -corner fast -layer Metal2 -resistance 5.5E-04 -capacitance 1.28E-04
set_layer_rc -corner fast -layer Metal3 -resistance 5.4E-04 -capacitance 1.33E-04
set_layer_rc -corner fast -layer Metal4 -resistance 5.4E-04 -capacitance 1.29E-04
set_layer_rc -corner fast -layer Metal5 -resistance 6.1E-04 -capacitance 1.52E-04

# Sign-off takes 20 ohm a cut on Via1 to Via4.
foreach corner {slow fast} {
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $corner -via $via -resistance 2.0E-02
    }
    set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-03
    set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-03
}

# WIRE RC BEFORE ROUTING
# Steiner lengths fall short of the routed ones, by 11% over all nets and 31% on nets over 100 fF, so the
# placement estimate takes the long nets' figure.
set_wire_rc -corner slow -signal -resistance 9.0E-04 -capacitance 2.3E-04
set_wire_rc -corner slow -clock -resistance 9.0E-04 -capacitance 2.0E-04
set_wire_rc -corner fast -signal -resistance 7.0E-04 -capacitance 1.5E-04
set_wire_rc -corner fast -clock -resistance 7.0E-04 -capacitance 1.35E-04
