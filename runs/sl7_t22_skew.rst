SL7, SL8 and T21: shift-mode skew between the clock ports
=========================================================

The record also covers SO8, SL9 and T22, which followed from it.

In shift the chip drives ``core_clk``, ``host_clk`` and ``fab_clk`` from one
shift clock, but the shift constraints of both levels created the three
copies of the scan clock with one waveform and no latency, as if the edges
reached all three ports together. The paths between the trees that shift
mode timed met hold by a few ps only (TO6: +4.3 ps at FF at the top, SO7:
+2.8 ps at FF in the slice, flat +6.4 ps at FF), so a chip whose clock ports
were 20 ps apart would have broken them.

Cause
-----

Timed with 100 ps of uncertainty added between every two scan clock copies,
T18 and SL6 missed hold at FF on these ends (one path per end, grouped by
the pin that ends it):

===============================  ============  ==============  ===========
Class of end                     Top, FF       Slice, FF       Flat, FF
===============================  ============  ==============  ===========
``D`` of a scan flop             908           565             3,308
``SI`` of a scan flop            1             0               1
Scan output port                 3             2               3
Slice fabric output port         0             28              0
All                              912           595             3,312
===============================  ============  ==============  ===========

Almost all are the functional inputs of scan flops fed from another tree:
the Gray pointers and their synchronizers, the fill buffer words, the
window registers read by the splitter. ``SDFHx1``'s next state is
``(!D * !SE) + (!D * !SI) + (SE * !SI)`` at ``QN``, which is ``!SI`` with
``SE`` at 1, so nothing reaching ``D`` is stored while shifting. Its setup and
hold arcs on ``D`` carry no condition on ``SE``, and the timer checks them
whatever ``scan_en`` is. The slice's fabric outputs counted from its core
tree, although their far ends at the top count from the fabric tree.

Fix
---

* Both levels' shift constraints carry the skew as clock uncertainty
  between the scan clock copies, each direction: 108 ps hold and 400 ps
  setup at the top. The slice adds the lag of the top's ``fab_clk`` pin
  behind its ``core_clk`` pin, -20 to +85 ps on T18 with derates, widened to
  -26 and +92 ps: 200 ps and 426 ps from the core tree to the fabric tree,
  134 ps and 492 ps the other way. The source-latency window of -37 to
  +68 ps (T9) is gone.
* Paths from one tree into the ``D`` pins of another tree's scan flops lose
  their hold check in shift, at both levels, with the cell's function as
  the written reason, and keep the functional crossing bounds (see SO8
  below). Scan inputs, lock-up latches, ports and paths within a tree keep
  their hold checks.
* The slice's fabric ports count from its fabric tree in shift, as in
  ``func``.
* The scan shift check shifts every chain with each clock port in turn
  100 ps late; a run with the fabric port 5.5 ns late fails every chain,
  as it must.

SL7 kept the slice's scan outputs on the core tree. Its chains end on
fabric flops, so those two ends took the 134 ps and missed hold by 43.7 ps
at FF; the repair gave up on them because the same ends have to meet the
functional budget of the scan outputs. SL8 counts the scan outputs from the
fabric tree, and the top times the hop from there to its own scan outputs,
which count from its host tree. SL8 closed every corner in both modes. T21
is the top on SL8 (with the grid change of the overflow record).

SO8: a crossing needs a bound
-----------------------------

SL8 and T21 made those paths fully false. The slice's whole sign-off run on
SL8 (SO8) failed one check:

.. code-block:: text

   fail crossings/shift: scan_clk to scan_fab_clk: no bound on the paths to
   u_fill.u_done_fifo.g_rd_sync[0].u_sync.sync_stage[0]$_DFF_P_/D, ... and 31 more;
   scan_fab_clk to scan_clk: ... and 265 more

