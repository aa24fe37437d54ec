T25 and T26: repairs at the completion port, host port, window check and completion credits
=============================================================================================

Four defects of the top's RTL were shown at the block's ports with legal
input, on the default build and with twelve miss entries. A review of the
repairs then found a fifth, in the core's idle report. All five lie in the
top's modules (``cmb_host_if``, ``cmb_splitter``, ``cmb_rob``, ``cmb_cache``),
so the top was laid out again from synthesis with the committed flow of
release 1.1, twice: T25 with the first four repairs, T26 with all five. The
slice's inputs are unchanged, and its rebuild gave SL9 again (+29.0 ps at SS
in the final stage, 0 router violations, as recorded).

Defects and causes
------------------

1. A completion piece cut by a core or fabric reset was not finished when
   ``host_cpl_ready`` stayed low until the ports reopened. The host
   interface chose the poisoned tail beats only while ``host_open`` was 0,
   and the tail advanced only as ``host_cpl_ready`` freed the output
   register. Once ``host_open`` rose, the next beats came from the completion
   FIFO, and a new piece's ``sop`` arrived inside the unfinished one.
2. The host port took a read ahead of a notify presented with it.
   ``host_req_ready`` opened with room for one command and ``host_wn_ready``
   only with room for two, so with one place free a read went first and
   returned the line's old data. Reads at the full rate starved the notify
   port for as long as they came.
3. The splitter computed a command's page from the window base as the
   command loaded, and judged the window later, at issue, with the enable
   and size of that cycle. A read that waited in its two-entry ring across a
   window move was served with the old offset under the new window. IDLE
   did not count the ring, so the move was allowed while such reads waited.
   The core's copies of base and size followed the fabric registers in every
   cycle, also while software wrote them, and the waiver of that crossing
   named a qualification that the RTL did not have.
4. Unsupported Request beats took every completion credit. A status beat
   could go with three free credits, a deferred line needed four and a ring
   piece up to six. Below the port's full rate credits came back one at a
   time, and whenever three were free a status beat took them, so window
   reads among Unsupported Requests did not complete, and after a disable
   the slices kept lines in their return stages and IDLE stayed 0.
5. Found after repair 3 (review finding C4): a read judged in the window
   can wait in the splitter for its tag and issue after the disable, when
   every slice is idle. The line is in a slice's input register a cycle
   after it leaves the splitter, and the slice's registered idle shows it a
   cycle later still, so the core's idle report was 1 for one core cycle.
   Caught by the fabric's synchronizer, it set STATUS.IDLE, and software
   could move the window or NoC base before the read's miss.

Repairs
-------

1. The host interface keeps a cut flag from the fall of ``host_open`` while
   a piece is under way until the tail's ``eop`` beat has been loaded. While
   it is set, the output register takes only tail beats and the completion
   FIFO is not read.
2. The request port opens only with room for a read and a notify, the notify
   port with room for one command. ``host_wn_ready`` is then 1 whenever
   ``host_req_ready`` is, and a waiting notify takes the first free place.
3. The splitter copies base and size only in the first core cycle of each
   rise of the synchronised enable, and takes no command and issues no line
   in the three cycles in which the copies and their sums settle. It judges
   each command once, as it loads, and keeps the verdict (window hit, and
   for a read the enable too) in the ring entry. A read judged in the window
   holds the core's idle report until it has issued. The crossing entry of
   the sign-off configuration is now of scheme ``qualified``, and the
   command finds the copies' enable behind the enable's synchronizer.
4. The reorder buffer reserves credits. While any waiting piece, deferred
   line or status beat lacks its credits, no path spends and, from the next
   cycle, landing lines are deferred or written to their slot instead of
   passing, until all of them have theirs. The rotation then serves each
   path in turn. A first version that also held the return net's grants
   cut the 512-byte hit stream to 98.3 % of the host rate, because ring
   lines, which spend no credit when they land, then arrived late. Holding
   only the passing of landing lines keeps 100 %.
5. The core reports idle only when the splitter's own idle has held for two
   cycles.

