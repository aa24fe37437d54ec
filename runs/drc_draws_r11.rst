DRC draws, release 1.1
======================

The sign-off command's DRC check runs the kit's deck on a sample of the die,
in windows of at most 10 um a side: 36 of the slice's 91 windows and 459 of
the top's 2,294 in one run, a fifth of the top. Another ``--seed`` draws
other windows. The reports give the count of windows but not their places,
so ``scripts/drc_coverage.py`` places each window by the clipped GDS that
the run leaves for it in its ``drc`` folder: the die is cut into the same
grid, and a window file falls on the cell that holds the middle of its
shapes. Within each draw of the slice every file fell on a window of its
own (36 files, 36 windows). At the top 459 files fell on 449 cells, because
the slices and memories that stick out of a window pull the middle of its
shapes, so the top's one draw is counted by the report's own figure.

Draws
-----

The table lists the draws on the layouts of release 1.1 (SL9 and T22, commit
63b266a), each with the windows it checked and the running count of distinct
windows (``python3 scripts/drc_coverage.py --die W H`` over the draws'
folders). The markers column counts those that the command judges.

=====  ===================  ============  ====================  =======
Level  Run                  Windows       Distinct so far       Markers
=====  ===================  ============  ====================  =======
Slice  SO10 (default draw)  36 of 91      36 (39.6 %)           0
Slice  ``--seed 2``         36            58 (63.7 %)           0
Slice  ``--seed 3``         36            68 (74.7 %)           0
Slice  ``--seed 4``         36            74 (81.3 %)           0
Slice  ``--seed 5``         36            79 (86.8 %)           0
Slice  ``--seed 6``         36            82 (90.1 %)           0
Top    TO7 (default draw)   459 of 2,294  459 (20.0 %, report)  1
=====  ===================  ============  ====================  =======

Markers
-------

The slice's six draws found no marker that the sign-off command judges. The
stock markers, which the command counts and does not judge, were 13,936 in
SO10's draw and 13,472 in the second. The top's draw found one:

.. code-block:: text

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
   the direction perpendicular to the M1 length' at (205.60, 201.56) in cmb_cache

It is the rule of TO4's marker at a new place. The routes keep M1 off the
listed places of earlier markers only (flow/cmb_cache/drc_hotspots.txt), so
the cause, an M1 jog over a cell's pin cut that the router's rules allow,
is not fixed. The marker stands in the pending list of the sign-off
configuration.

Not run
-------

The top's further draws were not run. One draw of the top took 2,683 s on
eight cores in TO6, about six hours of one core, and this session's cores
went to the layouts and their sign-off runs. About eight draws of the top
would be needed to check 80 % of its windows. The top's DRC figure in the
README therefore stands for a fifth of its windows.

Draws on T24
------------

T22 was replaced by T23 and then T24 (run record *T23: top signal routes
from M2 up*), so the top's draws were made again on T24, whose GDS is the
same in the main and in a second build folder. The window count now places
each window file on the grid cell that holds the most of its small shapes
(cuts and short pieces of at most 50 nm a side), since every shape that
touches a window is kept whole and long wires reach far beyond it. Counted
so, the slice's six draws on SL9 give the same 82 of 91 windows as above,
and TO9's draw falls on 457 cells for 459 files, so the top's figure is a
lower bound. The count ran on 2026-12-23 as
``scripts/drc_coverage.py --jobs 14 --die 614.466 360.18`` over the six
folders in the order of the table.

=====  ======================  ============  ======================  =======
Level  Run                     Windows       Distinct so far         Markers
=====  ======================  ============  ======================  =======
Top    TO9, RT3 (default)      459 of 2,294  457 (19.9 %)            0
Top    ``--seed 3`` (-j 6)     459           679 (29.6 %)            0
Top    ``--seed 4`` (-j 6)     459           831 (36.2 %)            0
Top    ``--seed 5`` (-j 3)     459           972 (42.4 %)            0
Top    ``--seed 6`` (-j 4)     459           1,082 (47.2 %)          0
Top    ``--seed 7`` (-j 8)     459           1,185 (51.7 %)          0
=====  ======================  ============  ======================  =======

Each draw took 1,816 to 4,786 s at the jobs given, beside the sign-off and
release runs. On T23, TO8's default draw and a ``--seed 2`` draw found no
marker either, where TO7 had found one in the same windows on T22. None of
the six draws on T24 found a marker that the command judges.

The draws overlap more than independent ones would. The third draw added
222 new windows where two independent fifths of the die would have added
about 367, and each later draw added about 100 to 150. Reaching 80 % of the
top's windows would take about ten more draws, six hours of one core each,
which were not run. The top's DRC figure in the README therefore stands for
at least 51.7 % of its windows.

Further draws on T24
--------------------

The folders of the six draws above did not outlast a change of machine.
``make flow-slice flow-top THREADS=8`` rebuilt SL9 and T24 from commit
ef9b84e, whose flow is that of de88bc1, with the same slack, hold and
hold-buffer figures. The six draws were started again on that GDS and
stopped once they had cut their 459 windows, before the deck ran, so their
markers are those of the table above. Counted again, they gave the same
457, 679, 831, 972, 1,082 and 1,185 windows, so the draws and the GDS cut
into the same windows as before. Seven new draws then ran whole, side by
side at the jobs given, on 2026-12-24:

=====  ======================  ============  ======================  =======
Level  Run                     Windows       Distinct so far         Markers
=====  ======================  ============  ======================  =======
Top    six draws above         2,754         1,185 (51.7 %)          0
Top    ``--seed 8`` (-j 7)     459           1,283 (55.9 %)          0
Top    ``--seed 9`` (-j 6)     459           1,362 (59.4 %)          0
Top    ``--seed 10`` (-j 4)    459           1,440 (62.8 %)          0
Top    ``--seed 11`` (-j 4)    459           1,514 (66.0 %)          0
Top    ``--seed 12`` (-j 4)    459           1,588 (69.2 %)          0
Top    ``--seed 13`` (-j 4)    459           1,650 (71.9 %)          0
Top    ``--seed 14`` (-j 7)    459           1,689 (73.6 %)          0
=====  ======================  ============  ======================  =======

The new draws took 4,489 to 7,607 s each, with up to four running side by
side and the mutant proofs beside them. Each found no marker that the
command judges, and between 231,830 and 236,163 of the stock markers, which
it counts and does not judge. The count ran as
``scripts/drc_coverage.py --jobs 8 --die 614.466 360.18 --save
runs/drc_windows_t24.txt`` over the thirteen folders, and the file it wrote,
committed beside this record, holds the windows of every draw, so that
``--recorded runs/drc_windows_t24.txt`` counts them again without the
folders. The slice's six draws were run again whole on the rebuilt SL9
for their list (``runs/drc_windows_sl9.txt``, ``--die 123.606 62.91``):
each passed in 744 to 837 s at four jobs, with no judged marker and 13,457
to 13,936 stock markers, and together they checked the same 82 of 91
windows (90.1 %) as before.

The last seven draws added 98, 79, 78, 74, 74, 62 and 39 windows, where
independent fifths of the die would each have added a fifth of the windows
not yet checked (222 to 129), so the command's draws favour some windows.
The top's 80 % (1,836 windows) would need 147 more, about three to four
draws of one to two hours on seven cores each at the last rates, which were
not run. The top's DRC figure therefore stands for at least 73.6 % of its
windows, short of the 80 % asked, and the item stays open in
``signoff/pending``.
