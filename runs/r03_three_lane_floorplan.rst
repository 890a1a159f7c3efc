r03: three-lane floorplan and its bank channels
===============================================

With ``LANES = 3`` the netlist held 106,869 cells (2,006,039 um2 without buffers and ties). At 62% of the core less
the 12 SRAMs and their 10 um halos, the core is 5.279 mm2 and the die 2032.16 x 2643.32 um (height to width 1.3007).
Each lane band is 873.18 um tall after snapping to rows.

The design specification asks for each lane's TX pair above its RX pair. Four stacked banks with the planned 90 um
channels need 4 x 191.34 + 2 x 90 + 4 x 10 = 985.36 um, which the band does not have. The first floorplan therefore
narrowed each channel to 33.90 um (7 rows). Placement met setup (WNS +0.654 ns, ideal clocks), but global routing
failed:

::

   GRT-0116 congestion
   GRT-1285: 357 nets must cross the edge of the lane 1 RX bank channel, 218 tracks

Nothing vertical can run over the SRAMs, so each channel's bank buses and select logic can only leave along the two
ends of the channel, on Metal3 and Metal5. 3% of the die was over capacity, up to 155% at the lane 0 TX channel.

The fix keeps the planned 90 um channels (22 rows) and keeps the TX pair above the RX pair in each band: the two
pairs overlap by 112.18 um in height, and stand 120 um apart in x across the centre column, so no column of the core
is blocked by two pairs. Global routing then had no overflow (setup WNS +0.845 ns, hold -0.039 ns on global routes).
At this width two pairs would also fit side by side, since the plan's 2,090 um assumed 200 um strips and these are
161.4 um.
