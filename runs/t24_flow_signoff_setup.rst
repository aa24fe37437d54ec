T24: the flow's setup slack against the sign-off's
===================================================

The flow's final stage reports a worst setup slack of +17.6 ps at SS on T24
(``final.corners.rpt``, core_clk), and the whole sign-off run TO9 on the
same layout reported +35.2 ps. The sign-off's timing group was run again
alone on T24 with 4 jobs (``signoff run signoff/cmb_cache.toml --only
timing``, out folder ``/var/cache/t24_timing``, commit e7f0a34). The
final-stage scripts and both constraint files of that commit, and the
slice's SS view in the build folder, have the hashes recorded in
``build/cmb_cache/final/inputs.sha``, and the run read the final DEF that
the flow wrote (sha256 c1697c9d). The run itself failed, because its shift
FF session was still writing its register widths when the sign-off's
time-out of 60 minutes ended it. Other layout runs, the scratch sessions
below among them, ran on the machine at the time:

.. code-block:: text

   ERROR slack        0 of 1 items passed, 3903 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/t24_timing/timing/shift/FF/sta.log
   SIGNOFF FAIL cmb_cache (not signed off): 0 passed; failed: corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; ...

The other five sessions (func SS, TT and FF, shift SS and TT) ran to their
end, and this record uses only func SS and shift SS. The func SS figure is
again +35.2 ps:

.. code-block:: text

   worst   max   0.035241
   slack   max   setup   0   0.035241   u_splitter.entry_q[1][51]$_DFF_P_/D   u_cmd_fifo.u_fifo.rd_bin[0]$_DFFE_PP_/QN
   slack   max   setup   0   0.036531   u_splitter.entry_busy_q[1]$_DFF_P_/D  u_cmd_fifo.u_fifo.rd_bin[0]$_DFFE_PP_/QN

The two worst figures lie on different endpoints. The flow's worst path ends
at ``u_splitter.entry_busy_q[1]``, which the sign-off times 19.0 ps better,
and the sign-off's worst ends at ``u_splitter.entry_q[1][51]``, which the
flow times 9.5 ps worse.

Compared paths
--------------

Each path in the table below has the same startpoint and endpoint in
``final.setup.rpt`` and in the sign-off's ``timing/func/SS/setup.rpt``. The
flow's own worst path into ``entry_busy_q[1]`` starts at ``rd_bin[1]``
(+17.6 ps), and the row gives its path from ``rd_bin[0]`` (+17.7 ps), which
the sign-off reports. The last row is the worst path of the bounded crossing
from the host clock, from ``g_entry[0].entry_q[82]``, which counts 888.9 ps
without clock latency. The part columns give flow minus sign-off in ps. A
positive launch, data or setup figure costs the flow slack, and a positive
capture or pessimism-removal figure gains it.

===========================  =======  ========  ======  ======  =======  =====  =====
Endpoint (start)             Flow     Sign-off  Launch  Data    Capture  CRPR   Setup
===========================  =======  ========  ======  ======  =======  =====  =====
entry_busy_q[1] (rd_bin[0])  +17.7    +36.5     -5.5    +19.3   -5.0     -0.4   -0.3
entry_busy_q[0] (rd_bin[1])  +23.2    +37.8     -5.5    +14.7   -5.2     -0.4   -0.3
entry_q[1][51] (rd_bin[0])   +25.7    +35.2     -5.5    +10.1   -4.7     -0.5   -0.3
entry_q[0][50] (rd_bin[0])   +28.4    +37.7     -5.5    +10.1   -4.7     -0.5   -0.5
entry_q[0][51] (rd_bin[0])   +29.3    +38.7     -5.5    +10.0   -4.7     -0.5   -0.4
entry_busy_q[1] (bounded)    +124.8   +142.4    --      +17.9   --       --     -0.3
===========================  =======  ========  ======  ======  =======  =====  =====

The clock uncertainty (26.7 ps), the 5 % OCV derates on cells and nets, the
SS libraries of every cell on these paths and the slice's view
(``cmb_slice_SS.lib``, on none of these paths) are the same in both.

Cause
-----

Scratch sessions of the flow's timer (scripts in ``/var/cache/t24_scratch``,
outside the repository, 4 threads) read the final database, the constraints
and the SPEF as the final stage does, and gave the flow's slacks exactly.
Two inputs were then changed one at a time. Timing each input of a gate
alone moved the slack by the first column below, and reading the sign-off's
SPEF in place of the flow's moved it by the second. The third is what
remained against the sign-off.

===========================  =============  ==========  ========
Endpoint (start)             Inputs alone   Parasitics  Residual
===========================  =============  ==========  ========
entry_busy_q[1] (rd_bin[0])  +8.77          +10.01      +0.04
entry_busy_q[0] (rd_bin[1])  +4.54          +9.99       +0.02
entry_q[1][51] (rd_bin[0])   +0.29          +9.28       -0.04
entry_q[0][50] (rd_bin[0])   +0.28          +9.08       -0.04
entry_q[0][51] (rd_bin[0])   +0.28          +9.16       -0.03
entry_busy_q[1] (bounded)    +8.78          +8.72       +0.08
===========================  =============  ==========  ========

