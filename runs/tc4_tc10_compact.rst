TOC1, TC4 to TC10, SC2, TOC3: insertion delay, memory leads and skew of the compact top
=======================================================================================

These runs continue the record *SLC1, SLC2, SC1 and TC1 to TC3*. They were
made on 2026-12-24 with ``DERIVATIVE=compact`` at 8 threads, on the slice
SLC2. TC4 to TC10 rerun the top from its clock stage on TC3's placement;
floorplan and placement are TC3's. Figures are the flow's own unless a
sign-off run is named.

TOC1: sign-off run of TC3
-------------------------

``signoff run signoff/cmb_cache.toml -D build=build/compact -D layout=compact
-D suffix=-compact`` on TC3 (out folder outside the build tree, no
``--record``) ran while continuous integration ran on the same machine. It
passed 20 checks, among them drc on the default draw (0 markers that the
command judges, 353 of the die's 1,764 windows), lvs, ir (1.42 % static
drop), power (183.7 mW), routing, grid, bench, mutants, gatesim, equiv and
crossings. The timing checks ended in an error:

.. code-block:: text

   ERROR parasitics   0 of 1 items passed, 3790 s
           error run: openroad had not finished after 60 minutes (patience = 3
           triples every time-out); see .../timing/shift/SS/sta.log

The shift session at SS had written its reports within five minutes and was
still writing its path table an hour later. The finished sessions read
setup +5.2 ps (func, SS) and hold +1.4 ps at the worst (shift, FF). The
levels check failed because the slice's run of the compact arrangement
did not exist yet, and the record check because the top had no recorded
row. The top's configuration now sets ``patience = 3``.

Insertion delay (TC4)
---------------------

TC3's ``core_clk`` insertion at SS was 632.2 ps, over the 600 ps limit. Its
latest sinks were slice 3's registers: slice 3's clock pin at 366.4 ps plus
the slice's own latest 265.8 ps. All chains of the balance are sized to one
target, the latest arrival that any tap or slice reaches without a chain,
and that was 562.5 ps at the clock stage, set by the taps of sixteen clock
gates in the north band's west column. They are the gates of the
completion buffer's entries. The placer leaves clock nets out, so each
gate stood where its enable pulled it, at the top of the west column's
strip (x 131 to 135 um, y 179 to 182 um), while the middle of its 293
registers lay in the host region (55, 134 um): 121 to 128 um away. The tree
below each gate then took four levels.

TC4 moves every clock gate to the middle of its registers before the taps
are laid (``place_gates_at_sinks`` in ``trees_compact.tcl``), so that it
joins the tap of the place where its registers are. The sixteen gates went
to the host region's tap. The target fell from 562.5 to 535.8 ps, and the
clock stage's latest sink from 604.0 to 573.5 ps. After routing, TC4 read
596.4 ps, set by slice 2 (pin 330.6 ps).

Slice branches on the routes (TC5)
----------------------------------

From the clock stage to the routes the slices' pins came 12 to 45 ps later,
the two east north slices most, while the top's registers moved about 10 ps
on average. The eco stage of the compact arrangement now sizes each slice
branch again on the extracted routes, toward the extracted mean arrival of
the top's own ``core_clk`` registers (556.1 ps on TC5): the branch takes
another drive and its chain a buffer more or less, each priced by the change
that placement wires give it, and the changed nets are routed again before
the memory chains are sized (``retrim_routed_branches``, report
``eco.branches.rpt``). On TC5 slices 2 and 3 went from 576.9 and 578.3 ps to
559.1 and 552.7 ps as priced, and the slices' pins ended at 294.6 to
313.2 ps. The insertion at SS fell to 588.0 ps, now set by the east column's
return registers (``u_return.column_word_q[3]``), the latest sinks of their
tap.

Memory leads (TC4 to TC7)
-------------------------

The data pairs' clocks lead their slices' memory-edge registers by at least
25 ps at FF and at most 100 ps at SS; the flow aims at 29 and 82 ps. TC4's
lower target left the west columns' pairs at 20.2 to 21.1 ps at FF after the
routed retune. Their chains held two buffers, the first slow, and the
retune had no step between taking out the slow buffer, which moved the
lead at SS past its bound, and another front drive, which moved it by
3 ps at most. From TC5 a chain of the compact arrangement may be all plain
delay buffers (``least_slow`` returns 0), TC6 lets the routed retune give
the chain's other buffers one other drive each, and TC7 widens those sizes
to BUFx16f and tries them at the chain's length and one buffer more or
less. The least lead at FF rose to 25.1, 25.2 and 26.2 ps. The routed
retune still prices every pair's margin below 0 (-0.1 to -3.3 ps against
29 and 82 ps), because a pair that leads more also widens the skew through
the hierarchy, which the retune holds to 95 ps: the latest register of
``core_clk`` (588.2 ps at SS) already stands 97.5 ps after slice 7's pair
(490.7 ps), against the 100 ps limit.

Global-route overflow
---------------------

