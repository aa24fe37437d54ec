T7: top clock trees to the plan
===============================

T7 built the top's trees by hand above the tree builder. core_clk enters on
the west edge, fab_clk on the east edge, and each runs along the spine band
to a junction at every slice column: one run to the middle of the columns,
two branches and four column runs, so that every column junction sits at
the same depth. A junction feeds a branch buffer for each slice's clock
pin, a tap for the top's registers of its column, and a feed to each data
pair's buffer in the strip beside the stack. A region junction for the host
or NoC region hangs from the nearest column junction. host_clk has a region
junction only. Each clock gate gets a tap of its own. The tree builder then
builds the trees below the taps and the gates, and every tap and slice
branch gets a chain of delay buffers until its registers meet one common
latency.

The first trunk was RVT with a repeater every 100 um, and it put the slices'
clock pins at 497 ps at SS, so the slices' registers would have come at
about 750 ps against the limit of 600. SLVT repeaters of 16 drives every
150 um brought the farthest column junction to 215 ps and the pins to
250 ps. SLVT speeds up less from SS to FF than RVT, so any register whose
path has less of the trunk comes early at FF: with the region and the gate
taps hung from the root, the completion FIFO's gated registers came 78 ps
ahead of their neighbours at FF, and hold failed by up to 51 ps on 4,472
endpoints. Everything now hangs below the column junctions, and the gate
taps one trunk stage earlier, where the deeper gated trees need it.

Three more causes showed on the way. The memories' Liberty was read ahead of
the cells' in the multi-corner sessions and set the time unit to ns, and
the tree builder stopped with CTS-0900 on every clock. The host's main
clock gate takes its enable from host_cpl_ready, 650 ps into the cycle, and
its gating check failed by 28.5 ps, since the gate clocks 260 ps ahead of
its registers: the gates are now SLVT, whose setup is 20 ps shorter, and
the check passes. In shift mode the host ports count from the scan clock's
mean arrival, which the core registers set, so the host tree must stay
within about 25 ps of the core tree. The routes take 20 ps off the core
trunk's placement price and next to nothing off the host tree's, so the
host tree is balanced 10 ps ahead at placement.

The data pairs' buffers are fed from their column junction through a feed
buffer at the band's edge, an entry buffer at the slice's far edge and a
chain spread along the strip, so that no wire between two cells is long;
wire delay does not scale over the corners as the slice's tree does. The
chain is sized for the most margin to both bounds, and its first buffer's
drive sets the last few ps.

The table gives the trees of the final database through the slices, where a
slice's registers count with their clock pin's latency plus the slice's own
(from its tree report). Latencies are plain arrivals without derates.

========  =========  ========  ========  ========  ========
Corner    Clock      Min (ps)  Mean      Max       Skew
========  =========  ========  ========  ========  ========
SS        core_clk   522.2     539.8     569.7     47.5
SS        fab_clk    524.4     552.4     555.7     31.2
SS        host_clk   558.9     568.4     580.4     21.5
FF        core_clk   310.9     320.3     338.1     27.3
FF        fab_clk    317.9     329.8     332.4     14.6
FF        host_clk   322.3     329.0     338.5     16.2
========  =========  ========  ========  ========  ========

.. code-block:: text

   corner  memory          lead_min_ps  lead_max_ps  slew_ps
   SS      u_sdata4_1.u_ram         71.9         99.2     52.1
   FF      u_sdata5_0.u_ram         25.9         40.4     52.5

core_clk reaches every register and memory within 570 ps at SS, and skew
through the hierarchy is 48 ps. Every data pair leads its slice's
macro-edge registers by 25.9 ps or more at FF and 99.2 ps or less at SS.
The window is narrow for the routes: they moved the leads by 10 to 19 ps
against the placement wires, so the repair stage sizes the chains again on
the extracted routes (T9). The west memories have no such bound; their
clocks lead the registers on their pins by 9.3 to 70.7 ps over both
corners, and their paths meet setup and hold. The figures use the slice's
tree report for its own latency and were not checked by flat timing of
both levels.
