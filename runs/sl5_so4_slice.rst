SL5, SL6 and SO4: the slice with a lookup every core cycle
==========================================================

The RTL was reopened after the freeze at 77cecb2 for one reason. With a
lookup every second core cycle, back-to-back 32-byte hits that all fall in
one slice returned 55.8 to 56.5 beats per 100 host cycles, against one beat
per host cycle in the requirements. The workload run now measures that case
on its own and fails below 99:

.. code-block:: text

   FIGURE sustained_hit_beats_pct_32_one_slice 55.8
   BENCH FAIL: 32-byte hits of one slice left 55.8 beats per 100 host cycles, one beat a cycle expected

The new lookup pipeline (specification, section 3.6) was reviewed before the
RTL by a reviewer who had only the requirements and the specification. The
review found nine faults (P1 to P9 in the design review). The largest was
that the return net never granted one slice in consecutive cycles, so the
change alone would have measured the same 0.56 beats. The fixes were a second
one-beat line code on ``sp_ret_ready`` with no new pin, a free-entry choice
that excludes the entry being allocated, five request credits, and a return
stage of five beats with its room counted in the decision cycle. The
pipeline model was extended to the overlapped stages, and each stated
correction fails the model when it is dropped.

SL5 is the new RTL through the slice flow, with the outline held at the
frozen 2285 sites by 229 rows. SL6 added the fabric-tree lag of the top to
the slice's shift constraints (record ``t11_t13_top``), which doubled the
slice's hold buffers, since the lag makes the fabric inputs look late against
the core tree's reference register in shift. SO4 is the whole sign-off run on
SL6 with ``--record``.

.. code-block:: text

   SIGNOFF PASS cmb_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=====================================  ==========  ==========  ==========  ==========
Figure                                 SL4         SL5         SL6         SO4
=====================================  ==========  ==========  ==========  ==========
Setup, SS, core_clk                    +44.9 ps    +40.9 ps    +39.0 ps    +35.7 ps
Hold, worst (FF)                       +6.5 ps     +5.6 ps     +1.1 ps     +2.8 ps
Cell area                              4,938 um2   4,886 um2   5,038 um2   5,038 um2
Hold buffers, share of cell area       3.9 %       3.3 %       5.8 %       --
Outline utilization, synthesis         58.0 %      57.9 %      57.9 %      --
Router and deck violations             0           0           0           0
One-slice 32-byte hits, beats/100      55.8        100.0       100.0       100.0
=====================================  ==========  ==========  ==========  ==========

The worst SL6 hold is the shift-mode path between the slice's two trees at
FF (+1.1 ps in the flow, +2.8 ps in SO4). Cell area grew 100 um2 from SL4,
almost all of it hold buffers. The worst setup path is still ``sp_ret_grant``
to the return register's clock gate. The slice's mutant score in its own
run was 28 of 30 (93.3 %), with the two survivors argued in the README.