The global router stops once no edge is short of real tracks, and reports
the edges over the adjusted capacity (25 % of M3 to M7 and 45 % of M2 kept
for the detailed router). Each stage's log gives two figures, after the
first route and after the repair's incremental route:

=====  ==============  ===========
Run    First route     After repair
=====  ==============  ===========
TC3    141             156
TC4    172             144
TC5    268             206
TC6    268             206
TC7    268             206
=====  ==============  ===========

The earlier record gives TC3's first figure as the one after repair. Every
overflowed edge is horizontal (M2, M4 and M6), over by one or two tracks.
On TC5 69 edges lie in the north band, 42 in the south band and 70 at the
top of the memory row's strips, most of them within 0.4 um of an M5 strap
column. At the strips' tops the reorder buffer's cells, which the placer put
into the west columns' strips, run their wires over the memories through
the 2.1 um between the memory row and the north slices. The same clock
stage gave 144 and 206 after small changes to the chains, so a change
below about 60 tracks cannot be told from this spread.

A third attempt took out every second M5 strap pair in the bands, where
the cells cover 6 to 7 % of the rows, with its via stacks to the rails
(keeping any strap that a short rail needs). On TC4's clock-stage database
the first global route fell from 103 to 87 overflowed tracks (bands 42,
strip tops 31), and both nets stayed connected. It was not adopted: it
takes out less than the spread between runs, and it leaves the strip tops,
which need room above the memories or the reorder buffer's cells kept out
of the strips. The overflow stays open (``signoff/pending``).

Skew through the hierarchy (TC8 to TC10)
----------------------------------------

The own clock check (``make checks``) on TC7 passed insertion (588.2 ps) and
the least lead at FF (25.4 ps in flat timing), and failed the skew through
the hierarchy at SS:

.. code-block:: text

   CHECK clock_func_SS_core_clk_skew FAIL 109.1 ps over 61073 sinks, limit 100.0

The earliest sink was the reorder memory ``u_rob_ram0`` (479.1 ps), whose
lead over its registers had grown from 56 ps on placement wires to 96 ps
on the routes, and the latest the east column's return registers
(588.2 ps). Only the data pairs' chains were sized on the routes. TC8 sizes
the west memories' chains there too, with the data pairs' bounds (29 ps at
FF, 82 ps at SS, skew 95 ps): it clocked ``u_rob_ram1`` and ``u_tag_ram``
14 and 10 ps earlier to lift their lead at FF, and the skew read 102.8 ps.
TC9 dropped the bound at FF for the west memories, and the retune then
clocked all three about as late as their registers (leads down to -53 ps
at SS). TC10 keeps them ahead of their registers at FF (bound 0 ps): their
leads are 10 to 16 ps at FF and at most 72 ps at SS, and the earliest sink
is now slice 7's pair (489.9 ps), 98.3 ps before the latest register. The
west memories' leads are no target; their paths are timed and repaired
like any other.

Own checks on TC10
------------------

