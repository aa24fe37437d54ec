=============================
CMB read cache: design review
=============================

The plan of the CMB read cache was reviewed twice, by reviewers who had only
the requirements and the plan. They worked concrete cases through it and
reported the faults they could show. Findings R1 to R11 come from the first
review and S1 to S5 from the second. Each was fixed in the specification, and
the table gives the failing case, its severity, the fix, and the test or run
that covers it. Bench runs are runs of the top-level testbench
``tb/cmb_cache_tb.sv``, chosen with ``+test=NAME``, and the two Murphi models
run with ``make model``. Every bench run in the table passed in the whole
sign-off runs SO5 and TO3, again in SO7 and TO6, in SO10 and TO7, and in
SO12 and TO9 (runs table).

====  ========================================  ========  ========================================  ==================================
No.   Failing case                              Severity  Fix                                       Covered by
====  ========================================  ========  ========================================  ==================================
R1    Back-to-back 512-byte hits. The return    High      The return net grants both beats of a     ``+test=workload`` (512 bytes,
      chain sent beats of different lines in              line together. Slots are written and      staggered slices)
      runs, so several writes went to one                 read whole. A line that makes up the
      reorder macro while completion reads had            next piece of its request bypasses the
      to alternate. About 0.64 beats per core             buffer.
      cycle, 72% of the goal.

R2    The host writes line X and then reads     High      The transaction layer presents no read    ``+test=notify``,
      it. The notify comes only when the write            to the window until the notify of every   ``model/cmb_messages.m``
      is visible, about 300 ns later, and the             earlier write has been accepted. A
      read hits the old line in between.                  notify and a read in one cycle are
                                                          ordered notify first.

R3    Back-to-back 32-byte hits. The            Medium    A request within one line carries its     ``+test=workload`` (64 and 32
      single-port per-tag macro took one write            completion fields with the line and       bytes)
      and one read per request, at most 0.56              skips the per-tag macro. The rate is the
      requests per host cycle.                            lowest of the 512, 64 and 32-byte runs.

R4    A miss is in flight when software         High      Disabling makes every busy miss entry     ``+test=window``,
      disables the cache, moves the window and            stale. Window and base registers take     ``model/cmb_messages.m``
      NoC base, and enables it again. The old             writes only while disabled and idle, and
      fill returns after the invalidate and               answer ERROR otherwise.
      installs old data under the new window.

R5    A host or core reset alone reset the      High      The core copies base and size at each     ``+test=reset_host``,
      core's copy of the window while the                 rise of the enable, which crosses         ``+test=reset_core`` (first access
      registers still read enabled, so every              through a synchronizer and rises again    after the reset)
      later read completed Unsupported                    after the release.
      Request.

R6    A fabric reset dropped                    High      Handshake state resets only with its own  ``+test=reset_host``,
      ``host_cpl_valid`` in the middle of a               port's reset. A started piece is          ``+test=reset_core``,
      completion, and a core reset dropped                finished with poisoned beats. A           ``+test=reset_fab``, with protocol
      ``axi_arvalid`` before ``axi_arready``.             presented AR stays until accepted.        assertions on every port

R7    A 512-byte read has sent lines 0 to 3     High      Status is kept per slot. The first line   ``+test=errors`` (first, middle
      when line 4 returns SLVERR. Status was              with an error ends the request with one   and last line, either beat),
      kept per request, and one beat of a line            Completer Abort beat. A fill is used      ``model/cmb_slice_pipe.m``
      could bypass before the other returned              only once both beats have returned.
      an error.

R8    A core reset let two requests in before   Medium    Ports close at once on any reset behind   ``+test=reset_host``,
      ``host_req_ready`` fell. An AHB write               them, and logic enters reset eight        ``+test=reset_core``,
      just after ``fab_rst_n`` rose was lost.             cycles later. Ports open only when every  ``+test=reset_fab`` (a transfer
                                                          domain is out of reset. AHB after reset   offered in every cycle around
                                                          as in S5.                                 entry and release)

R9    The clock branch to a macro pair crossed  High      Each macro pair has a clock buffer in     ``make check-clocks`` (macro clock
      the slice on M7 unbuffered, about 76 um,            its strip. The lead over the macro-edge   lead and slew per corner) and the
      giving about 65 ps of slew at the outer             registers is held between 25 ps at FF     sign-off clocks check of
      clock pin against a 60 ps limit, and                and 100 ps at SS, measured at every       ``cmb_cache`` (TO3 pass);
      less lead at FF.                                    corner.                                   FF lead 28.0 ps (T13)

