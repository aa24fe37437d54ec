T23: top signal routes from M2 up
==================================

TO4 on T17 and TO7 on T22 each failed the DRC deck on one marker of rule
``V0.M1.AUX.3`` (a V0 cut whose M1 is not of the cut's width across the M1
length). T18 kept M1 off the box of TO4's marker by a blockage, and TO7 then
found the same rule at a new place:

.. code-block:: text

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
   the direction perpendicular to the M1 length' at (205.60, 201.56) in cmb_cache

Cause
-----

The marker's box (205.593 to 205.611, 201.547 to 201.565 um) is the V0 cut
of the A2 pin of the OAI21x1 ``_57633_``, whose M1 bar runs horizontally
across the cell, 18 nm high like the cut. Net ``_36342_`` came along the M2
track at y = 201.573 um and left on the track at y = 201.537 um, and the
router joined the two by a 36 nm M1 wire at x = 205.605 um with a V1 cut at
each end and two M1 patches beside it, crossing the pin bar over the cut:

.. code-block:: text

   - _36342_ ( _57640_ B ) ( _57635_ C ) ( _57633_ A2 ) ...
     + ROUTED M1 ( 205605 201537 ) RECT ( -16 28 -9 47 )
     NEW M1 ( 205605 201537 ) RECT ( -16 -11 -9 10 )
     NEW M1 ( 205605 201556 ) ( * 201573 )
     NEW M1 ( 205605 201537 ) ( * 201556 )
     NEW M1 ( 205605 201573 ) VIA12
     NEW M1 ( 205605 201537 ) VIA12

The merged M1 then stands above and below the cut, so no edge of the cut
meets an edge of its M1. TO4's marker had the same shape on an OR2x2's B
pin. The router knows the kit's routing rules but not the deck's rules on
the cells' own cuts, so it drew this wherever M1 was a routing layer. The
top routed on M1 to M7, the slice on M2 to M6, and the slice's six draws (90
% of its windows) never found the rule. In T22 the routes held 12,534 M1
wire segments and 19,471 M1 patches, any of which can cross a pin bar over
a cut, so the per-place blockages could not keep up with the draws.

Fix
---

The top's signal routes now start at M2, as the slice's do: the global
route's layers, the detailed route and the ECO stage's routes. The router
reaches M1 pins by V1 cuts only. The list of marker places and its M1
blockages are gone. The inputs are otherwise those of T22 (commit b3beaf2).

Results
-------

The table compares T22 with T23. Setup is the worst at SS in the final
stage, hold the worst of any corner, hold buffers as the ECO stage counts
them.

========================================  ==============  =========
Figure                                    T22             T23
========================================  ==============  =========
Router M1 wire segments, patches          12,534, 19,471  0, 0
Global-route overflow, first route        2,767           3,859
Global-route overflow, after repair       1,722           2,178
Detailed-route violations, route and ECO  0, 0            0, 0
Setup, SS                                 +33.2 ps        +38.8 ps
Hold, FF                                  +8.2 ps         +8.4 ps
Hold buffers                              95.2 um2        122.5 um2
Standard-cell area                        7,968 um2       7,953 um2
========================================  ==============  =========

The overflow of the first global route grew by 1,092 tracks, on M2 (1,447
against 1,044 on T22), M4 (1,307 against 984) and M6 (1,053 against 682),
where the hops that M1 took now go. It lies where T19's did: of the 1,658
overflowed cells of 0.57 um, 1,642 are in the spine band (y 151 to 196 um),
1,362 of them between x = 120 and 280 um, and 1,389 lie within 0.6 um of an
M5 strap (counted from ``grt.congestion.rpt`` and the straps of the final
DEF). At most 3 tracks are over in any cell (``Max H 3``). The detailed
router cleared it with 0 violations, for the reason given in the record
*T19 to T21*: each shortfall is local to one column that a wire crosses in
one step. A rebuild of the slice and the top from b3beaf2 in a second build
folder gave byte-identical final DEFs.

The sign-off runs of T23 are in the record *SO11, TO8 and the release runs
of 1.1*.

T24: the region's register tap kept on time
--------------------------------------------

