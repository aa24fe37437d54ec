T1 to T5: top floorplan and spine congestion
============================================

T1 placed the first top floorplan with the 8-entry slice. Global route
overflowed by 11,112 tracks, 125% at the worst gcell, and host_clk failed by
86.5 ps on the path from ``host_cpl_ready`` through about 15 gate levels.

.. code-block:: text

   Global route: 11,112 overflow (M2 3,507, M4 3,646, M6 3,948),
   tightest (265.6, 160.7) at 125 %, 0.9 % of the die above 100 %.
   core_clk -10.8 / TNS -39.8    host_clk -86.5 / -7,457.4

The congestion map put the worst gcells in the spine band in front of each
slice's middle. Of 34,662 repair buffers, 10,184 were on the nets from a
slice's macro-edge pins to its memories, and they stood in the spine band
75 um away. The strips beside the memories were exclusive regions with no
members, and repair buffers join no region, so no buffer could be placed
there and each was legalized into the nearest free rows. The host path was
an RTL fault and was registered in the RTL.

T2 kept the strips open, blocked the rest of each memory row, and took the
spine band height from the wires across its worst cut (1,434 wires at 70% of
the M4 and M6 tracks, 56.4 um). A 50% partial placement blockage over the
band stopped the detailed placer on the taps under it (DPL-0033), so T3 used
cell padding in the band instead, with the 4-entry slice (124.15 by 62.91 um)
and global-route layer adjustments of the top's own. T4 tried the slice's
spine pins in bus order on a copy of the abstract and was worse (4,375
overflow), so it was not adopted. T5 is T3 with the RTL whose host and return
paths were registered.

==========================  =========  =========  =========
Figure                      T1         T3         T5
==========================  =========  =========  =========
Die (um)                    686.6 x    616.6 x    616.6 x
                            365.6      359.1      359.1
Global-route overflow       11,112     3,658      1,665
Worst gcell                 125%       100%       95%
core_clk WNS (ps)           -10.8      +42.9      +49.5
host_clk WNS (ps)           -86.5      +67.3      +76.2
fab_clk WNS (ps)            +119.2     +154.2     +192.0
Placed cells                81,492     78,605     75,037
==========================  =========  =========  =========

The overflow left in T5 sits at the return net's merge point, where slices
0, 1, 4 and 5 and the middle register meet in one unregistered AND-OR gate
tree in front of the landing register. Registering the merge once per column
is the next change.