R10   Macros turned by 90 degrees had their M4  Medium    Replaced by the fix of S3. Upright        Sign-off grid check of
      supply stripes parallel to M5, and a 5.4            macros have horizontal stripes, which     ``cmb_cache`` (TO3, pass)
      um M5 strap pitch missed the VDD stripes            the top's vertical M5 straps cross.
      of about one macro in four.

R11   About 150 to 170 mW on 0.127 mm2, fed     Medium    The 3% is split 2.0% to the top and 1.0%  Sign-off ir checks of both levels.
      from points at a 50 um bump pitch,                  to the slice. The integration notes       Slice 0.52% (SO5), top 1.54%
      dropped about 2.0 to 2.2% across the top            state the top's sources.                  (TO3), with the bump plan of the
      against a 1.5% share, while the slice                                                         specification, section 10.3
      dropped about 0.2%.

S1    Two tags each read 512 aligned bytes.     High      Completions leave in 128-byte pieces,     ``+test=misses``,
      The first tag's line 0 hits and                     each started only when all its lines      ``+test=errors``,
      bypasses, its line 1 misses, and the                have returned and sent without another    ``model/cmb_messages.m``
      second tag's line 0 leaves next. The                request's beat inside. ``sop`` and
      first completion is 64 bytes, a split               ``eop`` mark a piece. Only a line that
      PCIe forbids except at 128-byte                     is a whole piece bypasses.
      boundaries. An error on line 1 gives the
      same split.

S2    ``core_rst_n`` is low for 8.5 ns in       High      Each domain synchronizes all three        ``+test=reset_core``,
      mid-traffic. The core enters reset after            resets and holds the request until all    ``+test=reset_host``,
      7.1 ns, the fabric would need 10 ns and             three report their logic in reset. A      ``+test=reset_fab`` (minimum-width
      sees the release first, so only the core            pulse lasts at least four cycles of its   pulses in mid-traffic)
      ends of the slice queues reset and stale            own clock and 1.5 ns.
      pointers give false fills and reads.

S3    The slice macros were turned by 90        High      Only R0, R180, MX and MY are used. Each   ``make check-floorplan-top``
      degrees, which a FinFET process cannot              pair stands upright beyond the slice's    (macro orientation of the placed
      build, while placement, DRC and LVS on              macro edge, pin edges facing the strip    top, 27 macros, none turned)
      the abstracts would still pass.                     between them.

S4    The cache is enabled and quiet. Software  High      A CTRL write clears IDLE at once. IDLE    ``+test=window``
      disables it and at once writes a new NoC            is set again only after the core reports
      base, accepted because IDLE still reads             the disable seen and nothing in flight,
      1, while a read past the splitter misses            and no earlier than eight fabric cycles
      and its AR uses the new base. Wrong data            after the write. Reads while disabled
      returns with success status. Reads while            complete with Unsupported Request.
      disabled had no outcome.

S5    ``fab_rst_n`` rises and the master        Medium    The address phase is captured in flops    ``+test=reset_fab`` (AHB write in
      writes the window base in the first                 without reset, and ``ahb_hreadyout`` is   the first cycle after release)
      fabric cycle. The registers are still in            held low in the data phase until the
      reset with ``ahb_hreadyout`` high, and              registers leave reset. No wait after
      the write is lost.                                  reset is asked of the master.
====  ========================================  ========  ========================================  ==================================

The lookup pipeline of the slice (specification, section 3.6) was changed
after the RTL freeze, so that back-to-back 32-byte hits that all fall in one
slice keep the rate of one beat per host cycle. The change was reviewed in the
same way, by a reviewer who had only the requirements and the specification.
Findings P1 to P9 come from that review. Unit runs are runs of
``tests/unit/cmb_slice_unit_tb.sv`` under ``make unit-slice``.

====  ========================================  ========  ========================================  ============================================
No.   Failing case                              Severity  Fix                                       Covered by
====  ========================================  ========  ========================================  ============================================
P1    Back-to-back 32-byte hits in one slice.   High      The slice reports a second one-beat       Unit ``sustained_one_beat_hits_at_once``;
      The return net never granted one slice              line behind the first on                  bench figure
      in two consecutive cycles, so a slice               ``sp_ret_ready``, and the return net      ``sustained_hit_beats_pct_32_one_slice``
      returned one line every two core cycles,            may then grant that slice in              (55.8 before, 100.0 after)
      0.56 beats per host cycle as before.                consecutive cycles. Same pin count.

