# The kit's values read the long nets about a third lighter than sign-off's extraction at the slow corner, mostly
# on Metal5, and take 2 ohm per via against the technology's 20. These values are fitted to sign-off's slow extraction
# of the routed block of commit 838d0ef (record "Wire RC correlation"). The fast corner takes 0.88 / 1.12 of the
# capacitance, as sign-off scales one nominal extraction for both corners.
set rc_fast_scale [expr {0.88 / 1.12}]

# wires after global route
foreach {layer resistance capacitance} {
  Metal1 8.54576e-03 1e-10
  Metal2 4.61e-04 1.58e-04
  Metal3 4.30e-04 1.87e-04
  Metal4 4.38e-04 1.79e-04
  Metal5 4.96e-04 1.92e-04
} {
  set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance $capacitance
  set_layer_rc -corner fast -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $rc_fast_scale}]
}

# vias
# Global routes count about 16% more vias than the router makes, so a via takes 16.5 ohm here against the 20 ohm of
# the extraction.
foreach {via resistance} {
  Via1 16.5e-3
  Via2 16.5e-3
  Via3 16.5e-3
  Via4 16.5e-3
  TopVia1 4.0e-3
  TopVia2 2.2e-3
} {
  set_layer_rc -via $via -resistance $resistance
}

# wires before global route, per unit of Steiner length
foreach {corner scale} [list slow 1.0 fast $rc_fast_scale] {
  set_wire_rc -corner $corner -signal -resistance 1.77e-03 -capacitance [expr {2.15e-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.22e-03 -capacitance [expr {2.09e-04 * $scale}]
}
