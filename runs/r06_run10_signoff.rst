r06: first whole sign-off (run 10)
==================================

Run 10 was the first layout with repair on extracted wires after detailed routing (0.2 ns above the constraints'
0.3 ns margin) and a buffer tree for scan_en. The flow read setup WNS +0.696 ns and hold WNS +0.093 ns, with no
endpoint under 0.3 ns, no router violation and no antenna violation. The whole sign-off ran for 37 minutes and was
stopped in DRC, to sign off the next layout instead. Every check up to then passed except four:

::

   PASS  slack        42 of 42 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  crossings    8 of 10 items passed
           fail synchroniser/u_lane[*].u_lane.u_rx.u_fifo.read_gray: ... stage1 ... feeds scan_lockup_11_0, ...stage2
           fail qualified/u_lane[*].u_lane.u_csr.rx_held: u_lane[0].u_lane.u_csr.u_link_rx_enable_sync.stage1 takes ...
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[11], scan_out[0], ...
   FAIL  sdc          23 of 24 items passed
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[1] and 8 more: no [[timing.port]] gives input_ns
   ERROR ir           1 of 2 items passed
           error drop/VSS: power.sources: ['TopMetal1', 2022.58, 75.0] lies on no wire of VSS

Causes and fixes, all in run 12:

- A lockup latch read the last flop of a clock domain on its chain, which was a synchronizer's first stage. Stitching
  now swaps such a flop with an earlier one of its domain.
- RX_EN crosses into link_clk as a level through a sync_bit; the configuration listed it only as held data. It now has
  a synchroniser entry of its own.
- Repair removed port buffers that did not pay for timing. The router now keeps a buffer at every port.
- The scan ports have no budget in the functional mode of the specification's limits. The configuration gives them the
  west edge's budget there, the one that the functional constraints use.
- The IR feed points came from an older floorplan. They are written again from the current one.

The DRC had run its wells and back-end parts: the back end had no marker, and the wells part four markers of rule
NW.b1, which run 12's sign-off judges in full. The project's checks on run 10: scan shift through all 16 chains
(1,523 to 1,524 flops) passed; the routed netlist is equivalent to the RTL; core_clk insertion 2.547 ns at the slow
corner with the pixel-port registers within 105 ps of their mean; no TopMetal2 shape; no unknown control output after
reset. The idle power ratio read 0.105 (idle 17.19 mW, workload 164.38 mW), within the 0.15 limit, but the check
failed because it did not skip the simulator's closing line after BENCH PASS; the script was mended.
