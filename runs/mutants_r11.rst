Mutant survivors of the slice and top sign-off runs
===================================================

The mutant checks of the last whole sign-off runs left five survivors, two
in the slice's draw and three in the top's, with the scores that SO7 and TO6
recorded (93.3 % of the whole draw at both levels, 95 % of the top's control
draw). Two of them, the read-pointer synchronizer of the miss request queue,
are now caught by a test. The other three change no port behaviour that the
interface allows and stay survivors, for the reasons below.

Cause of the synchronizer survivors
-----------------------------------

Top mutant 13 holds bit 0 of the Gray read pointer at 0 after its first
synchronizer stage (slice 5), and slice mutant 26 inverts it (slice 0). The
writer then sees the read pointer one place behind at some pointer values
and one place ahead at others. The queue has four places for four miss
entries, so it never holds more reads than there are busy entries, and a
pointer seen one place ahead cannot overflow it. A pointer seen one place
behind refuses a push only when three reads that the reader has not yet
taken are in the queue and a fourth miss finds a free entry. That happens
only when four misses of one slice are looked up within the round trip of
the pointers, about four core cycles, and the refusal lasts until the first
read has been taken and its pointer has crossed back. The AR of the fourth
miss is not delayed, because the slice presents its reads no faster than one
every three fabric cycles. What is delayed is the lookup pipeline: the
refused miss waits and is retried every second cycle, and the requests
behind it wait with it. No earlier test looked up four misses of one slice
in consecutive cycles, and none timed the requests behind misses, so both
mutants passed every run.

Filling the queue with arready held low does not show the fault, because the
read held in the slice's output register belongs to a busy entry, and with
three more reads queued all four entries are busy and no fifth miss can be
looked up.

Fix
---

The specification (section 3.5) now states that the queue has a place for the
read of every miss entry, so a miss with a free entry never waits for the
queue. The interface specification (section 4.4) gives the consequence at the
ports: one-beat reads queued in one slice are looked up one per core cycle,
hits and misses alike, so the *n*-th one-beat hit behind a read that waited
sends its first beat within *n* core cycles plus one host cycle of that
read's first beat.

The ``misses`` run asserts it in every slice. A fifth reader of a held line
waits at the slice input, with four 32-byte misses of new lines and a 32-byte
hit of the held line queued behind it. Once the fill is released the four
entries are free, and the hit must leave within five core cycles and one
host cycle (5.444 ns) of the fifth reader. Each round reads five lines of the
slice over AXI, so four rounds start the misses at every place of the queue,
and odd rounds hold ``axi_arready`` low until the hit has left. The run also
checks that no miss is read over AXI while the fifth reader waits and that
each is read exactly once. Both beats leave on host clock edges, so the
measured gap is a whole number of host cycles: 4 or 5 ns on the design, at
least 6 ns when the refused miss is retried once. The ``misses`` run grew from
51 us to 57 us of simulated time.

.. code-block:: text

   runs/13.log: BENCH FAIL at 46411.410 ns: slice 5 round 1: the hit behind four misses with free entries
                sent its beat 6.000 ns after the fifth reader's, over five core and one host cycle (5.444 ns)
   runs/26.log: BENCH FAIL at 43171.410 ns: slice 0 round 1: the hit behind four misses with free entries
                sent its beat 8.000 ns after the fifth reader's, over five core and one host cycle (5.444 ns)

Survivors that no legal stimulus reaches
----------------------------------------

Slice mutant 15 also writes reader slot 3 of miss entry 0 when the second
reader merges. The fill engine reads slot *r* of an entry only for *r* below
the entry's reader count, and the count reaches four only through the merge
of the fourth reader, which writes slot 3 again in both designs, so the early
write is never read. The only way to read slot 3 with fewer readers is a
completed fill for an entry that no miss has taken since a reset, where the
count is 0 and the fill steps cycle through every slot. That needs an R beat
whose ID has no read outstanding, which AXI4 forbids and which the read
master also drops for reads issued before a reset.

