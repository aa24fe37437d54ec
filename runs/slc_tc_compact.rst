SLC1, SLC2, SC1 and TC1 to TC3: the compact arrangement
========================================================

Release 1.2 stands every data memory in one row between the slice rows, with
a band beyond each row (specification, section 11 of the plan). The flow
builds it with ``DERIVATIVE=compact`` in ``build/compact``. These runs were
made on 2026-12-24 from the working tree that became commits 00ac131 to
0c5826a, at 8 threads. Figures are the flow's own unless a sign-off run is
named.

Slice
-----

SLC1 moved the slice's memory pin span from the middle of its north edge to
a centre 29.65 um from the west end, so that the south slice's pair (R0) and
the north slice's pair (R180) of a column stand side by side in the memory
row, 0.72 um apart at the least. Placed in R180, SLC1 stopped the top's
floorplan:

.. code-block:: text

   [ERROR MPL-0005] Couldn't align pin u_slice0/sp_req_line[21] from the RightWayOnGridOnly layer M5 with the track-grid.

A slice turned by 180 degrees keeps its M3 and M5 pins on the top's tracks
only if the offsets of its own M3 and M5 tracks differ by a multiple of
6 nm. They were 9 and 12 nm. SLC2 lays the slice's M5 tracks at 15 nm, and
the top's follow, so that unturned slices stand on multiples of 144 nm and
turned ones 72 nm off them. SLC2 routed with 0 violations and is the slice
of every top run below.

The whole sign-off run SC1 on SLC2 (``signoff run signoff/cmb_slice.toml
-D build=build/compact``, out folder outside the build tree, -j 4) passed 27
checks and failed one:

.. code-block:: text

   fail power_mw: 4.1679, recorded as 4.0854 (within 0.0817)
   fail wire_length_um: 1.3845e+05, recorded as 1.4352e+05 (within 2.87e+03)
   SIGNOFF FAIL cmb_slice (not signed off): 27 passed; failed: record

SC1 ran under the slice's name, so its record check compared SLC2 with
SL9's figures. The configurations now take a name suffix, and the compact
arrangement records under ``cmb_slice-compact``. SC1's other figures:

============================  ===========  ===========
Figure                        SL9 (SO12)   SLC2 (SC1)
============================  ===========  ===========
Setup, SS                     +34.8 ps     +34.1 ps
Hold, FF                      +4.1 ps      +5.5 ps
Clock skew                    --           28.9 ps
Static IR drop                --           0.57 %
Hold buffers (flow, final)    2.64 %       2.8 %
DRC violations                0            0
============================  ===========  ===========

Top floorplan
-------------

The first placements kept the plan's 70 um host region. The placer then put
about 900 um2 of the reorder buffer and the host path into the strips of
the two west columns, and global routing at placement overflowed by 669
tracks at the region's edge. A fence held the host units in the region, but
synthesis names only their registers, so their gates stayed outside it and
the fence's edge overflowed by 488,000 tracks (155,000 with the gates drawn
in by their nets). Without a fence and with a host region of 100 um,
placement overflowed by 146 tracks. The host region stays 100 um wide: at
90 um (TC2) the host clock's gated trees came about 30 ps later.

Return registers
----------------

Placement left alone splits the columns' return registers between the two
bands, beside their slices' return ports (return net cells: 269 um2 in the
south band, 279 um2 in the north band, 42 um2 in the memory row). A second
run fenced the 1,192 column registers in the memory row's strips. At global
route it read:

======================  ====================  =======================
Figure at global route  Left to placement     Fenced in the strips
======================  ====================  =======================
core_clk setup, SS      +2.5 ps               -192.6 ps (215 failing)
Overflow                126                   130
core_clk skew, SS       68.6 ps               95.2 ps
======================  ====================  =======================

The registers are left to placement, because in the strips their words
cross the slices twice and the chain runs through the strips, and the
overflow did not fall. One band alone was not run: the plan puts it at
about 20 um more band height, over the die limit with a 100 um host region.

Clock trunk
-----------

The slices' clock pins face the bands and the memories' the memory row. The
first trunk ran along both bands from a split in the host region, and the
shift mode's common target came out at 766 ps at SS, over the 600 ps that
``core_clk`` may take. The trunk now runs along the memory row's middle with
its buffers in the strips, and each column's two buffers drive, over one
slice each on M7, that slice's branch, register tap and memory feed in its
band. Wires of twice the width and spacing on M6 and M7 took 60 ps off the
far slices' clock pins on placement wires. The mean insertion at SS on the
clock stage fell from 766 to 681, 614 and 552 ps over these steps.

The data pairs' clocks cross their slice twice, and their slow delay
buffers grow most at SS, so the SS lead came out below the FF lead (TC1:
14.1 ps at SS against 19.3 ps at FF, in slice 4). From TC2 on, each pair's
chain is tuned to the least and the most lead over SS and FF together.

Runs
----

The table gives the final stage of each routed top.

==========================  =========  =========  =========
Figure                      TC1        TC2        TC3
==========================  =========  =========  =========
Host region, band height    100, 30.0  90, 32.4   100, 32.4
Die (um2)                   171,301    171,547    174,336
Setup, SS (worst clock)     +13.5 ps   +5.3 ps    +9.3 ps
Hold, FF                    +8.1 ps    --         +8.0 ps
core_clk insertion, SS max  597.8 ps   645.2 ps   632.2 ps
core_clk skew, SS           63.2 ps    77.9 ps    79.9 ps
Data-pair lead, SS          14.1-62.0  29.9-69.5  26.5-71.2
Data-pair lead, FF          19.3-46.2  26.5-49.9  25.8-47.8
Overflow after repair       126        112        141
Detailed-route violations   0          0          0
Hold buffers                2.0 %      1.5 %      1.6 %
==========================  =========  =========  =========

TC3 is the layout of record for the arrangement. Its figure is
``doc/figures/cmb_cache_compact_final.png``. It uses its die as follows (the
same count as specification section 8.4 gives for T24):

===============  =================  =================
Part             T24 (um2, share)   TC3 (um2, share)
===============  =================  =================
Die              221,318  100 %     174,336  100 %
Slices           62,208   28.1 %    62,208   35.7 %
Memories (19)    28,760   13.0 %    28,760   16.5 %
Keep-outs        70,758   32.0 %    25,694   14.7 %
Standard cells   7,933    3.6 %     8,921    5.1 %
===============  =================  =================

Open
----

* ``core_clk`` insertion at SS is 632 ps on TC3 by the flow, over 600 ps.
  The latest items of the balance are gated registers in the north band's
  west column and the host region's gates (567 to 581 ps before balance).
* Global routing ends with 141 overflowed tracks, each edge over by one
  track, along the middles of both bands and at the tops of the west strips.
  Bands of 32.4 um instead of 30.0 um took it only from 126 to 112 (TC2).
* The skew through the hierarchy reaches 79.9 ps at SS among the top's own
  sinks, within 100 ps but with little room.
* The own checks were not run on TC3, and the DRC coverage of its die was not
  counted.
