r16: first four-lane synthesis, outline and placement (run 22)
==============================================================

Run 22 is the first build of the four-lane configuration, ``make DESIGN=a818_xcvr4``, from the same RTL as release 1.1
with the top module ``a818_xcvr4`` around ``a818_xcvr`` at four lanes. Synthesis took the three-lane block's settings,
the 0.3 ns setup margin on core_clk included, and ran in 40 s at 8 threads.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - three lanes (release 1.1)
     - four lanes (run 22)
   * - cells
     - 115,017 (12 SRAMs)
     - 153,631 (16 SRAMs)
   * - standard cells
     - 115,005
     - 153,615
   * - standard cells without buffers and ties
     - 107,191
     - 142,774
   * - area of all standard cells (LEF sizes, floorplan script)
     - 2,011,157 um2
     - 2,683,019 um2
   * - area without buffers and ties (synthesis report)
     - 1,938,004 um2
     - 2,580,192 um2
   * - synthesized netlist SHA-256
     - 841e1f14... (as released)
     - 1d98046b...

The three-lane synthesis of the same checkout gave release 1.1's netlist byte for byte (``make release-compare-synth``).
The first four-lane synthesis of record r01, from an earlier RTL, had 142,075 cells without buffers and ties.

Outline
-------

The floorplan script sizes the core so that the netlist's standard cells fill 62% of it less the SRAMs and their 10 um
halos, at a height to width of 1.3:1 with a 10 um core margin, as it did for the three-lane outline. It takes the area of
all standard cells, buffers and ties included; the specification's table had labelled the three-lane figure as one
without them, which was corrected.

::

  netlist: 142774 cells without buffers and ties, standard-cell area 2683019 um2, 16 SRAMs
  die: width 2346.08 um, height 3051.56 um, area 7.159 mm2, height/width 1.3007
  core: 2326.08 x 3031.56 um, 7.052 mm2 less 2.720 mm2 for SRAMs and halos
  columns: west strip 318.3 um, RX pairs, centre 120.0 um, TX pairs, east strip 318.3 um
  bands: 756.94 um, mirrored; a pair with its 90.0 um channel and halos needs 492.68 um, leaving 264.26 um

The outline, 2346.08 x 3051.56 um (7,159,203.88 um2), is fixed from this synthesis. It stands in the specification and in
``OUTLINE`` of ``configs/a818_xcvr4.mk``, which the floorplan check compares with the die; it is not yet a goal of the
specification's limits.

Placement
---------

Placement took 56 s. With scan flops, clock gates, OCV and uncertainty in and ideal clocks, the slow corner met with
+0.560 ns (the sign-off constraints without the flow's margin), inside the 5% of the period that routing was to start
from. Scan stitching put the 32,498 scan flops on 16 chains of 2,031 to 2,032 flops with 2 lockup latches, and the tie
cells were regrouped from 2 cells under 2,191 buffers and inverters into 1,369.

::

  3_place: setup wns 0.560 tns 0.000, hold wns -0.665, 0 endpoints under 0.30 ns, 171396 instances, utilization 80.3%

``make DESIGN=a818_xcvr4 check-floorplan`` passed all 137 items; the placed cells fill 75.29% of the core less the
SRAMs and halos. The same check on a copy of the placed DEF with lane 1's RX pair moved 264.26 um north, as an
unmirrored band would hold it, failed 6 items, the band, the mirrored arrangement, the channel, both keep-outs and
7,988 cells inside the moved halos.

Bench at four lanes
-------------------

The bench reads the define ``A818_LANES`` (3 unless set) for its lane count and its module under test, and the
four-lane design file sets it to 4. ``signoff run --only design,bench`` passed at both lane counts (15 of 15). The ten
runs took 17 to 20 s of processor time together at three lanes and 24 to 25 s at four, against the 40 s that they may
take; the machine was loaded by layout runs, so the figures vary. The lowest lane gives ``FIGURE lane_mpixel_s``, 137.37
Mpixel/s at both lane counts.

A copy of the four-lane design file without the define, run through ``signoff run --only design,bench``, failed, so
the four-lane configuration can never test three lanes under its name. Its ten runs themselves passed, since they
tested the three-lane block:

::

  FAIL  bench        10 of 15 items passed, 77 s
          fail dut: a818_xcvr4 must stand once, as dut; found: none
  SIGNOFF FAIL a818_xcvr4_nodefine

Coverage at four lanes reached 98.78% of lines and 96.73% of branches.