Top mutant 27 drops the decision-stage and fill-sequence terms from the
pipeline's idle output (slice 4). Those terms matter only while the input
queue is empty, no miss entry is busy and the return stage is empty. A
lookup keeps its request in the queue until its decision cycle, and a fill
step runs only for an entry that stays busy until the decision of its last
step, whose reader then holds a line in the return stage, so the terms are
covered in every state that legal traffic reaches. As for mutant 15, only a
fill for an entry that is not busy, from an R beat with no read outstanding,
separates the two designs.

Top mutant 93 holds the splitter's ready at 1, which removes the four-cycle
hold-off after a core traffic reset. The hold-off covers the slices'
registered copies of the reset. Every domain resets together, and the host
port opens only after the host has seen the core leave reset through a
synchronizer, so the first command can reach the splitter no sooner than
about seven host cycles and three core cycles after the core's reset ends,
about eleven core cycles at the stated frequencies. Only a host clock more
than six times as fast as the core clock would let a command in during the
hold-off, and even then it would leave a cycle earlier, since the slice is
out of reset two cycles after the top.

The equivalence checker gave no proof of the three. As units, each differs
through an input that its neighbours never drive in that way (the reader
select of ``cmb_slice_miss``, the idle inputs of the pipeline, the command
valid of the splitter in the hold-off). On the slice, wrapped in a model that
passes fill beats only for reads issued and not yet returned, with one reset
for both domains, mutant 15 ran out of its 20-minute search twice with no
relation between the registers found, and mutant 27 returned a difference whose trace
starts from power-up states that the two designs do not share. That trace was
not analysed further. No proof target was added.

Results
-------

The table gives each survivor's verdict before and after, with the run or the
reason that decides it.

======  =====  =========  ========  ========  =================================================
Mutant  Level  Draw       Before    After     Decided by
======  =====  =========  ========  ========  =================================================
13      top    all        survived  caught    ``test=misses``, slice 5, round 1
26      slice  all        survived  caught    ``test=misses``, slice 0, round 1
15      slice  all        survived  survived  needs an R beat with no read outstanding
27      top    all        survived  survived  needs an R beat with no read outstanding
93      top    control    survived  survived  needs a host clock six times the core clock
======  =====  =========  ========  ========  =================================================

No other mutant changed its verdict. Both draws are unchanged, with mutant 18
of the slice and mutants 10 and 15 of the top proved equivalent as before.
The scores are these.

=====  ===========================  ===========================
Level  Whole draw                   Control draw
=====  ===========================  ===========================
Slice  93.3 % -> 96.7 % (29 of 30)  100 % (20 of 20)
Top    93.3 % -> 96.7 % (29 of 30)  95 % (19 of 20), unchanged
=====  ===========================  ===========================

Runs
----

All runs were made on 2026-12-23 from the working tree with the new bench and
unchanged RTL, with three or two cores so that the checks beside them kept
within four.

======================================  ==========================  =========================================
Out folder                              Checks                      Verdict
======================================  ==========================  =========================================
``/var/cache/mut_h/slice1``             bench, mutants (``-j 3``)   PARTIAL, 2 passed; bench 16 of 16
``/var/cache/mut_h/top1``               bench, mutants (``-j 3``)   PARTIAL, 2 passed; bench 17 of 17
``/var/cache/mut_h/top_cov1``           bench, coverage (``-j 2``)  PARTIAL, 2 passed; lines 99.88 %,
                                                                    branches 99.85 %, as before
======================================  ==========================  =========================================

The twelve runs also pass in the team's simulator. The slice's coverage and
the gate-level runs of the bench were not run, and no layout was rebuilt.

Proofs of mutants 15 and 27
---------------------------

After the two attempts with the equivalence checker above, mutants 15 and 27
were taken to SymbiYosys (``make formal-mutants``, ``tests/formal/``). A
miter of the original and the mutated slice with every flop asserted equal
did not finish: k-induction reached step 3 of its base case in 22 minutes
and had not finished step 2 of its induction after 30, and PDR proved 33 of
its 35 properties in a minute but neither of the two wide ones (every output
and every state bit equal) in five. Both runs were stopped.