The parasitics account for 8.7 to 10.2 ps on every path. The flow extracts
the routes with its own tool, and the sign-off extracts them afresh with the
kit's rules file, so the two SPEF files differ net by net. The flow's has
more capacitance on short nets (a median of 21 % more on nets under 1 fF and
10 % more on 1 to 3 fF) and up to 2 % less resistance, while 4,172 nets,
mostly above 3 fF, have less capacitance than in the sign-off's. The data
paths here run through short nets, so their delay is 10 ps longer in the
flow. The core clock trunk runs on long nets with slightly less load in the
flow's file (``clktrunk_core_clk_run_3_net`` 35.8 against 37.3 fF), so both
clock latencies are about 5 ps shorter and nearly cancel.

The rest of the gap on the busy paths comes from gates that take one net on
two inputs. The flow's timer times such inputs as switching together, and
the sign-off's takes each input alone. ``_57303_`` (AO331x1, A1 and B1 on
``_35975_``, A2 and A3 on ``_29215_``) and ``_57322_`` (AOI221x1, A1 and B1
on ``_36008_``) lie on every path into ``entry_busy_q[1]`` above. The flow
reports them at 54.6 and 26.7 ps:

.. code-block:: text

   54.57 1308.64 v _57303_/Y (AO331x1_ASAP7_75t_L)
   26.69 1335.33 ^ _57322_/Y (AOI221x1_ASAP7_75t_L)

and the sign-off, in ns, at 50.2 and 22.1 ps:

.. code-block:: text

   2    1.9619    0.0300    0.0502    1.2997 v _57303_/Y (AO331x1_ASAP7_75t_L)
   1    0.9538    0.0419    0.0221    1.3219 ^ _57322_/Y (AOI221x1_ASAP7_75t_L)

``_57129_`` (AO331x1, with the same pairs of inputs on one net) is 4.3 ps
slower in the flow on the path into ``entry_busy_q[0]``. With both inputs
matched, the flow's timer gave the sign-off's slack within 0.1 ps on every
compared path. The 17.7 ps between the two worst figures is therefore the
19.0 ps that ``entry_busy_q[1]`` loses in the flow (8.8 ps of the joint
input timing and 10.2 ps of parasitics on its path from ``rd_bin[1]``),
which puts it below ``entry_q[1][51]``, whose own gap is 9.5 ps. Reading
three corners and two modes in one session, as the flow does, gave the same
slacks as an SS-only functional session.

Lower bound
-----------

On every compared path the flow's slack is below the sign-off's, by 9.3 to
19.0 ps, so the flow bounds the sign-off from below there. It does not on
every endpoint. The worst setup slack of each of the 33,689 func SS endpoint
rows in the flow's set-up, matched against the sign-off's ``sta.tsv``, was
higher in the flow on 3,327 rows, by up to 27.8 ps. The table groups the
3,138 rows that are more than 0.5 ps above.

=====================  =====  ========  ========  ===============================
Rows above sign-off    Count  Flow      Sign-off  Lowest in the flow
=====================  =====  ========  ========  ===============================
To slice pins          2,099  +146.2    +145.2    ``u_slice7/sp_ret_grant``
Register to register   539    +140.8    +137.8    ``u_return.column_word_q[0][85]``
From ports             499    +55.5     +53.5     ``u_host.main_q[176]``
To ports               1      +279.7    +274.3    ``ahb_hrdata[23]``
=====================  =====  ========  ========  ===============================

The largest is ``u_return.land_data_q[109]`` (+210.4 ps in the flow, +182.6
ps at sign-off), whose long nets carry more load in the sign-off's SPEF.
None of these rows is within 55 ps of failing in the flow, so the flow's
worst slack still bounds the sign-off's. With the sign-off's SPEF read in
the flow's set-up, every register and slice-pin row came within 0.7 ps of
the sign-off or below it, every output row was below it, and 534 input rows
stayed more than 1 ps above, by up to 6.5 ps (448 host, 67 AHB and 19 AXI).
Their input budgets count from a different register in each session. The
sign-off's port-budget procedure ``at_mean_arrival``, which the constraints
call, took ``scan_lockup_0_0/CLK`` in the sign-off's session and
``u_cmd_fifo.u_fifo.g_entry[7].entry_q[0]$_DFF_P_/CLK`` in the flow's, whose
late arrival is 6.4 ps earlier (571.4 against 577.8 ps with the sign-off's
SPEF). The AXI and AHB ports also took different registers, and the outputs
read up to 49 ps less slack in the flow.

A flow that bounds the sign-off on every endpoint therefore needs the
sign-off's parasitics and the same port reference registers. Timing the
inputs on one net together can stay, since on none of the 33,689 rows did it
give more slack than taking them alone (up to 24.3 ps less). A margin is no
substitute. Raising the late derate of the flow's own timing to 8 % left 15
rows above the sign-off, 10 % left 4, and 12 % left none but read a worst
slack of -42.2 ps. Setting the cut resistances on the technology before
extraction left the flow's SPEF unchanged, and a wider coupling search
changed it only slightly.

Not compared
------------

Hold at any corner, setup at TT and FF, and the host_clk and fab_clk paths
were not compared path by path. Shift mode at SS was compared only as
endpoint slacks. There the flow read more than the sign-off on 3,335 of
33,702 rows, by up to 27.8 ps. Every row more than 0.5 ps over had at least
437 ps of slack in the flow, and the flow's worst (+124.8 ps) stays below
the sign-off's (+142.4 ps). Why ``at_mean_arrival`` picks different
registers in the two sessions was not looked into, since the procedure
belongs to the sign-off. The slice was timed only through its Liberty view,
as both sessions do, and none of the sign-off's other checks were run. The
timing group was not run again after its time-out, so it has no verdict on
T24 here beyond TO9's.