Tests
-----

Five tests of the top-level testbench show the defects. Tests 1 to 4 failed
on the RTL of commit 5e05baa on seeds 1 to 8 in the simulator and in
Verilator, and ``idle_pulse`` failed on the RTL of commit 6512d0e on seeds 1
to 3 in the simulator. Each passes on the repaired RTL. The sign-off command
allows twelve bench runs, so each new test runs after a neighbour in one
start-up (``+test=notify,notify_order``, ``+test=errors,cpl_credit_share``,
``+test=window,window_move,idle_pulse``, ``+test=reset_core,cpl_reset_tail``).
The combined runs fail on the old RTL and pass on the new in the simulator,
and pass in Verilator. First failures on the old RTL, seed 1:

.. code-block:: text

   cpl_reset_tail    BENCH FAIL at 648.410 ns: core reset after 0 beats: a beat of tag 4
                     with sop 1 came after 1 of the 4 beats of the cut piece of tag 3
   notify_order      BENCH FAIL at 1123.410 ns: read of 0000012345600040 transferred while
                     the notify of its line, presented with it, waited with host_wn_ready 0
   window_move       BENCH FAIL at 857.020 ns: AR of NoC address 3c00000d00 with the window
                     moved to 0000112345600000 and no read of it in flight
   cpl_credit_share  BENCH FAIL at 22697.410 ns: request 613 (tag 211, ...): no completion
                     within 20000 ns while reads below the window kept arriving,
                     host_cpl_ready 30%
   idle_pulse        BENCH FAIL at 590.770 ns: delay 0: STATUS.IDLE read 1 at 590.770 ns,
                     before the AR of 0000012345980000, a read of the window that waited
                     for tag 250

The bounds are a notify taken within 1 us among reads at the full rate, a
window read completed within 20 us among Unsupported Requests (the PCIe
completion timeout is 50 us at the least), and IDLE risen and every read
taken before a disable completed within 8 us of the disable while the host
keeps reading. ``idle_pulse`` reads STATUS back to back in 20 phases of the
port's release and fails when IDLE reads 1 before the waiting read's fill
has returned, or when an AR follows such a read; before repair 5 IDLE read 1
before the read's AR in 8 of 20 phases. The sustained workload still gives
100 % of the host rate on every hit stream (512, 64 and 32 bytes, and one
slice). The runs with twelve miss entries used a copy of the package outside
the repository, since the bench has no switch for it.

Layout
------

The layout scripts are those of T24 (the flow of release 1.1). The eco
stage, which sizes clock chains and takes hold pads back on the routes, is
part of the flow and ran again on T25 and T26; no other ECO script or patch
exists. T24 was rebuilt on this machine from the same flow with the figures
recorded for it. Slack is the flow's own final figure at SS, overflow the
global router's at its first route and after its repair.

==============================  ===================  ===================  ===================
Figure                          T24                  T25                  T26
==============================  ===================  ===================  ===================
Synthesis cells                 33,802               34,960               35,053
Setup, core_clk                 +17.6 ps             +41.8 ps             +38.6 ps
Setup, host_clk                 +47.5 ps             +32.3 ps             +39.7 ps
Setup, fab_clk                  +111.5 ps            +84.5 ps             +72.5 ps
Hold, worst corner              +8.1 ps (FF)         +7.7 ps (FF)         +8.2 ps (FF)
Overflow, first / repaired      4,162 / 1,986        3,401 / 1,755        1,983 / 759
Router DRC, route and final     0, 0                 0, 0                 0, 0
Cells, area                     48,104, 7,933 um2    53,121, 8,284 um2    50,389, 8,103 um2
Hold buffers                    1,129, 96.9 um2      1,830, 161.7 um2     1,586, 137.0 um2
Clock buffers                   1,053                1,021                1,090
==============================  ===================  ===================  ===================