``make checks DERIVATIVE=compact THREADS=8`` on TC10 and SLC2 (commit
13a3b8a's flow) gave 200 checks, all PASS. Excerpt:

.. code-block:: text

   CHECK clock_func_SS_core_clk_skew PASS 98.2 ps over 61073 sinks, limit 100.0
   CHECK clock_func_SS_core_clk_insertion PASS 588.2 ps, limit 600.0
   CHECK clock_func_SS_memory_lead_max PASS 71.1 ps in u_slice2, at most 100.0
   CHECK clock_func_FF_memory_lead_min PASS 25.4 ps in u_slice3, at least 25.0
   CHECK clock_func_SS_slice_core_clk_skew PASS worst 31.4 ps in u_slice1, limit 80.0
   CHECK outline_top_channels PASS 6 channels in 2 rows, widest 5.13 um (u_slice0 to u_slice1), narrowest 4.99 um, limit 10 um
   CHECK hold_slice_budget PASS 1880 buffers, 138.3 um2, 2.85 % of 4859 um2, limit 8 %
   CHECK hold_top_budget PASS 1820 buffers, 152.5 um2, 1.70 % of 8964 um2, limit 10 %
   CHECK slvt_top_share PASS 10283 of 59023 cells, 17.42 %, limit 35 %
   CHECK flat_func_FF_fab_clk_hold PASS WNS 5.5 ps, 0 endpoints failing
   CHECK scan_all_flops_chained PASS 83232 of 83232 scan flops (12464 top, 8 x 8846 slice)

The hold buffers are the same cells at every corner and mode that the
budget names (func and shift at SS and FF): 1,880 in the slice (2.85 % of
its cell area, limit 8 %) and 1,820 at the top (1.70 %, limit 10 %). Flat
timing of both levels meets setup at SS (worst +33.9 ps, host_clk) and hold
at every corner (worst +5.5 ps, FF). In shift, with the constraints' 100 ps
between every two clock ports included, the least hold slack between each
pair of trees, over SS, TT and FF, is:

===========================  ==========  ==========  ==========
Launch tree to capture tree  SS          TT          FF
===========================  ==========  ==========  ==========
Core to fabric               +4,928.0    +4,912.3    +4,899.0
Fabric to core               +4,890.6    +4,865.2    +4,853.7
Host to core                 +210.7      +95.7       +27.2
Core to host                 none        none        none
Host to fabric               +351.8      +190.1      +98.8
Fabric to host               +208.4      +110.2      +57.9
===========================  ==========  ==========  ==========

Every pair of ports therefore tolerates at least 127.2 ps either way (host
to core at FF), by the method of release 1.1 (run record *SL7, SL8 and
T21*). The scan shift runs with each clock port 100 ps late in turn passed,
and the run with the fabric port 5.5 ns late failed as it must. On TC7 the
same checks had failed the skew through the hierarchy (109.1 ps) and, by a
rounding fault of the check since mended, counted the band's last row of
cells under the channels' mouths as inside the channels.

SC2: sign-off run of SLC2
-------------------------

``make signoff-slice DERIVATIVE=compact`` as its command (run with -j 6, out
folder ``build/compact/signoff-slice``, ``--record``) gave SIGNOFF PASS for
``cmb_slice-compact``, 27 checks, and wrote its row of ``runs/signoff.csv``:
setup +34.1 ps (SS), hold +5.5 ps (FF), clock skew 28.9 ps, clock slew
29.7 ps, static IR drop 0.57 %, power 4.17 mW, 138,446 um of wire, 0 DRC
markers judged (12,930 stock markers), line and branch coverage 99.6 % and
99.6 %, mutants 96.7 %.

The slice's DRC draws ran with ``--only drc --seed N`` (N = 2 to 5), each
with its own out folder, and found no marker that the command judges. The
window count (``scripts/drc_coverage.py --die 123.606 62.91``, list in
``runs/drc_windows_slc2.txt``):

================  ===========  ===================
Draw              Windows      Distinct so far
================  ===========  ===================
SC2 (default)     36 of 91     36 (39.6 %)
``--seed 2``      36           58 (63.7 %)
``--seed 3``      36           67 (73.6 %)
``--seed 4``      36           73 (80.2 %)
``--seed 5``      36           80 (87.9 %)
================  ===========  ===================

TOC3: sign-off run of TC10
--------------------------

``make signoff-top DERIVATIVE=compact THREADS=8`` (``--record``, out folder
``build/compact/signoff-top``, ``patience = 3``) on TC10, with the own
checks running beside it at first, ended in:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 4233 s
   PASS  ir           2 of 2 items passed, 2445 s
   PASS  drc          3 of 3 items passed, 6044 s
           note: the deck ran on 353 of the die's 1764 windows; --seed draws others
           note: 231921 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cmb_cache-compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +31.5 ps (func, SS), hold +5.4 ps (FF, both modes),
static IR drop 1.42 % with the 1,875 bump feed points of the compact die,
power 183.7 mW in the workload run, 1,920,091 um of wire, clock skew
71.4 ps and clock slew 26.2 ps by the command's own measure, 0 DRC markers
judged, line and branch coverage 99.9 % and 99.8 %, mutants 96.7 %. The
shift sessions took about an hour each, as in TOC1, and finished within the
longer time-out.

A second draw of the top (``--only drc --seed 2``, -j 4, 5,802 s) found no
marker that the command judges. Both draws together checked 537 of the
die's 1,764 windows (30.4 %; ``runs/drc_windows_tc10.txt``, written by
``scripts/drc_coverage.py --die 624.456 279.18 --save``): the second draw
added only 184 windows to the first's 353.

Runs
----

=============================  ========  ========  ========  ========  ========  ========  ========
Figure (final stage)           TC4       TC5       TC6       TC7       TC8       TC9       TC10
=============================  ========  ========  ========  ========  ========  ========  ========
Setup, SS (worst clock)        +9.3      +34.2     +34.3     +34.2     +32.5     +34.4     +32.3
Hold (worst corner and mode)   +8.1      +8.0      +8.0      +8.0      +8.0      +8.0      +8.0
core_clk insertion, SS max     596.4     588.0     588.1     588.2     588.2     588.1     588.2
Data-pair lead, FF least       20.2      25.1      25.2      26.2      26.2      26.2      26.2
Data-pair lead, SS most        67.3      70.9      66.7      66.7      66.7      66.7      66.7
Earliest memory, SS            --        --        --        479.1     485.4     --        489.9
Overflow after repair          144       206       206       206       206       206       206
Detailed-route violations      0         0         0         0         0         0         0
Hold buffers (area share)      1.6 %     1.6 %     1.6 %     1.6 %     1.6 %     2.0 %     1.7 %
=============================  ========  ========  ========  ========  ========  ========  ========

Times are in ps. TC10 is the layout of record for the compact arrangement,
die 624.456 x 279.18 um (174,336 um2) as TC3, with 8,964 um2 of standard
cells (5.1 %) and 25,694 um2 of keep-outs (14.7 %).

A third draw (``--seed 3``, -j 6, 4,271 s) found no marker that the command
judges and added 117 windows: the three draws checked 654 of the 1,764
windows (37.1 %).
