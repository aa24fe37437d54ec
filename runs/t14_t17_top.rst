T14 to T17: the reference registers of the top's shift-mode port budgets
========================================================================

After TO3 one of the project's own checks stayed open: flat timing across
both levels (``make check-flat-timing``) missed hold in shift mode at FF on
two host outputs of T13.

.. code-block:: text

   CHECK flat_shift_FF_scan_clk_hold FAIL WNS -0.8 ps, 2 endpoints failing

Cause
-----

The port budgets count from the mean clock arrival at the registers
(``at_mean_arrival``). The top's shift constraints created one clock,
``scan_clk``, on all three clock ports, so the mean ran over the registers of
every tree. The flow and the sign-off command read the slices as blocks and
took a register of the top's core tree as the reference
(``u_tag_state.busy_q[133]``). Read flat, the mean also takes in the
slices' 70,768 registers, and the reference became a slice register about
32 ps later at FF. The same port against its own host tree, as in the
functional mode, read as follows in TO3 and in the flat check:

===============================  ==============  ==============
``host_cpl_tc[2]``, hold, FF     Reference       Slack
===============================  ==============  ==============
TO3, func (host tree)            host register   +38.3 ps
TO3, shift (all trees, top)      core register   +31.2 ps
Flat check, shift (all trees)    slice register  -0.8 ps
===============================  ==============  ==============

Fix: one name for the scan clock on each clock port
---------------------------------------------------

The top's shift constraints now create the shift clock once on each clock
port: ``scan_clk`` on ``core_clk``, ``scan_host_clk`` on ``host_clk`` and
``scan_fab_clk`` on ``fab_clk``, with one waveform and no source latency,
so the paths between the trees are timed as with one clock. The host ports
count from the host tree and the AXI4 and AHB-Lite ports from the fabric
tree, as in the functional mode. The sign-off configuration gives the two
new clocks the scan clock's period and bars. Timed flat on the T13 database
with these constraints, shift-mode hold passed at every corner (FF: host
tree +8.4 ps, core +6.5 ps, fabric +6.4 ps).

T14: the top rebuilt with the new constraints
---------------------------------------------