The sign-off command counts a path between two clocks as a crossing, which
must keep a bound (``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``), and a full false path removes it. Keeping the
bound on the synchronizers' first stages alone was not enough: a timing-only
run (constrained, exceptions, sdc, slack, crossings) then failed on the other
data pins, such as ``u_mreq.entry_q[0]``. The constraints now give every
such path the crossing bound of the functional mode (888.9 ps, 1000 ps
between the host and fabric trees) and take off only its hold check. The
flow rebuilt both levels from that commit as SL9 and T22, with the same
timing, hold buffers and global route as SL8 and T21, and ``make checks``
gave the same figures.

SO9 to TO7: the sign-off runs
-----------------------------

On commit cfed4d9 the slice's whole sign-off run SO9 and its release run RS2
passed. Two faults then showed at the top:

* The early check of CI on the synthesized top netlist failed, because that
  netlist has no scan flops yet and the constraints stopped on the empty
  list of scan-flop ``D`` pins. The exceptions are now given only where
  scan flops exist (a52b676).
* The top's release run RT2 failed the exceptions check on six of them:

  .. code-block:: text

     fail reasons: 6 of 32 exceptions have no reason (a comment of three words
     or more right above or after it, or -comment): set_max_delay at
     constraints/cmb_cache.shift.sdc:159, set_false_path at ...:160, ...

  The label above each pair had not counted for the last three pairs. Each
  exception now carries its reason as ``-comment`` (63b266a). RT2 was
  stopped once that check had failed.

Both levels were rebuilt from a52b676 in an empty build folder, and again
from 63b266a from their clock stages on (the first stage that reads the
shift constraints). The final DEFs of both rebuilds are byte-identical to
SL9's and T22's, so the layouts of
record stay SL9 and T22. The runs of record are SO10 (slice, 27 checks
passed) and TO7 (top) on 63b266a, with the release runs RS3 and RT3.

Results
-------

Worst hold slack of each level alone, from the final databases with their
SPEF, one session per corner (``laypnr`` with the constraints as committed):

=====  =====  ================  ================  ================  ============
Level  Mode   SS before, after  TT before, after  FF before, after  Ends failing
=====  =====  ================  ================  ================  ============
Slice  func   +25.2 / +4.0      +16.1 / +4.8      +6.4 / +5.0       0 / 0
Slice  shift  +25.2 / +4.0      +16.1 / +4.8      +2.1 / +5.0       0 / 0
Top    func   +16.8 / +13.3     +14.7 / +12.2     +8.1 / +7.1       0 / 0
Top    shift  +16.8 / +13.3     +14.7 / +12.2     +8.1 / +7.1       0 / 0
=====  =====  ================  ================  ================  ============

Before is SL6 and T18 with the old shift constraints, after is SL8 and T21
(SL9 and T22 alike) with the new ones, which also carry the 100 ps. The
slice now meets hold
with less to spare in ``func``: it repairs to a margin of 6 ps, and the
shift-mode ends that kept more before no longer take buffers. Flat timing
in shift (``make checks``) meets hold at every corner, and its hold slack
between each pair of trees, with the 100 ps included, is:

===========================  ==========  ==========  ==========
Launch tree to capture tree  SS          TT          FF
===========================  ==========  ==========  ==========
Core to fabric               +4,921.4    +4,897.0    +4,882.7
Fabric to core               +4,921.2    +4,895.9    +4,884.1
Host to core                 +211.6      +109.3      +44.4
Core to host                 none        none        none
Host to fabric               +332.4      +186.7      +98.3
Fabric to host               +155.1      +68.2       +16.9
===========================  ==========  ==========  ==========

Every pair of ports therefore tolerates at least 116.9 ps either way. The
hold buffers fell with the false paths:

=====  ===================  ===================  ======
Level  Before (SL6, T18)    After (SL9, T22)     Budget
=====  ===================  ===================  ======
Slice  3,630, 5.77 %        1,723, 2.64 %        8 %
Top    1,682, 1.77 %        1,211, 1.20 %        10 %
=====  ===================  ===================  ======

The per-corner split of the hold buffers is in the README. Not done: the
skewed scan shift runs use the zero-delay netlist, so they show the order
of the bits through the lock-up latches, not the timing of the hops, which
the flat timing covers.
