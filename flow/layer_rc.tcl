# ==============================================================================
# layer_rc.tcl                          Wire parasitics for estimation
# ==============================================================================

# The kit's correlation values, with routing capacitance raised by a quarter.
# On run 013 the extracted wire capacitance of nets over 30 fF was 1.22 times
# the global-route estimate (median of 289 sampled nets), so repair at every
# stage had aimed short and 169 slew misses appeared after detailed routing.
set cap_scale 1.25

set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance [expr {1.69121E-04 * $cap_scale}]
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance [expr {1.82832E-04 * $cap_scale}]
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * $cap_scale}]
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * $cap_scale}]
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $cap_scale}]
set_wire_rc -clock  -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $cap_scale}]

set_layer_rc -via Via1    -resistance 2.0E-3
set_layer_rc -via Via2    -resistance 2.0E-3
set_layer_rc -via Via3    -resistance 2.0E-3
set_layer_rc -via Via4    -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