The synthesis estimate of T25 put the splitter's load decision (the window
compare now made as a command loads, behind the command FIFO's read mux) on
the latest path, 2 ps short of the core period, and after layout the worst
core_clk path had +41.8 ps. The layouts carry more repair cells than T24
(about 2,100 BUFx2 and 1,400 INVx1 more in T25, many of them SLVT) and more
hold buffers, all far inside their budgets.

Own checks
----------

``make checks`` passed all 200 checks on SL9 with T25 (commit 1ae6e90) and
on SL9 with T26 (commit fcadcf5):

==================================  ===================  ===================  ===================
Figure                              T24                  T25                  T26
==================================  ===================  ===================  ===================
core_clk insertion, SS              566.7 ps             577.1 ps             574.1 ps
Skew through the hierarchy, SS      91.2 ps              94.6 ps              93.7 ps
Skew within a slice, SS             27.3 ps              27.3 ps              27.3 ps
Memory lead, FF min / SS max        29.7 / 71.7 ps       27.1 / 69.7 ps       25.3 / 64.6 ps
Hold buffers, slice / top           2.64 % / 1.22 %      2.64 % / 1.95 %      2.64 % / 1.69 %
SLVT share, top                     5.85 %               10.80 %              8.06 %
Flat timing, worst hold             +7.0 ps (FF)         +3.5 ps (FF)         +3.0 ps (FF)
Shift tolerance, least pair         110.6 ps             123.5 ps             107.9 ps
==================================  ===================  ===================  ===================

Shift tolerance per pair of clock ports on T26 (flat shift hold at FF plus
the 100 ps that the shift constraints carry): core to fabric 4,987.0 ps,
fabric to core 4,975.9 ps, host to core 4,957.0 ps, host to fabric 171.9 ps,
fabric to host 107.9 ps, core to host no timed path. The least memory lead
at FF, 25.3 ps in ``u_slice4``, is 0.3 ps above its floor.

Sign-off runs
-------------

Four runs of the sign-off command judged T25, and two judged T26.

* SO13 (slice, commit 1ae6e90) ended in SIGNOFF PASS with SO12's figures.
* TO10 (top, T25) failed its ``design`` check, because the bench list then
  held sixteen runs and the command allows twelve
  (``fail bench/runs: 16 runs (at most 12)``). It was stopped, and the new
  tests moved into the runs of their neighbours.
* SO14 (slice, commit 6512d0e) ended in SIGNOFF PASS with SO12's figures.
* TO11 (top, T25, commit 6512d0e) was stopped after eight checks had passed,
  once the review's note had led to defect 5.
* SO15 (slice, SL9) and TO12 (top, T26), both on commit fcadcf5, ended in
  SIGNOFF PASS with 27 and 29 checks, with ``--record``.

.. code-block:: text

   SIGNOFF PASS cmb_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cmb_cache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  ir  drop/VDD 1.5369 % (at most 2), 10.8 mV at u_tag_ram.u_ram (10.52, 251.04)
             drop/VSS 1.0454 % (at most 2), 7.32 mV at u_slice6 (389.115, 120.99)
   PASS  drc the deck ran on 459 of the die's 2294 windows; 237806 markers lie in 14 rules
             that stock blocks break too, and are not judged

The table compares the top's whole sign-off runs on T24 and T26.

==================================  ===================  ===================
Figure                              TO9 (T24)            TO12 (T26)
==================================  ===================  ===================
Setup, SS, worst                    +35.2 ps             +43.0 ps
Hold, worst corner                  +6.0 ps (FF)         +5.1 ps (FF)
Power, workload run                 179.5 mW             179.7 mW
Static IR drop, VDD / VSS           1.53 % / 1.04 %      1.54 % / 1.05 %
Wire length                         1,299,630 um         1,302,682 um
Line and branch coverage            99.9 %, 99.8 %       99.9 %, 99.9 %
Mutants caught, all / control       96.7 %, --           96.7 %, 95.0 %
Sustained hit beats, every stream   100 %                100 %
Hit latency, two-line first piece   20.000 ns            20.000 ns
Cells, all levels                   190,469              191,720
==================================  ===================  ===================

