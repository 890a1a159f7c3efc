r04: first routed layout and its first sign-off timing
======================================================

The first three-lane layout routed with no router violation and no antenna violation after the router's own cure
(210 antenna nets at global route). The flow's own timing on extracted wires read setup WNS +0.842 ns and hold WNS
+0.031 ns, with core_clk insertion 2.062 to 2.642 ns and the pixel-port registers within 83 ps of their mean.

``signoff run --only slack,electrical`` failed on three counts:

- Hold in the shift mode, -0.355 ns at the slow corner on 954 endpoints and -0.255 ns at the fast corner on 1,512:
  crossings and chain steps that the flow had never timed, since it repaired the functional mode alone.
- Capacitance: one flop output at 337 fF against 300 fF.
- Port buffers: 196 ports had no buffer.

Setup passed at +0.349 ns. The next layout timed the shift mode beside the functional one after the clock tree, so
hold repair covers both, added a buffer at every port, and kept load and slew margins in repair on global routes. Its
sign-off then passed electrical (19 of 19 items).
