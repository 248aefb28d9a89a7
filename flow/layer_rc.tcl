# Wire parasitics for the flow's estimates, matched to the sign-off extraction
#
# The platform's estimate gives signal wire 0.173 fF/um and 2.07 ohm/um. Run 6's sign-off
# extraction at the slow corner, set against the routed length of each net in its final DEF,
# gave 0.348 fF/um and 2.93 ohm/um on the 9,580 signal nets over 50 um (coupling counted as
# load, vias included), 0.337 to 0.373 fF/um from short to long nets, and 0.371 fF/um and
# 2.59 ohm/um on clock nets. With the platform's figures, repair at placement left nets of
# 1 mm on a NAND3 (0.44 pF routed, 6.7 ns slew) and fanout buffers at 1.4 pF where the limit
# is 0.6. The per-layer capacitances, which global-route estimates use, are the platform's
# times 2.0, the same ratio. Generator of the figures: scripts/wire_rc_correlation.py.

set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 3.38E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 3.66E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 3.33E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.71E-04
set_wire_rc -signal -resistance 2.93E-03 -capacitance 3.48E-04
set_wire_rc -clock -resistance 2.59E-03 -capacitance 3.71E-04

set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