The surviving mutants are those of release 1.1: slice mutants 15 and 27
and top mutant 93. The power of TO12 splits into 120.6 mW in the SRAMs
(estimate), 32.9 mW in the eight slices (4.109 mW each, SO15) and 26.3 mW
in the top's own cells.

Release 1.1.1
-------------

The release runs RS5 (slice) and RT4 (top) ran with ``--release`` (``make
release``) on commit 7ac96ec, whose RTL, constraints and flow are those of
fcadcf5, on SL9 and T26. Both passed, with the figures of SO15 and TO12:

.. code-block:: text

   SIGNOFF PASS cmb_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cmb_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice run took 19 minutes and the top run 66 minutes, beside one DRC
draw on seven cores. ``make checks`` on the same commit and layouts passed
all 209 checks, the 200 of fcadcf5 and the nine of the clock lag check
(specification, section 9.4), in four minutes.

DRC draws on T26
----------------

The DRC deck checks a sample of windows in each run. Besides TO12's draw,
sixteen further draws ran on T26 (``signoff run signoff/cmb_cache.toml
--only drc --seed N``, N from 2 to 16 and 18, two at a time on seven cores
each, 30 to 46 minutes each), and each passed with no judged marker; every
one read the GDS of TO12 (SHA-256 4a400e10f7b1...). ``scripts/drc_coverage.py``
counts the windows that they checked together (``runs/drc_windows_t26.txt``):

.. code-block:: text

   TO12 (recorded): 457 windows, 457 of 2294 so far (19.9 %)
   seed2 (recorded): 459 windows, 670 of 2294 so far (29.2 %)
   seed3 (recorded): 459 windows, 834 of 2294 so far (36.4 %)
   seed4 (recorded): 459 windows, 961 of 2294 so far (41.9 %)
   seed5 (recorded): 459 windows, 1076 of 2294 so far (46.9 %)
   seed6 (recorded): 459 windows, 1175 of 2294 so far (51.2 %)
   seed7 (recorded): 458 windows, 1265 of 2294 so far (55.1 %)
   seed8 (recorded): 459 windows, 1356 of 2294 so far (59.1 %)
   seed9 (recorded): 459 windows, 1426 of 2294 so far (62.2 %)
   seed10 (recorded): 458 windows, 1492 of 2294 so far (65.0 %)
   seed11 (recorded): 457 windows, 1560 of 2294 so far (68.0 %)
   seed12 (recorded): 458 windows, 1627 of 2294 so far (70.9 %)
   seed14 (recorded): 459 windows, 1665 of 2294 so far (72.6 %)
   seed13 (recorded): 459 windows, 1715 of 2294 so far (74.8 %)
   seed16 (recorded): 459 windows, 1772 of 2294 so far (77.2 %)
   seed15 (recorded): 457 windows, 1807 of 2294 so far (78.8 %)
   seed18 (recorded): 458 windows, 1838 of 2294 so far (80.1 %)
   windows checked: at least 1838 of 2294 (80.1 %)

The draws checked at least 80.1 % of the top's windows, above the 80 %
asked, with no marker. The count is a lower bound, since in some draws two
window files fell on one grid cell. The windows of the spine band between
the slice rows were drawn in nearly every run and those outside it far less
often, so the draws added fewer new windows as they went on (213 for the
second, 31 for the last). Of the 456 windows not checked, seven lie in the
spine band.

Not run or open
---------------

Timing figures of the SRAMs rest on their abstract views and are estimates.
Streams of mixed read sizes are not measured by the workload run (review
finding C1).

The copy of top mutant 93 in ``make formal-mutants`` names the splitter's
hold-off line, which moved with the repair, and the script now points at the new line. The proofs ran again on
commit bd3cb26 (the RTL of SO15 and TO12) in about ten minutes, and all 13
tasks gave their expected verdicts: mutants 15, 27 and 93 proved under
their rules, each rule's absence failing as expected, and mutant 93's
guarantee holding to 80 steps by BMC. Its unbounded proof stays open.
