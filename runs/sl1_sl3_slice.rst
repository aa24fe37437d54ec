SL1 to SL3: slice from placement to GDS
=======================================

SL1 placed the slice at four miss entries. The outline came from the
synthesized area (3,794 um2) plus the scan growth of the flops at 58%, a core
of 123.93 by 61.83 um and a die of 124.15 by 62.91 um. Placement met
core_clk by +120.4 ps and fab_clk by +337.5 ps with estimated wires, and
its global route had no overflow.

SL2 was the first pass through clock trees, routing, fill, GDS and the timing
views. The trees were built on M5 wire values with BUFx12, BUFx8 and BUFx4
and a skew bound of 40 ps (core_clk 6,530 sinks, skew 28.3 ps). Repair ran
with the slow and fast corners together and a hold margin of 6 ps. Detailed
routing ended with no violation. The sign-off command's timing groups
(``--only slack,electrical,clocks``) then showed two faults:

.. code-block:: text

   shift hold SS -5.0 (2 ends), TT -10.2 (2), FF -13.6 (11)
   electrical: port_buffers fails, 261 ports without a buffer

Hold in shift mode failed because repair had seen only the functional
mode. In shift, the fabric-clock fill buffer and the core-clock write-data
register are on one clock, so the path from one to the other, which is a
bounded crossing in the functional mode, becomes a hold path. The scan input
to the first scan flop failed the same way. The ports had no buffer because
placement left them out.

SL3 repaired both modes at once (one scene per mode and corner) and placed a
buffer on every switching port. The table compares the runs at the end of
the flow.

==================================  ========  ========
Figure                              SL2        SL3
==================================  ========  ========
Setup core_clk SS                   +49.4     +44.2
Hold core_clk FF                    +6.4      +6.5
Hold shift FF                       -13.6     +6.5
Ports without a buffer              261       0
Cells                               23,573    25,366
Hold buffers (share of cell area)   3.7%      4.3%
Clock buffers                       548       602
Router violations                   0         0
==================================  ========  ========

The SL3 trees have core_clk insertion of 226.5 to 261.5 ps at SS (skew
35.0 ps) and 117.2 to 136.1 ps at FF (skew 18.8 ps). The registers that drive
the macro inputs have a mean insertion of 246.0 ps at SS and 126.7 ps at FF,
and the read-data registers 241.4 and 126.1 ps. The top's macro clock is to
lead these by 25 to 100 ps.

The SL3 figures come from the flow's own timing. The sign-off command has not
yet been run on SL3.