P2    One miss entry free. Two misses to        High      The free-entry choice keeps a second      Unit ``overlap_misses_last_entry``;
      different sets back to back both took               candidate that excludes the entry being   assertions on allocation with none free
      that entry from state read before the               allocated, so the second miss takes       and on two entries for one line
      first allocation, and one AXI ID was                another entry or waits.
      issued twice.

P3    A fill's two macro writes had no stated   High      An operation started in cycle s decides   Unit ``fills_among_hits`` (12 offsets),
      cycles, and some timing of them met a               in s+1 and uses the data pair in s+2      ``fills_reverse_order``; assertion on two
      two-beat hit or a following lookup on               and s+3. A fill step starts only with no  operations at the data pair in one cycle
      the single-port macros.                             operation deciding, and a fill in
                                                          progress stops lookup starts.

P4    The return stage had no stated depth      Medium    Five beats, derived in section 3.5. Room  Unit sustained runs in three grant modes
      and no wait for room, and the second                is a registered count that includes the   and ``random``; assertions on a
      lookup would check room from stale                  previous decision's reservation, and a    reservation while full
      state.                                              hit without room waits.

P5    The request credit loop takes five        Medium    ``REQ_QUEUE_DEPTH`` is 5, derived in      Bench one-slice 32-byte rate (88.9 with
      cycles, so four credits allow 0.8 lines             section 3.5.                              four credits, 100.0 with five)
      per core cycle into one slice.

P6    The overlapped pipeline was not           Medium    The pipeline model steps the start and    ``make model``, in which each dropped
      model-checked, and a model of one set               decision stages with exactly the stated   correction fails; unit ``overlap_*`` runs,
      cannot show a race between two sets.                corrections. It has one set, so the set   one per correction, across two sets
                                                          compare is left to the unit runs.

P7    The specification and the interface       Medium    Sections 4.2, 6.2 and 6.4 and interface   ``+test=workload``
      still promised 0.56 beats for one                   section 4.4 state the one-slice rate.
      slice.

P8    After a disable, a read right behind a    Low       The decision reads the new entry's stale  Unit ``overlap_stale_miss_then_read``,
      miss of its line would merge into an                flag directly, so the read waits.         ``overlap_miss_then_notify``
      entry that is stale from the start.

P9    An entry closed by its fill but not yet   Low       A read of such a line waits until the     Unit ``merge_at_fill_completion``,
      released matched a later read, which                entry is released (section 4.2).          ``notify_at_fill_completion``,
      would merge and never be returned.                                                            ``error_fill_beat0`` and ``_beat1``
====  ========================================  ========  ========================================  ============================================

The first review also counted about 930 wires at the west end of the spine
band against about 1,130 usable M4 and M6 tracks. The band is congested there
but does not fail, and its height is left to the global-route runs of the
floorplan (specification, section 8.4).

Compact derivative (release 1.2)
--------------------------------

The first plan of the compact derivative stood each slice on its short edge
with a memory on each long edge. It was reviewed once against the
requirements and the rest of the plan, and findings D1 to D5 were shown with
a failing case. The plan was redrawn: the slices keep their outline and
edges, every data memory stands in one row between the two slice rows, and a
band runs beyond each slice row (specification, section 8.6). Commands are
run with ``DERIVATIVE=compact``; the runs are in the runs table.

====  ========================================  ========  ========================================  ============================================
No.   Failing case                              Severity  Fix                                       Covered by
====  ========================================  ========  ========================================  ============================================
D1    The standing slice put its spine ports    High      The slices keep their outline, spine      ``make check-floorplan-slice``: pin sides,
      on a 62 um short edge and split its 532             edge and memory edge. Only the memory     outline and the memory pin strip at its
      memory ports over both long edges,                  pin span moves, to a centre 29.65 um      compact place; ``make check-floorplan-top``:
      against the requirement of spine ports              from the slice's west end.                slice orientation and pin sides (both pass
      on one long edge and memory ports on                                                          on SLC2 and TC10)
      the opposite one.

D2    A memory stood between every two slices   High      No memory stands between slices. The      ``make check-floorplan-top``: slice
      of a row, so neighbouring slices were               channels stay 5 um wide, and all 16       channels (widest 5.1 um, no top cells)
      43.4 um apart against the 10 um channel             data memories share one row between the   and no memory between slices (pass on
      limit.                                              slice rows.                               TC10); ``tests/cases/compact_memory_between.def``
                                                                                                    must fail it