The project's clock check failed on T23 (``make checks``):

.. code-block:: text

   CHECK clock_func_FF_memory_lead_min FAIL 23.5 ps in u_slice5, at least 25.0

The new placement gave the region's core_clk register tree a 20 ps shorter
latency below its tap (146 ps against T22's 166 ps). The clock stage's
balance then moved that tap's delay chain from two buffers, 16 ps before the
common target, to three, 16 ps after it, for 2 ps less distance. Those
registers became the latest core_clk sinks at SS (insertion 579.7 ps against
559.0 ps on T22), so the skew through the hierarchy, which runs from the
memories' clock pins, bound u_slice5's pair. The ECO stage's lead repair
moved that pair's clock 24 ps later at SS to keep the skew within 95 ps,
which left 23.5 ps of lead at FF in flat timing.

A tap's chain now changes its length only when that brings its mean closer
to the target by more than the balance's tolerance (6 ps), as the lead
repair already changes a chain only for more margin (commit accca13). The
region's tap stays at two buffers. The table compares the flat figures of
``make check-clocks`` and the flow's own.

==========================================  =========  =========  =========
Figure                                      T22        T23        T24
==========================================  =========  =========  =========
core_clk insertion, SS                      559.0 ps   579.7 ps   566.7 ps
Skew through the hierarchy, SS              93.1 ps    95.5 ps    91.2 ps
Least memory lead, FF (25 ps at least)      27.9 ps    23.5 ps    29.7 ps
Most memory lead, SS (100 ps at most)       73.2 ps    65.5 ps    71.7 ps
Flat setup, core_clk, SS                    +33.2 ps   +33.6 ps   +17.6 ps
Flow setup, SS                              +33.2 ps   +38.8 ps   +17.6 ps
Flow hold, FF                               +8.2 ps    +8.4 ps    +8.1 ps
Hold buffers                                95.2 um2   122.5 um2  96.9 um2
Global-route overflow, first route          2,767      3,859      4,162
Global-route overflow, after repair         1,722      2,178      1,986
Detailed-route violations, route and ECO    0, 0       0, 0       0, 0
==========================================  =========  =========  =========

Setup of core_clk at SS fell by 16 ps in flat timing, to +17.6 ps; which
paths set it was not read. The sign-off run of T24 gives its own figure. Every one of the project's own checks passes on T24. A
rebuild from accca13 in the main build folder gave the same final DEF as the
trial build.

Sign-off runs of T23
--------------------

SO11 repeated the slice's whole run on SL9 with ``--record`` (commit
b3beaf2) and ended in ``SIGNOFF PASS cmb_slice: 27 passed`` with SO10's
figures. TO8, the top's whole run on T23, passed 28 checks. The DRC deck
found no marker in the windows of TO7's draw, where TO7 had found one, and
the check failed only on the pending row that the marker had left:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3194 s
         fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row
         cmb_cache:drc:rule/V0.M1.AUX.3: remove the row

A second draw on T23 (``--seed 2``) found no marker either. T23 was then
replaced by T24 for the memory lead above, so neither counts for the
release.

Sign-off and release runs of T24
--------------------------------

SO12 and TO9 are the whole runs with ``--record`` on commit de88bc1, the
slice's first and the top's after it:

.. code-block:: text

   SIGNOFF PASS cmb_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cmb_cache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

TO9 measured setup +35.2 ps at SS (``u_cmd_fifo.u_fifo.rd_bin[0]`` to
``u_splitter.entry_q[1][51]``), hold +6.0 ps at FF
(``u_return.column_word_q[3][241]`` to ``u_return.column_word_q[3][41]/SI``),
a static drop of 1.53 % on VDD and 1.04 % on VSS, 179.5 mW, and no DRC
marker in its draw of 459 windows. SO12's figures equal SO10's. The release
runs on commit 3a539de, which adds documents, the mutant proofs and the
window count to de88bc1, gave:

.. code-block:: text

   SIGNOFF PASS cmb_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cmb_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults

RS4 is the slice's and RT3 the top's. Their figures equal SO12's and TO9's.
