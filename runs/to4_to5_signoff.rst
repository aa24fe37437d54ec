SO6, TO4, T18, SO7 and TO5: whole sign-off runs after the shift constraints
============================================================================

SO6 and TO4 were the whole sign-off runs (``make signoff``) on commit
03c8f26, the slice of SL6 and the top of T17.

SO6 ended in ``SIGNOFF PASS cmb_slice: 27 passed``, with every recorded
figure equal to SO5's.

TO4 passed every check but the DRC deck, which found one marker in the
windows that it draws:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2804 s
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
         direction perpendicular to the M1 length' at (399.93, 184.00) in cmb_cache

The marker lies in the OR2x2 ``_52565_``. Its net ``_31178_`` came in on an
M2 track and left on the next one, and the router joined the two by a 36 nm
M1 jog with two V1 cuts on the cell's B pin, over the cell's own V0. The
router's own check does not know the deck's rules on the cells' cuts and
found no violation there. While TO4 ran, a documentation target rebuilt both
levels at 4 threads in the same build folder. The slice's netlist and GDS
came out byte-identical to SL6's, and the 8-thread rebuild below put the
same cell and nets under the marker, but TO4 is not counted as a sign-off
run of T17.

T18: routes around the marker
-----------------------------

The marker's box is listed in ``flow/cmb_cache/drc_hotspots.txt``. The route
stage blocks M1 there before detailed routing, the ECO stage's routes keep
the blockage, and the ECO stage removes it before the database is written.
In T18 net ``_31178_`` has no M1 within the box. The flow's figures are
those of T17 within 0.5 um2: setup +37.8 ps at SS, hold +8.1 ps, 142.0 um2
(1.8 %) of hold buffers, 8,016 um2 of standard cells, 0 router violations.

SO7 and TO5
-----------

SO7 (slice) and TO5 (top) are the whole runs with ``--record`` on commit
2cabf51, the slice of SL6 and the top of T18, run side by side. SO7 ended in
``SIGNOFF PASS cmb_slice: 27 passed`` with SO5's figures. TO5 passed every
check that it finished, the DRC deck among them (3 of 3 items, no marker),
with setup +44.9 ps and hold +4.3 ps, but three checks could not run:

.. code-block:: text

   ERROR power        0 of 1 items passed, 684 s
         error run: macro.report: there is no file build/signoff-slice/report.json

The same stood for ir and levels. A sign-off run empties its folder first,
and SO7 was still running in build/signoff-slice when TO5 read the slice's
report there. TO6 repeated the top's whole run alone, after SO7.

TO6 ended in ``SIGNOFF PASS cmb_cache: 29 passed`` and recorded its figures
beside SO7's in ``runs/signoff.csv``. It took 45 minutes at 8 jobs, most of
it in the DRC deck.

=====================================  ==========  ==========
Figure                                 TO3 (T13)   TO6 (T18)
=====================================  ==========  ==========
Setup, func SS                         +24.4 ps    +44.9 ps
Hold, worst (shift, FF)                +6.0 ps     +4.3 ps
Static IR drop, VDD and VSS            1.54, 1.08  1.54, 1.08 %
DRC, deck and router                   0, 0        0, 0
Line and branch coverage               99.9, 99.8  99.9, 99.8 %
Mutants caught, whole draw             93.3 %      93.3 %
Power, workload run                    180.9 mW    180.7 mW
=====================================  ==========  ==========

TO6's power splits into 120.6 mW in the SRAMs (60.6 mW from their Liberty
views, 60.0 mW from the configuration's macro power), 34.0 mW in the eight
slices and 26.1 mW in the top's own cells (``power/instances.tsv``). The
integration notes gave the SRAMs 154.6 mW after TO3, a figure that also held
the slices.

The project's own checks (``make checks``) on T18 and SL6 all pass. Flat
timing reads its worst hold at FF, +6.4 ps on a fabric-tree end in both
modes, and its worst setup at SS, +37.8 ps on ``core_clk``.
