r01: first synthesis at four lanes
==================================

The first synthesis of the full RTL, at ``LANES = 4`` with registers kept by name, gave 152,613 cells, of which
142,075 are neither buffers nor ties, and 32,687 registers. The standard-cell area without buffers and ties was
2.58 mm2, and the 16 SRAMs add 2.40 mm2. The specification plans about 110,000 cells.

::

   Note: [FLOW-040] 152613 cells, 32687 of them registers, area 5079388.3; the clock of 8.00 ns is met with 0.27 ns to spare
   standard cells without buffers and ties: 142075, standard-cell area 2579522 um2

Registers make most of the size. Every register maps to a flip-flop with reset (49 um2), and each register with an
enable adds a hold multiplexer, since the kit has no enable flip-flop: 29,849 a22oi and 27,076 inverters come with
32,636 flip-flops. An attempt to turn enables into inferred clock gates gated nothing, because kept registers keep
their enable cells.

At about 35,300 cells a lane and 400 shared, three lanes give about 106,500 cells, the nearest to 110,000 of the
accepted lane counts (2 to 4). The block is therefore built with ``LANES = 3``. The floorplan is redrawn as the
design specification states for fewer lanes, with each lane's TX pair above its RX pair (run r03).