The slice was rebuilt with it at the same thread counts; its netlist and GDS
are byte-identical to SL6's hand-off copies, so SL6 stands. The top's flow
closed with setup +42.8 ps at SS and hold +8.1 ps at FF, and 1.5 % hold
buffers. A sign-off run of the timing checks alone
(``--only corners,slack,crossings,exceptions,clocks,constrained,sdc,electrical,levels``)
failed two:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst rebuffer261/A 0.3538 ns (at most 0.32)
   fail period/shift: scan_host_clk: 10 ns (at most 1, the design's target_ns, where no [[timing.clock]] gives its period_ns)

The second was the configuration, which lacked the entries of the new
clocks. The first was the ``scan_en`` tree: both modes hold ``scan_en``
constant, so no repair sees the slew on its tree. Placement built the tree
with an INVx4 where the clock stage's repair later put an INVx1, which drove
eight inverters and 23 fF. Under the case analysis the flow read 35.6 ps of
slew at those loads.

T15: the tree's cells kept at their placement sizes
---------------------------------------------------

Placement marks the 773 buffers and inverters of the ``scan_en`` tree so
that later repairs leave their sizes. The same run of the timing checks then
failed only on slew, on another net of the tree:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst max_length13168/A 0.3584 ns (at most 0.32)

There placement itself had left an INVx1 (``rebuffer158``) with eight loads,
sized on estimated wires and under the case analysis. The flow, timed on
T15's final database with the case analysis lifted, read 385 ps there.

T16: the ECO stage sizes the tree on the routes
-----------------------------------------------

The ECO stage now lifts the case analysis on ``scan_en``, and each tree cell
whose output reads over 90 % of the 320 ps limit on the extracted routes
takes the next drive strength of its kind until none does. The resized
cells' nets are routed again with the ECO's other nets, and the case
analysis of each mode is set again. A first version measured after the
incremental global route had started and read only 158.6 ps; measured
before it, on the extracted routes, the tree read 377.4 ps, and two cells
were resized (worst 250.3 ps). The timing checks then passed electrical (13 of
13), slack (36 of 36), corners and crossings.

The project's own checks on T16 all passed but flat timing in shift mode,
on one end:

.. code-block:: text

   CHECK flat_shift_SS_scan_host_clk_hold FAIL WNS -1.4 ps, 1 endpoints failing
   CHECK flat_shift_TT_scan_host_clk_hold FAIL WNS -5.0 ps, 1 endpoints failing
   CHECK flat_shift_FF_scan_host_clk_hold FAIL WNS -7.6 ps, 1 endpoints failing

The end is ``u_host.skid_q[58]/SI``, the first flop of the chain from
``scan_in[0]``. The scan ports counted from the core tree, whose mean read
flat takes in the slices' registers and lay 17 ps earlier at FF (301.7 ps
against 318.9 ps for the top's own core registers). The same kind of cause
as the host outputs, on an input.

An attempt that was not kept: the flat check read the hand-off's constraints,
whose port delays name the reference registers that the final stage chose
on the top. That failed to read at TT and FF, because those constraints
name the slow corner's cells (STA-0115), and still read -3.3 ps at SS on the
same end, since the final stage chooses one register for all three corners.
The check was left as it is.

T17: scan ports against the host tree
-------------------------------------

The scan ports now count from the host tree. It is the one tree whose
registers all lie in the top, so its mean arrival is the same whether the
slices are read as blocks or flat, and 12 of the 16 chains start on a host
flop at the west edge. T17 is the top rebuilt from the clock stage:

=====================================  ==========  ==========  ==========
Figure                                 T13         T14         T17
=====================================  ==========  ==========  ==========
Setup, func SS, worst clock (flow)     +15.4 ps    +42.8 ps    +37.8 ps
Hold, worst corner (flow)              +8.3 ps     +8.1 ps     +8.1 ps
Hold buffers (flow)                    2.3 %       1.5 %       1.8 %
Standard-cell area                     8,108 um2   7,988 um2   8,016 um2
scan_en tree cells resized by ECO      --          --          2
Router and check violations            0           0           0
=====================================  ==========  ==========  ==========

The flow's setup figure of T15 and T16 and the overflow of T14 to T16 were
not kept. Their runs of the sign-off command's timing checks gave:

=====================================  ==========  ==========  ==========
Figure (timing checks alone)           T14         T15         T16
=====================================  ==========  ==========  ==========
Setup, worst                           +55.8 ps    +54.0 ps    --
Hold, worst                            +3.2 ps     +5.9 ps     --
Electrical                             fail        fail        pass
Slack                                  pass        pass        pass
=====================================  ==========  ==========  ==========

T16's run was stopped after its slack and electrical checks, once T17 began
to rewrite the database under it, so it gave no figures.

``make check-flat-timing`` on T17, shift mode:

.. code-block:: text

   CHECK flat_shift_SS_scan_host_clk_hold PASS WNS 16.9 ps, 0 endpoints failing
   CHECK flat_shift_TT_scan_host_clk_hold PASS WNS 14.8 ps, 0 endpoints failing
   CHECK flat_shift_FF_scan_clk_hold PASS WNS 6.5 ps, 0 endpoints failing
   CHECK flat_shift_FF_scan_fab_clk_hold PASS WNS 6.4 ps, 0 endpoints failing
   CHECK flat_shift_FF_scan_host_clk_hold PASS WNS 8.7 ps, 0 endpoints failing

The AXI4 and AHB-Lite ports count from the fabric tree, whose mean read flat
also takes in the slices' fabric registers. Their ends meet hold flat at
every corner, but the flat check and the sign-off command do not count them
from the same register.
