SL4 and SO1: slice on the final slice RTL, and its first whole sign-off run
===========================================================================

SL4 ran the slice flow from synthesis to the timing views on commit 8bd3158.
Since SL3 the fill and miss-request queues keep each word in a register of its
own behind a clock gate, the return stage sends only the beats a read needs,
and the macro chip enables are held low in shift. Synthesis gave 19,301 cells
with 8,916 registers. The routed slice has 24,779 cells and 4,937.8 um2 of
cell area in a 123.606 by 62.91 um outline (7,776 um2), 58.0 % utilized at
the floorplan and 64.7 % after routing.

==================================  ========  ========
Figure                              SL3        SL4
==================================  ========  ========
Setup core_clk SS (ps)              +44.2     +44.9
Setup fab_clk SS (ps)               +243.9    +261.0
Hold, worst corner (ps)             +6.5      +6.5
Cells                               25,366    24,779
Cell area (um2)                     4,976     4,937.8
Hold buffers (share of cell area)   4.3 %     3.9 %
Router violations                   0         0
==================================  ========  ========

The SL4 trees have core_clk insertion of 214.7 to 249.6 ps at SS (skew
34.9 ps) and 111.7 to 129.6 ps at FF (skew 17.9 ps). The macro-input
registers have a mean insertion of 232.4 ps at SS and 122.4 ps at FF, and the
read-data registers 225.9 and 118.3 ps.

SO1 was the first whole run of the sign-off command on SL4, in both modes at
SS, TT and FF. Every layout check passed, among them:

.. code-block:: text

   setup slack SS +42.6 ps, hold slack FF +5.9 ps, clock skew 55.4 ps
   drc 0 violations (13,914 markers in rules that stock blocks break too)
   ir 0.52 % (3.66 mV), power 4.26 mW in the workload run
   coverage lines 99.5 %, branches 99.4 %

Three checks failed. The crossings check found 176 crossings from the queue
words, which had been renamed from a storage array to per-entry registers,
so the configuration's qualified-crossing entry matched none of them. The
gate-level simulation failed from a random start state at time 0, where an
RTL assertion of the top's return net fired before any reset had been seen.
The configuration now names the entry registers and every assertion waits
for the first reset cycle (commits ba7af3e and 77cecb2). A rerun of those two
checks alone then passed both. The mutant score, 25 of 30 caught (83.3 %
against 85 %), is open and listed in ``signoff/pending``.