D3    The die left 126.7 um above the band,     Medium    The west region is as tall as the die     ``make check-floorplan-top``: west
      and the west stack of a reorder memory              (279.18 um) and holds both reorder        memories face east, clear of the host
      and the per-tag memory needs 130.3 um,              memories and the per-tag memory           pins at 89.8 to 145.3 um; floorplan report
      so the per-tag memory reached 3.6 um                (214.32 um of stack), clear of the host   lines ``west_memory_stack_um`` and
      into the band and blocked M4 over 23.6              pins' M4 window.                          ``host_pin_window_*``
      um of the host pin window.

D4    A 3 um strip leaves no room for both      Medium    Each pair keeps release 1.1's 30 um       Grid connectivity (``check_power_grid`` in
      M5 straps, so its rows lack a rail. A               strip between its memories with its own   the floorplan stage; sign-off grid check,
      memory clock buffer near the trunk                  straps. Each pair's clock chain is        SC2 and TOC2); memory lead per corner in
      would lead the memory-edge flops by                 tuned to the lead at SS and FF            the flow's tree reports and ``make
      about the slice's insertion, over the               together on the routes.                   check-clocks``
      100 ps bound.

D5    The band was sized on its cut alone,      Medium    Each band is sized by its cut at 37 %     Band lines of ``place.bands.rpt`` (south
      and each standing slice landed 680                  of the M4 and M6 tracks, with the         7.3 %, north 6.1 % of the band's area in
      spine wires on 62 um of edge. The plan              slices' 124 um spine edges, and its       cells); global-route overflow of every
      also said that release 1.1's M5                     cells stay far below release 1.1's 18 %   run (runs table). Open: the overflow is
      spacing had cleared the band's                      band density. The plan quotes release     not 0 (206 tracks on TC10)
      overflow, where 1.1 ends global routing             1.1's overflow, and the derivative's
      with 1,986 overflowed tracks.                       runs report theirs.
====  ========================================  ========  ========================================  ============================================

Repairs at the ports and the window (after release 1.1)
-------------------------------------------------------

Four defects at the ports were repaired in the RTL: the tail of a piece cut
by a reset, the readiness of the notify port against the request port, the
window decision and its copy of the window registers, and the sharing of
completion credits (specification, sections 2.5, 4.1, 4.3 and 5.2). The
changes were reviewed in the same way, against the requirements and the
documents only, and findings C1 to C3 were shown with a failing case. C4 was
found by reasoning from a note of that review and then shown with a test.

====  ========================================  ========  ========================================  ============================================
No.   Failing case                              Severity  Fix                                       Covered by
====  ========================================  ========  ========================================  ============================================
C1    Alternating 32-byte and 64-byte hits      Medium    The interface specification promises the  Specification, section 3.5 (the return
      that all fall in one slice leave 75                 host rate for reads of one size           stage's room). Not measured: the workload
      beats per 100 core cycles (0.84 per host            whichever slices they fall in, and for    run has no stream that mixes sizes.
      cycle), and mixes of sizes whose reads              mixed sizes spread evenly over the
      fall mostly in one slice also leave less            slices. For mixed sizes in any slices it
      than the host rate, which the wording               states the floor of 75 beats per 100
      "in any mix" and "whichever slices" of              core cycles.
      section 4.4 did not allow.

C2    A piece cut by a reset carries poison     Medium    Poison is a per-beat field. The           ``+test=cpl_reset_tail`` (every beat after
      only on its later beats, against the                integration notes ask the transaction     the waiting one poisoned)
      rule that poison is the same on every               layer to poison or nullify a completion
      beat of a piece. A transaction layer                after its header.
      that takes poison from the first beat
      forwards the tail as good data.

C3    A beat presented at the reset cannot      Low       A presented beat leaves unchanged; a      ``+test=cpl_reset_tail`` (the waiting beat
      change; a request with pieces sent and              request with pieces sent and none under   leaves first); integration notes,
      none under way had no stated outcome;               way loses the rest; the first piece       section 2.3
      integration notes 2.3 said the first                after a reset answers a new request, and
      completion after a reset answers a new              the poisoned end of a cut piece can come
      request.                                            first.

C4    A read judged in the window waits in      High      The splitter's own idle must hold for     ``+test=idle_pulse``
      the splitter for its tag and issues                 two cycles before the core reports idle.  (IDLE read 1 before the read's AR in 8 of
      after the disable to an idle cache. The                                                       20 phases before the fix)
      slice's registered idle shows the line
      a cycle late, the core's report pulses
      for one cycle, STATUS.IDLE is set, and
      the window can move under the miss.
====  ========================================  ========  ========================================  ============================================
