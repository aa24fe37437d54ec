TO2, SO5 and TO3: whole sign-off runs of the final layouts
==========================================================

TO2 was the whole sign-off run of the top on T13, with the slice's SO4
report beside it. Every check that it finished passed, among them slack (36
of 36 items), electrical (port buffers included), ir, routing,
clocks and crossings, with this static drop:

.. code-block:: text

   VDD  Worstcase IR drop: 1.08e-02 V   Percentage drop  : 1.54 %
   VSS  Worstcase IR drop: 7.58e-03 V   Percentage drop  : 1.08 %

Its gate-level run failed in every test at the same place:

.. code-block:: text

   fail synth/test=workload: fails from seed1: %Error: cmb_slice_ret.sv:389: Assertion failed in
   cmb_cache_tb.dut.u_u_slice1.u_ret: return grant without a ready line

The gate-level run simulates the top's netlist with the slices in RTL and
fills every register with random values or with ones at the start. At 4 ns
no reset had yet reached the slices, but the random start had pulsed a
slice's reset for a cycle, which armed its checks, while the top's return net
still drove a random grant. The checks were armed by a two-state flag that
was assumed to start at 0. Giving the flag an initial value was not enough,
since the pulse itself armed it (a run of the gate-level check alone failed
the same way). The slice's checks now arm only after the reset has held for
15 cycles in a row. The slice's reset lasts at least 24 core cycles in every
bench run, and the slice's unit bench now resets for 20 cycles, so every
check still arms in both benches, which a probe of the flags at the end of a
run confirmed. Synthesis drops the checks, and the netlists of both levels
stayed identical, so the layouts SL6 and T13 stand. The gate-level check
alone then passed (24 of 24 items). TO2 was stopped before its DRC deck.

SO5 repeated the slice's whole run on the final commit with ``--record``
and ended in ``SIGNOFF PASS cmb_slice: 27 passed``, with every recorded figure
equal to SO4's. TO3 is the top's whole run on the same commit.

TO3 took 41 minutes at 8 jobs, most of it in the DRC deck, and ended in

.. code-block:: text

   SIGNOFF PASS cmb_cache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==========  ==========
Figure                                 TO1 (T9)    TO3 (T13)
=====================================  ==========  ==========
Setup, func SS                         -7.4 ps     +24.4 ps
Hold, worst (shift, FF)                +1.0 ps     +6.0 ps
Hold, func FF                          +7.0 ps     +6.7 ps
Hold, func TT                          +14.1 ps    +13.0 ps
Ports without a buffer                 24          0
Static IR drop, worst rail             5.64 %      1.54 %
DRC, deck and router                   0, 0        0, 0
Mutants caught, whole draw             90.0 %      93.3 %
Power, workload run                    180.9 mW    180.9 mW
Cells, all levels                      187,679     190,469
=====================================  ==========  ==========

The levels check read SO5's report, and the goals check held the top to the
outline frozen with the RTL and to the one-slice 32-byte rate of 100. The
project's own checks on T13 all pass but one: flat timing in shift mode at
FF misses by 0.8 ps at two host outputs (record ``t11_t13_top``), which the
sign-off command and the flow time against the top's own registers and find
met.

RS1 is the slice's release run (``make release-slice``) on the same commit,
which ended in ``SIGNOFF PASS cmb_slice: 28 passed`` with the record check
passing, so its figures lie within 2 % of SO5's.

RT1 is the top's release run (``make release-top``) on the same commit, which
ended in ``SIGNOFF PASS cmb_cache: 30 passed`` with the record check passing.