The proofs that finished use one copy of the original slice and a monitor of
the place where the mutant's one changed net could first differ. Each
mutation changes one net, so the mutant runs exactly as the original for as
long as that net agrees with the original wherever it reaches a flop. Which
flops the net reaches was read from the RTL, not found by a tool:

* Mutant 15's enable also writes reader slot 3 of entry 0 on a merge at
  count 1. The monitor marks the slot as differing from that write until
  the merge at count 3 writes it in both designs, and asserts that no fill
  reader step reads the slot while it is marked and that decision registers
  loaded from it are reloaded before an allocation, a merge or a return
  reservation uses them.
* Mutant 27's idle term feeds only the slice's idle flop, which loads 1
  while the registered reset is high. The monitor asserts that outside
  reset the original's idle term is 1 whenever the queue is empty, no entry
  is busy, the return stage is empty and no fill is presented.

The slice's fabric-side fill buffer and miss request queue are cut to their
core-side interfaces, whose outputs become free inputs, and the clock gates
become enables on one clock. The proofs assume:

* a reset cycle at the start, since every port is defined only after a
  reset (interface specification, sections 1 and 9),
* ``scan_en`` at 0 (specification, section 1.3),
* a completed fill only for an entry whose read was issued since the last
  reset and has not completed, since AXI4 returns beats only for issued
  reads and the read master drops beats of reads issued before a reset
  (interface specification, sections 5, 9 and 10.3).

The last is a property of the read master, the fill buffer and the AXI4
slave, and it was not proved on them. With it dropped, both proofs fail, as
the reasoning above expects. The run of 2026-12-23 (``make formal-mutants``
on commit 7f60262, one solver process, 2 min 25 s in all) gave:

=========================  ===========  =========  =================================================
Task                       Engine       Result     Meaning
=========================  ===========  =========  =================================================
``m15_prove``              PDR          PASS       mutant 15 reads no differing slot, 10 s
``m15_no_fill_rule``       PDR          FAIL       step 16: a fill with no read issued reads slot 3
``m15_witness_differs``    BMC, 30      FAIL       a merge at count 1 marks the slot (reachable)
``m15_witness_read``       BMC, 30      FAIL       a legal fill reads slot 3 of entry 0 (reachable)
``m27_prove``              PDR          PASS       idle term holds where the mutant drops it, 7 s
``m27_no_fill_rule``       PDR          FAIL       step 2: a fill for an entry that is not busy
``m27_no_fill_rule``       BMC          FAIL       miter on the mutated netlist: ``sp_cfg_idle``
                                                   differs at step 3
=========================  ===========  =========  =================================================

Mutants 15 and 27 therefore behave as the original for every stimulus that
meets the three assumptions, on the condition that the changed nets reach
no flop other than those read from the RTL. They stay survivors in the
sign-off command's draw, which is unchanged. Mutant 93 of the splitter was
not attempted in that run, because it needs the host, core and fabric
clocks with their resets in one proof; the next section gives that proof. The fill ID has four bits for four entries, so an R
beat with an ID of 4 to 15 would start a fill with no entry selected; the
AXI4 rule above excludes it, and the read master's handling of such an ID
was not checked.

Proof of top mutant 93
----------------------

Mutant 93 holds the splitter's ``ready`` at 1 (``rtl/cmb_splitter.sv``
line 262), so that no hold-off follows a core traffic reset. The two designs
differ only in ``ready`` and in the hold-off counter behind it, and ``ready``
reaches only the issue of the head command and of a cut line. A cut line
exists only after an issue, and a command reaches the head a cycle after the
command FIFO shows it. So the two designs agree at every output if the FIFO
shows no command in the first two core cycles after a traffic reset: the
head is then empty for the first three, and the hold-off ends after the
fourth. That condition is called the FIFO's guarantee below. The proofs
(``make formal-mutants``, files ``holdoff_*`` in ``tests/formal/``) start,
as the sign-off command's own equivalence proofs do, with every flop at 0,
hold ``scan_en`` at 0, and take these rules from the interface
specification, section 1:

