TO1 and SO2: whole sign-off runs of the top and the slice, and RTL freeze
=========================================================================

TO1 was the first whole run of the sign-off command on the routed top of T9,
in both modes at SS, TT and FF. It took 41 minutes at 8 jobs, 33 of them in
the DRC deck. SO2 repeated the whole slice run of SO1 on the same SL4 layout
after the crossing and assertion fixes, with ``--record``, so that the top's
levels check reads a current slice report.

The top passed every layout check. Among the figures:

.. code-block:: text

   drc 0 violations (189,722 markers in 17 rules that stock blocks break too)
   routing 0 router violations; lvs, grid, antenna, placement, macros pass
   hold slack +1.0 ps (shift, FF), +7.0 ps (func, FF), +14.1 ps (func, TT)
   power 180.9 mW in the workload run, 154.7 mW of it the SRAMs (estimate)
   coverage lines 99.9 %, branches 99.8 %; mutants 90.0 % (27 of 30)

These checks failed:

.. code-block:: text

   slack  setup/func/SS: -0.007436 ns, host_cpl_ready to u_host.u_main_gate.u_icg/ENA
   electrical  port_buffers: 24 ports meet logic with no buffer or pad between
   ir  drop/VDD: 2.9187 % (at most 2), drop/VSS: 5.6443 %, at u_tag_ram.u_ram
   equiv, rtl  16 of 7601 macro inputs differ: u_slice7/scan_in[0] ...
   crossings  *.u_tokens.g_entry*.entry_q* matches no crossing

The scan chains run through the slices' scan inputs, which the synthesized
netlist leaves at their ports, so the functional comparison saw 16 slice
inputs differ. Nothing in a slice reads them while ``scan_en`` is 0, and the
configuration now holds them at 0 in the comparison, with that reason. The
completion FIFO's token words stay in one clock domain, so the
qualified-crossing entry no longer names them. A rerun of equiv, rtl and
crossings alone then passed all three.

The setup miss is the clock-gating check of the host's main output gate. Its
enable comes from ``host_cpl_ready`` through one gate, with 350 ps left after
the port's input delay, and the gate's clock arrives about 200 ps before its
296 registers. The port buffers that repair removes are on the same path.
Registering the enable, or clocking that gate from deeper in the host tree,
is the next change. The IR drop peaks at the per-tag SRAM on the west edge,
where the memory grid reaches the M8 and M9 mesh through few straps.

The project's own checks ran on the T9 database:

==============================================  ===============  ========
Check                                           Figure           Limit
==============================================  ===============  ========
core_clk insertion, SS                          570.9 ps         600
core_clk skew through the hierarchy, SS         110.6 ps         100
Macro clock lead, SS maximum                    98.7 ps          100
Macro clock lead, FF minimum                    24.3 ps          25
Flat setup, host_clk, SS                        -6.5 ps (1 end)  0
Flat hold, shift, FF                            -14.8 ps (40)    0
Flat hold, shift, TT                            -5.8 ps (9)      0
Hold buffers, top                               2.81 %           10 %
SLVT share, top                                 5.31 %           35 %
Scan shift through all 16 chains                83,792 flops     pass
==============================================  ===============  ========

The skew figure counts the macro clock pins, which lead the slices'
macro-edge registers by design, so it exceeds 100 ps wherever a lead nears
its upper bound. The flat shift-mode hold misses are between the core and
fabric flops of a slice, whose two clock pins the top's trees reach at
different times in shift.

SO3 repeated the whole slice run once the pending list named only the top's
items, and ended in ``SIGNOFF PASS cmb_slice: 27 passed``, with every figure
within 2 % of runs/signoff.csv.

RTL freeze
----------

The RTL is frozen at commit 77cecb2. Since then an RTL change needs a reason
from a report, a review or a failing test. The gate-enable path above is such
a reason for the host interface.