* every reset pulse, the one at power-up too, lasts at least four rising
  edges of its own domain's clock;
* from one rising edge of ``core_clk`` to the next there is at most one of
  ``host_clk`` and one of ``fab_clk``, and from one rising edge of either to
  its next at most two of ``core_clk``: the host and fabric clocks run
  between half the core clock's frequency and the core clock's own, which
  holds for the stated 1.0 and 0.8 GHz against 1.125 GHz, with room for
  jitter.

Every other input is free in every step, the clocks and resets too, and a
flop takes its input of the step before its clock's edge. The command
FIFO's entries hold data only and are free values in every step.

Attempts
~~~~~~~~

1. A miter of the whole command path (reset sequencer, host interface,
   command FIFO, the splitter and the mutant side by side) with every
   splitter output asserted equal, and the same model with the splitter's
   hold-off asserted free of waiting commands. PDR decided neither: the
   second ran 20 minutes and the first 9 under a rule that bounded the host
   clock from above only, and both ran four minutes more with the FIFO's
   entries free and the rules below, before the split replaced them.
2. The split below. The splitter alone against the mutant on the core clock,
   under the FIFO's guarantee, is proved. The guarantee on the command path
   with the three clocks and resets (``sby -f holdoff_miter.sby m93_empty``,
   259 latches in ABC's count) was not decided by PDR in 74 minutes
   (SymbiYosys's ``abc pdr``), nor in 59 minutes by ABC's PDR with its CTG
   option after sequential reduction (``scorr; dc2; scorr; pdr -c``), run
   side by side; both were stopped.
   The job file keeps the task, and ``make formal-mutants`` does not run it.
3. A bounded check of the guarantee from power-up, which make runs.

The guarantee rests on the reset sequencer's barrier: the core leaves its
traffic reset only after it has seen the host's, and the host opens its port
only after it has seen the core leave, through a synchronizer, which takes
it at least three host cycles, and more than one core cycle at the rules'
rates. The barrier's sticky record can hold a host reset seen after the
core's last release, and the margin then comes from the entry and exit
delays of the three domains (by reasoning, not proved): with a fabric reset
as the trigger, the host enters its traffic reset about 11 host cycles
after the trigger and the core leaves its own about 27 core cycles after
it, so a host clock more than about 2.5 times slower than the core clock
could let the core leave before the host has cleared its side of the
command FIFO. The stated clocks keep that far away.

Runs
~~~~

``make formal-mutants`` ran on 2026-12-24 with the files of commit b28acb0,
one solver at a time, in 22 minutes, beside DRC draws that held most cores.
All 13 tasks ended as expected; the seven of the slice gave the results
above again.

=========================  ===========  =========  =================================================
Task                       Engine       Result     Meaning
=========================  ===========  =========  =================================================
``m93_unit_prove``         PDR          PASS       the splitter and mutant 93 agree at every output
                                                   under the FIFO's guarantee, 68 s
``m93_unit_no_rule``       BMC          FAIL       without it, a command in the first cycle after
                                                   reset tells them apart at step 1
``m93_unit_witness``       BMC          FAIL       under it, a line request leaves at step 5: the
                                                   rule leaves room for traffic
``m93_witness``            BMC, 200     FAIL       on the command path, a reset at power-up and a
                                                   host read give a first line request at step 73
                                                   (the core leaves its traffic reset at step 54)
``m93_fast_host``          BMC, 200     FAIL       with up to eight host edges a core cycle the FIFO
                                                   shows a command within two core cycles, step 69
``m93_empty_bmc``          BMC, 80      PASS       the FIFO's guarantee holds in every trace of 80
                                                   steps from power-up, 978 s
=========================  ===========  =========  =================================================

Mutant 93 therefore behaves as the splitter wherever the FIFO's guarantee
holds. The guarantee is shown only for 80 steps from power-up, which in the
witness trace reach about 13 core cycles past the first release of the
core's traffic reset, and no later reset is covered; the unbounded proof
was not decided. Mutant 93 stays a survivor in the sign-off command's draw,
and the open proof stands in ``signoff/pending``.
