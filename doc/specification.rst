=============================
CMB read cache: specification
=============================

The CMB read cache (``cmb_cache``) sits between the PCIe transaction layer and
the NoC of an NVMe controller. Host reads of the Controller Memory Buffer
window are cut into 64-byte lines, looked up in eight address-interleaved
slices, and returned as 256-bit completion beats. Missing lines are read from
DRAM over one 256-bit AXI4 read port. The process is ASAP7, and timing figures
are for the slow corner (SS, 0.63 V, 100 C) unless stated otherwise. Ports,
fields, registers and the outcome of colliding requests are given in the
interface specification and are not repeated here.

Figures marked (est.) are estimates. They rest on hand counts or on the SRAM
abstracts and models, which give one set of timing and power figures for all
corners. A measured figure names its run in the project's runs table (for
example SL4), and a figure of the routed top that no run has given yet is
marked as not measured yet.

1. Levels, clocks and modes
===========================

1.1 Levels
----------

The design is signed off at two levels, named after their modules. The slice
is hardened once and placed eight times. The cell counts are those of
synthesis with scan flops (section 12).

=====  ===============  ============================================  ======================
Level  Module           Contents                                      Cells after synthesis
=====  ===============  ============================================  ======================
Top    ``cmb_cache``    Host interface, splitter, per-tag state,      41,906 of its own (Y1)
                        reorder buffer, return net, AXI4 read
                        master, AHB-Lite registers, reset control,
                        19 SRAM macros
Slice  ``cmb_slice``    Tag array, hit pipeline, miss entries, fill   19,301 each (SL4)
                        engine, return stage
=====  ===============  ============================================  ======================

Instance names at the top are plain. The slices are ``u_slice0`` to
``u_slice7``, the data macros of slice *k* are ``u_sdata<k>_0`` and
``u_sdata<k>_1``, the reorder-buffer macros ``u_rob_ram0`` and ``u_rob_ram1``,
and the per-tag macro ``u_tag_ram``.

1.2 Clocks
----------

The four clocks are asynchronous to one another. Setup uncertainty is 3% of
each period and hold uncertainty is 8 ps. Each slice has its own branches of
``core_clk`` and ``fab_clk``.

============  =========  =========  ===========  ===========  ==========================================
Clock         Frequency  Period     Setup unc.   Hold unc.    Drives
============  =========  =========  ===========  ===========  ==========================================
``core_clk``  1.125 GHz  888.9 ps   26.7 ps      8 ps         Slices, all 19 macros, splitter, reorder
                                                              buffer, return net
``host_clk``  1.0 GHz    1000 ps    30.0 ps      8 ps         Host ports, host ends of the command and
                                                              completion FIFOs
``fab_clk``   800 MHz    1250 ps    37.5 ps      8 ps         AXI4 and AHB-Lite ports, fabric ends of
                                                              the slice queues
``scan_clk``  100 MHz    10 ns      300 ps       8 ps         Scan shift only; at the top also
                                                              ``scan_host_clk`` and ``scan_fab_clk``
============  =========  =========  ===========  ===========  ==========================================

1.3 Modes
---------

There are two modes, ``func`` and ``shift``. In ``shift`` the SoC clock
controller drives every clock port of the block from the shift clock, and
the constraints hold ``scan_en`` at 1 by case analysis. The top's shift
constraints create the shift clock once on each clock port, ``scan_clk`` on
``core_clk``, ``scan_host_clk`` on ``host_clk`` and ``scan_fab_clk`` on
``fab_clk``, with one waveform, so that each port group's budget counts
from its own tree's mean arrival, as in ``func`` (section 11.1). The chip may
drive the three ports up to 100 ps apart, and the paths between two trees
carry that skew as clock uncertainty (section 9.4). The slice's shift
constraints name the clock ``scan_fab_clk`` at its ``fab_clk`` port. In ``func``
``scan_en`` is held at 0. Setup and hold close at SS with 5% OCV, and hold
also closes at TT and FF, in both modes.

1.4 Targets
-----------

The physical targets of the two levels are these. Port budgets are in
section 11.

=======================================  ==============  ==========================================
Target                                   Slice           Top
=======================================  ==============  ==========================================
Utilization                              58%
Outline                                  about 2:1
Channels between slices                                  at most 10 um
Routing layers                           M1 to M6        M1 to M7
Hold buffers, share of cell area         below 8%        below 10%
Clock skew                               80 ps           100 ps through the hierarchy, macro clock
                                                         pins included
``core_clk`` insertion delay                             600 ps from the top root to any flop or
                                                         macro
SLVT cells                               at most 35%     at most 35%
Static IR drop per rail                  1.0%            2.0%
=======================================  ==============  ==========================================

2. Resets
=========

2.1 Synchronization
-------------------

Each domain has an active-low reset input (``host_rst_n``, ``core_rst_n``,
``fab_rst_n``), asynchronous to every clock. The reset controller
(``cmb_reset_ctrl``) synchronizes all three raw resets in each of the three
domains, each through a two-flop ``cmb_sync``. All other flops use
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The
slices receive the top's core and fabric traffic resets as ordinary
synchronous signals and register them again at their edge. The controller's
outputs are these.

=============================================  ======  ===========================================================
Output                                         Domain  Meaning
=============================================  ======  ===========================================================
``host_port_rst``                              host    ``host_rst_n`` alone, synchronized. Host port handshake state
``fab_port_rst``                               fabric  ``fab_rst_n`` alone, synchronized. AHB-Lite registers, AXI4
                                                       handshake, outstanding-ID table
``host_trst``, ``core_trst``, ``fab_trst``     each    Traffic reset of the domain
``host_open``                                  host    Requests and notifies may be accepted and a completion may
                                                       start
``fab_open``                                   fabric  A new AR may be issued
=============================================  ======  ===========================================================

2.2 Held reset request
----------------------

A reset request is set in every domain by the synchronized copy of any raw
reset, and is held until all three domains report that their traffic logic is
in reset and no raw reset is still asserted. Traffic logic enters reset eight
cycles of its own clock after the request is seen, and leaves it when the
request clears. Because the request is held until all three domains have
reset their logic, a short pulse in one domain resets both ends of every
crossing. Without the hold, a ``core_rst_n`` pulse of 8.5 ns would reset the
core ends of the slice queues after 7.1 ns, while the fabric, whose eight
cycles take 10 ns, would see the release first and keep its pointers.

2.3 Entry and release
---------------------

On entry the ports that feed any domain close at once, from the synchronized
raw resets. ``host_open`` and ``fab_open`` fall within three cycles of their
clock, so within three cycles of their clock ``host_req_ready`` and
``host_wn_ready`` fall and the last new completion piece and AR start. The eight-cycle delay before the traffic logic
enters reset covers the slowest synchronizer, so no transfer is accepted into
logic that is in reset.

On release the traffic logic leaves reset first, and each port opens only
when every domain behind it reports through synchronizers that it is out of
reset. The top sends no line request to a slice in the first four core cycles
after its core traffic reset is released, which covers the slice's registered
copy of that reset.

2.4 Minimum pulse width
-----------------------

A reset pulse must last at least four cycles of its own clock and at least
1.5 ns. The 1.5 ns bound exceeds the slowest period (``fab_clk``, 1.25 ns) by
250 ps, so the first synchronizer stage of every domain samples the pulse at
least once with room for its setup and hold. The four-cycle rule comes from
the port handshake reset, which is the pulse through two synchronizer stages
and one register. With a pulse of two cycles the port reset arrived after the
pulse had ended, so the partner, already out of reset, saw a valid output
fall without a transfer (testbench runs ``reset_host`` and ``reset_fab``).
Four cycles of each clock are longer than 1.5 ns, so the four-cycle rule sets
the width in every domain. The minimum pulses are these.

==============  ===============
Reset           Minimum pulse
==============  ===============
``host_rst_n``  4.00 ns
``core_rst_n``  3.56 ns
``fab_rst_n``   5.00 ns
==============  ===============

2.5 State kept across a reset
-----------------------------

Any one reset clears the traffic state of all three domains. It invalidates
the tag array and drops every request that was accepted and had not started on
``host_cpl_``, which the transaction layer sees as completion timeouts. Three
kinds of state are kept.

* The AHB-Lite registers reset only with ``fab_port_rst``. The enable
  crosses through a ``cmb_sync``, and the splitter copies the window base and
  size in the first core cycle of each rise of that enable. The registers
  change only while ``CTRL.ENABLE`` is 0 and ``STATUS.IDLE`` is 1, so they
  have been still since before the ``CTRL`` write. The copies settle in
  three core cycles, in which the splitter takes no command and issues no
  line. After a host or core reset alone the core sees the enable rise again
  within four core cycles of leaving reset, with no register write, and
  copies the window again.
* The outstanding-ID table of the AXI4 read master resets only with
  ``fab_port_rst``, because the NoC shares that reset. After a host or core
  reset alone the read master keeps ``axi_rready`` at 1, discards the beats of
  reads issued before the reset, and reissues such an ID only after its last
  beat has returned.
* The handshake state of a port resets only with that port's own reset. An AR
  already presented stays until ``axi_arready``, and its ID counts as issued
  before the reset. A completion piece already started on ``host_cpl_`` when
  a core or fabric reset asserts is finished, with its remaining beats
  poisoned and ``eop`` and ``last`` on its final beat.

The outcomes seen at the ports are listed in the interface specification,
section 9.

2.6 AHB-Lite after reset
------------------------

The AHB-Lite address phase is captured in flops without reset.
``ahb_hreadyout`` is held at 0 in the data phase until the registers have left
reset, so a transfer that starts in the first cycle after ``fab_rst_n`` rises
is extended by wait states and is not lost. The AHB master needs no rule after
a reset.

3. Data flow
============

3.1 Path of a read
------------------

A read is taken on the host clock by the host interface, which merges reads
and write-notifies into one command stream in transfer order. The stream
crosses to the core clock in the command FIFO. The splitter checks the window,
cuts the read into lines, allocates one reorder-buffer slot per line, writes
the per-tag state of a read of more than one line, and sends each line to its
slice over the spine. The slice looks the line up and returns both beats to
the return net, which delivers them to the reorder buffer. The reorder buffer
assembles completion pieces, which cross back to the host clock in the
completion FIFO. A miss is read from the NoC by the AXI4 read master on the
fabric clock, and its data returns to the slice on the fill bus.

3.2 Units
---------

Each unit is one module of the same name. The table lists them in the order of
the data flow.

=========================  =====  =============  ===================================================
Unit                       Level  Clock          Function
=========================  =====  =============  ===================================================
``cmb_host_if``            Top    host           Request and notify capture into one command stream,
                                                 completion output register
``cmb_cmd_fifo``           Top    host to core   Asynchronous FIFO of reads and notifies
``cmb_splitter``           Top    core           Window check, line cut, slice select, slot
                                                 allocation, per-tag write, tag-busy check
``cmb_tag_state``          Top    core           Per-tag state in ``u_tag_ram``, 256-bit busy vector
                                                 in flops
``cmb_slice``              Slice  core, fabric   Request queue, tag array, hit pipeline, miss
                                                 entries, fill engine, return stage
``cmb_return_net``         Top    core           Grants slices, merges each column of two slices
                                                 into one register, and carries the beats that each
                                                 read needs to the landing register
``cmb_rob``                Top    core           Slots in ``u_rob_ram0`` and ``u_rob_ram1``, present
                                                 and status bits, piece scheduler, bypass
``cmb_cpl_fifo``           Top    core to host   Asynchronous FIFO of completion beats
``cmb_axi_rd``             Top    fabric         AR arbiter over the slices, R skid buffer, fill
                                                 router, outstanding-ID table
``cmb_regs``               Top    fabric         AHB-Lite slave, window and NoC base, enable, idle
``cmb_counters``           Top    core           Hit, miss and merge counters, snapshot handshake
``cmb_reset_ctrl``         Top    all three      Reset synchronizers, held requests, port opening
``cmb_async_fifo``         Both   two            Gray-pointer FIFO used by every multi-bit crossing
``cmb_sync``               Both   one            Two-flop synchronizer of single-bit levels
``cmb_clock_gate``         Both   one            ICG cell with its test enable on ``scan_en``
``cmb_sram_256x128``       Both   core           Wrapper of ``fakeram_256x128``, chip enable forced
                                                 low while ``scan_en`` is 1
``cmb_sram_256x256``       Both   core           Wrapper of ``fakeram7_256x256``, likewise
``cmb_sram_256x64``        Both   core           Wrapper of ``fakeram_256x64``, likewise
=========================  =====  =============  ===================================================

The slice is built of submodules named after its parts (``cmb_slice_inq``,
``cmb_slice_tags``, ``cmb_slice_pipe``, ``cmb_slice_miss``,
``cmb_slice_mreq``, ``cmb_slice_fill`` and ``cmb_slice_ret``), and the
reorder buffer keeps its slot bits in ``cmb_rob_slots`` and its oldest
requests in ``cmb_rob_window``.

3.3 Address mapping
-------------------

The line address is the offset of the host address from ``WIN_BASE``, divided
by 64. Its fields are these.

==================  ========================================
Line address bits   Use
==================  ========================================
[2:0]               Slice
[7:3]               Set within the slice
[25:8]              Tag (18 bits, window of at most 4 GiB)
==================  ========================================

Slice *k* keeps beat *b* of way *w*, set *s* at macro address {*w*, *s*, *b*},
bytes 0 to 15 in ``u_sdata<k>_0`` and bytes 16 to 31 in ``u_sdata<k>_1``, so
the slice reads or writes one 32-byte beat per core cycle. Reorder-buffer slot
*i* is address *i* of both reorder macros, beat 0 in ``u_rob_ram0`` and beat 1
in ``u_rob_ram1``, and a slot is written and read whole in one cycle. Each slot
has a present bit and a status bit in flops. Slots are allocated in request
order from a circular pointer and reclaimed in order.

A macro's chip enable is 1 only in a cycle that reads or writes it for a line
in flight. No macro is enabled while the cache holds no request, miss or fill.

3.4 Per-tag state and line metadata
-----------------------------------

The per-tag macro (256 entries of 64 bits) holds, for a read of more than one
line, its first slot, line count, start offset, length, attributes and traffic
class. A read within one line does not use it. Such a read carries its
completion fields in the 32-bit meta field of its line request instead, and
the slice returns that field unchanged. The layout of the meta field is this.

=======  ====================================================
Bits     Field
=======  ====================================================
[7:0]    Tag
[10:8]   Attributes
[13:11]  Traffic class
[20:14]  Lower address, bits [6:0] of the first byte
[30:21]  Byte count
[31]     1 for a read within one line
=======  ====================================================

For a line of a longer read, bit 31 is 0, bits [7:0] hold the tag and the
other bits are 0.

3.5 Slice
---------

Line requests enter a queue of ``REQ_QUEUE_DEPTH`` entries, under credits
held by the top. The tag array holds four ways of 32 sets in flops, each with a
valid bit, a fill-pending bit and an 18-bit tag, and a victim pointer for each
set. The tag compare and way select take one cycle. A hit reads the beats that
its read needs from the data pair, one beat a cycle, and the return stage holds
them for the return net.

A miss allocates one of ``MISS_ENTRIES`` miss entries and queues its read in
the miss request queue, an asynchronous FIFO to the fabric domain. The queue
has a place for the read of every miss entry (section 12.1), so a miss that
finds a free entry never waits for the queue, however long the AR channel
stalls. Fill beats are written into a two-beat buffer per miss entry in the
fabric domain. Once both beats are in, the entry number crosses to the core in
a second asynchronous FIFO, and the fill engine reads the buffer in the core
domain, writes the line into the data pair unless the entry is stale, and
returns it to each merged reader. The buffer is read only after its entry
number has crossed, so the data needs no synchronizer.

A credit returns to the top five core cycles after it was spent when the
request is looked up at once. The request is on the spine in the cycle after
the splitter sends it, in the slice's input register in the next, which is
also its start cycle, leaves the queue in its decision cycle, and its credit
is on the spine in the cycle after that. The splitter counts the credit at the
end of that cycle and may send with it in the next. One line per core cycle
into one slice therefore needs five credits, so ``REQ_QUEUE_DEPTH`` is 5. With
four, one slice took at most 0.8 lines per core cycle, and 32-byte hits of one
slice left 88.9 beats per 100 host cycles.

The return stage holds the descriptors of up to five lines and five beats of
read data, and a line's beats are counted from its hit decision until its
grant. The decision reads the room from a register that already counts the
reservation of the decision before it, and a hit or a fill reader that does
not find room for its beats waits. The shortest hold of a beat is four cycles
(decision, the two read cycles, grant), so four beats keep one-beat hits
flowing at one a cycle. The fifth keeps a two-beat line behind a one-beat line
from waiting, so that alternating 32-byte and 64-byte hits of one slice keep
75 beats per 100 core cycles. This is the least rate of one slice for any mix
of sizes.

3.6 Lookup pipeline
-------------------

An operation in the slice, a lookup of a request or one step of a fill, takes
a start cycle and a decision cycle. In the start cycle the request's line
reads the tag array (hit, fill-pending bits and victim pointer of its set) and
is compared with the line of every busy miss entry, and the results are
registered. In the decision cycle the slice chooses hit, merge, miss, notify
action or wait, writes the tag array, the miss entries and the return stage's
count at the end of the cycle, and loads the data pair's address register for
a hit. An operation that starts in cycle *s* therefore decides in *s+1* and
uses the data pair in *s+2* and, for a second beat, *s+3*. A request leaves
the input queue in its decision cycle, and its credit returns in the next.

A new operation may start in cycle *s* when the operation deciding in *s*
leaves the data pair free in *s+2*. The rule is this.

=====================================  =========================================
Operation deciding in the cycle        A lookup may start
=====================================  =========================================
None                                   Yes, unless a fill is in progress
A read of one beat, or a notify        Yes, unless a fill is in progress
A read of two beats                    No, the data pair is busy in *s+2*
A fill step                            No
=====================================  =========================================

A one-beat read can therefore start in every core cycle and a two-beat read
in every second cycle, which is the rate of the data pair. A lookup that
starts while another decides reads the second entry of the input queue, not
its head. Should the one deciding not leave the queue (it waits), the second
is dropped at the end of its start cycle, acts on nothing and counts no event,
and the head starts again in the next cycle, or after the fill if one is in
progress by then. Requests therefore still act in queue order, and a waiting
request is retried every second cycle.

A fill step starts only in a cycle in which no operation decides. A fill in
progress, from the cycle after its entry number is taken until its last step
starts, stops every lookup start, so the return stage drains for its readers.
A fill writes its two beats in *s+2* and *s+3* of its first step and reads
them back for each reader in the later steps. Two fill steps are therefore at
least two cycles apart, and the first lookup after a fill starts two cycles
after its last step, so neither meets another operation on the data pair. The
rules of section 4.2 about fills are unchanged. A lookup also waits out the
cycle of an enable rise, in which every valid bit is cleared at once.

The second lookup read the tag array and the miss entries before the writes of
the decision in its start cycle. Its start cycle compares its set and line with
those of the deciding lookup, and registers the results with that decision's
outcome. Its own decision then corrects its registered results when both
lookups address the same set:

* A miss of the first clears the second's hit in the victim way, sets that
  way's fill-pending bit and moves the victim pointer to the way after it.
  When both address the same line, the new miss entry counts as a match, so
  the second merges into it, or waits if the entry is stale from the start,
  or, for a notify, makes it stale.
* A notify of the first that cleared a valid line clears the second's hit in
  that way.

The decision reads the rest of the state directly, which already holds every
write of the decision before it: the stale, completing and reader-count state
of the miss entries, the free entry, and the return stage's room. The free
entry is chosen a cycle ahead from the busy bits, both with and without the
entry that the deciding lookup may take, so two misses in consecutive cycles,
in any sets, take two entries, or the second waits for one.

A miss writes its tag, clears the way's valid bit and sets its fill-pending
bit when it allocates, and the victim pointer moves only then. The victim is
the first way from the pointer with no fill outstanding, whether valid or not.
The enable seen in the decision cycle decides whether a new entry is stale
from the start, and an entry allocated in the cycle in which a fall is seen is
stale as well.

4. Ordering and hazards
=======================

4.1 Commands
------------

Reads and write-notifies share the command FIFO, so their host-clock order
reaches the slices. A notify and a read transferred in the same host cycle are
ordered notify first. ``host_wn_ready`` is 1 in every cycle in which
``host_req_ready`` is 1, because the request port opens only with room for a
read and a notify, the notify port with room for one command. A read is
therefore never transferred ahead of a notify presented with it, and a waiting
notify takes the first place that frees, whatever reads arrive. Each line
request travels to its slice in one in-order channel. The transaction layer raises a notify only once its write is visible
to NoC reads, and presents no later read to the window until the notify of
every earlier write has been accepted. With that rule no read returns data
older than a write that preceded it.

4.2 Line rules
--------------

The slice applies these rules to each line.

* A notify in the window acts whether or not the cache is enabled.
* A notify to a valid line clears it.
* A notify to a line with a fill outstanding makes that miss entry stale.
  Readers merged before the notify receive the fill data, the line is not
  installed, and a later read of the line waits until the stale fill has
  completed and then misses.
* A read of a pending line merges into its miss entry, up to four readers an
  entry. A read never merges into a stale entry, whether a notify or a
  disable made it stale, and waits until the stale fill has completed.
* A victim is chosen round robin within the set, and a way with a fill
  outstanding is not chosen until that fill completes.
* A fill is forwarded and installed only once both of its beats have
  returned. An error response on either beat installs nothing and returns the
  line to every merged reader with error status.
* A fill closes its entry to new readers in its first step, which writes the
  line into the data pair. Each later step reads the line back for one merged
  reader, and the last of them reads the entry's stale flag, writes the tag
  and releases the entry, all in one core cycle. The tag stage acts on no
  request in a fill step's decision cycle, so a notify or read of the line is
  seen wholly before or wholly after the fill.
* The data pair carries one beat each core cycle, and a fill's writes and
  reads take cycles that no lookup can take (section 3.6). A miss entry, with
  its AXI ID and fill buffer, is released in the decision cycle of the fill's
  last step, after its line has been written to the macros.
* A read waits at the slice input, and stalls the requests behind it, when it
  finds a pending line whose entry is stale, closed by its fill or has four
  readers, no free miss entry, a set whose four ways all have fills
  outstanding, or, for a hit, no room in the return stage for its beats. A
  read of a line whose entry is closed but not yet released therefore waits
  for the release and then hits, or misses if the fill was stale or failed.

A read whose tag is still in use waits in the splitter until the tag's busy
bit clears.

4.3 Window and enable
---------------------

``WIN_BASE``, ``WIN_SIZE`` and ``NOC_BASE`` can be written only while
``CTRL.ENABLE`` is 0 and ``STATUS.IDLE`` is 1. A write of ``CTRL`` clears
``STATUS.IDLE`` at once. IDLE is set again only when the core reports through
synchronizers that it has seen the disable and has nothing in flight, and no
earlier than eight fabric cycles after the last ``CTRL`` write, which covers
the round trip through the synchronizers. The core reports idle when it sees
the enable at 0, no read that the splitter took as in the window waits in it
to issue, no line is on its way from the splitter to a slice, and every slice
reports ``sp_cfg_idle`` (input queue and return stages empty, no lookup or
fill under way, no miss entry busy). Reads judged outside the window or while
disabled, and the reorder buffer, return net and completion FIFO, are not
waited for, because they no longer use the window or the NoC base. The NoC base is used
only in the fabric domain when an AR is formed, so it cannot change under a
miss in flight.

Disabling makes every busy miss entry stale, so no fill issued under the old
window is installed. A miss allocated while its slice sees the enable at 0 is
stale from the start, because reads accepted before the disable can reach a
slice after it. The splitter judges each command once, when it takes it from
the command FIFO, against the enable and its copy of the window (section
2.5). A read taken while the cache is disabled completes with Unsupported
Request whatever happens later, and a read taken in the window is served
through that window. A notify taken while disabled is judged against the
window as it was last enabled. Enabling invalidates every line, and the
splitter passes the first read after an enable only once every slice has seen
the enable.

4.4 End of a request on error
-----------------------------

The first line of a request that returns with error status ends the request
after the pieces before its own (section 5.3). Lines of the request that have
not yet returned are discarded when they arrive, and their slots are held
until then, so that a late line cannot land in a slot that has been allocated
again.

4.5 Model checking
------------------

The rules of this section were model-checked with two Murphi models before
the slice RTL was written. ``make model`` runs them outside CI. The message
model (``model/cmb_messages.m``) holds two reads of lines in two slices, one
host write with its notify, fills of either response returned in any ID
order, and one disable, window move and enable, which the splitter and each
slice see at independent times. A message that its receiver's state does not
expect is an error. The pipeline model (``model/cmb_slice_pipe.m``) steps the
slice one core cycle per rule with its tag array, the lookup pipeline of
section 3.6 with the results registered in the start cycle, its back-to-back
starts and their corrections, the miss entries with their reader lists, the
fill buffer, the data pair, the macro contents and the return queue, and
only the stalls of sections 3.6 and 4.2. Both check data (every line is its
own, from the NoC mapping of its split and no older than a notify sent before
the read), ownership (one live miss entry per line, no line installed twice,
no AXI ID issued while outstanding, and in the pipeline model no hit, notify,
merge or victim on a way or entry that the tables no longer give it), order
(pieces of a request in address order, each read returned exactly once) and
deadlock.

Each model failed on the plan as first written, and each fault added a rule
to this section. A constant at the head of the model restores the plan as
written, and the counterexample of each fault is a directed case that the
testbench runs with ``+test=model_cases``. The faults are these.

========================================  ==========================================  ==========================================
Fault and model                           Rule added                                  Directed case
========================================  ==========================================  ==========================================
After a window move, a read split just    The enable reaches every slice and every    ``protocol_enable_after_window_move``
after the enable hit a line of the old    line is invalid before the splitter passes
NoC base in a slice that had not yet      a read under it (section 4.3)
seen the enable (message model)
A notify that arrived while the cache     A notify in the window acts whether or not  ``protocol_notify_while_disabled``
was disabled was dropped, and a fill      the cache is enabled (section 4.2)
read before the write was installed
after the enable (message model)
A request ended with Completer Abort on   A slot is reclaimed only after its line     ``protocol_error_slot_held``
its first line while its second line was  has returned, and the line is then
outstanding, and the late line reached a  discarded (section 4.4)
slot that a later request could own
(message model)
A notify reached the tag stage in the     A fill completes in one cycle in which the  ``protocol_fill_meets_notify``,
cycle in which the fill of its line       tag stage acts on no request (section 4.2)  ``protocol_fill_meets_merge``
completed, and the stale line was
installed. A read merged in that cycle
was never returned (pipeline model)
========================================  ==========================================  ==========================================

The lookup pipeline of section 3.6 passes the pipeline model with exactly the
corrections stated there. With every correction removed, by a second constant
at the head of the model, two one-beat reads of one line in consecutive
cycles took two miss entries and one way. Each correction removed alone fails
a check, with three exceptions. The victim pointer's correction follows from
the fill-pending one, because the search from the old pointer then ends where
a search from the way after the victim would. The fill-pending correction is
needed, but only with more miss entries than the model has: a copy with three
entries failed without it in six steps, when the second miss took the way of
the first. A notify behind a miss of its own
line need not see the new entry as a match, because that entry's AR is issued
after the miss decision and so reads the line after the notify's write. A
third constant restores the earlier plan of one lookup every second cycle,
which also passes. The model also needed the wait of a lookup in the cycle of
an enable rise (section 3.6). Without it, a read queued before a disable hit
a way that the enable had just cleared. These counterexamples are requests in
consecutive cycles with the same outcome at transaction level, so they have
no directed case.

Writing the models also forced these decisions, which the plan left open.
A read never merges into a stale entry, whatever made it stale. Every enable
change is seen by every slice, because the enable is a level held for at
least one core cycle. A miss entry is released only after its line has been
written to the macros and its readers have taken the data. A read that is
not ordered after a write may return a line whose two beats lie on either
side of that write.

The models leave out resets, reuse of a host tag, the per-tag macro, the
reorder-buffer bypass and the beat timing of the completion port. The message
model has one line per slice, so victim choice and the reader limit are
exercised only in the pipeline model. The pipeline model is cut to one set of
two ways, which starts empty or with two lines installed, two miss entries of
two readers and three reads of two lines, so its third reader stands for the
fifth. With one set it does not exercise the set compare that gates the
corrections, and with two miss entries it cannot leave a third way pending.
It has no splitter, reorder buffer or NoC error response, counts return room
in lines, sends both beats of a return in one step, completes a fill in one
decision cycle because every lookup start is stopped during the fill's steps,
and lets a clock crossing take any number of core cycles, including none.
These cuts keep its run under five minutes. With error responses it had 7.7
million states and ran 261 s, and with reads of all three lines it had 9.8
million states.

5. Completions
==============

5.1 Pieces
----------

A request is completed in pieces, the parts of it that lie in one naturally
aligned 128-byte block, because PCIe lets an endpoint split a read completion
only at those boundaries. A piece starts only when every line it touches has
returned. Its beats leave back to back with no beat of another request between
them. ``host_cpl_sop`` and ``host_cpl_eop`` mark its first and last beat,
``host_cpl_last`` marks the request's last beat, and the lower address and
byte count are those of the piece. The pieces of one request leave in address
order, and pieces of different requests in any order.

5.2 Reorder buffer and bypass
-----------------------------

A line that alone makes up a whole piece, and whose piece is the next its
request needs, bypasses the reorder buffer when the completion FIFO has room.
Every read within one line qualifies. Other lines are written to their slot
when their second beat arrives and read when their piece is sent, so a piece
of two lines always passes through the buffer. The scheduler reads a request's
per-tag entry once, before its first piece.

The return net grants a line only while the completion FIFO has a free entry
for it and for every line already granted that has not yet landed. Once the
completion port stops and the FIFO fills, lines wait in the return stages of
their slices until ``host_cpl_ready`` rises again.

Ring pieces, deferred lines and status-only beats take turns in rotation.
Each needs completion credits for its beats, from three for a status beat to
six for a piece of four beats. While any of them waits without its credits,
none spends credits, and a landing line is written to its slot or deferred
instead of passing, until every waiting one has its credits. Below the
port's full rate, credits come back one at a time, so without this a path
that needs few credits would take each credit as it returns and hold the
others without bound.

5.3 Status-only beats
---------------------

A read that is outside the window or malformed, or arrives while the cache is
disabled, completes with one Unsupported Request beat. When a line returns
with error status, the piece that holds it and every later piece of the
request are replaced by one Completer Abort beat with ``sop``, ``eop`` and
``last`` set. Earlier pieces leave as successful completions before it,
whichever line returns first, which PCIe allows.

6. Latency and throughput
=========================

6.1 Hit latency
---------------

Hit latency must not exceed 16 core plus 7 host cycles from the transfer of a
read to its first completion beat, without contention. Each crossing counts
one extra cycle for clock phase. The first piece of a read has two lines when
the read starts in the first line of a 128-byte block and runs into the
second, and one line otherwise. The budget is this.

=============================================================  ===========  ===========
Stage                                                          Core cycles  Host cycles
=============================================================  ===========  ===========
Input register, command FIFO write                                          2
Command FIFO synchronizer and phase                            3
FIFO read and decode, splitter                                 2
Spine to slice input register                                  1
Tag compare and way select                                     1
Macro address register, macro read data register               2
Slice return register, column register, landing register       3
Second line of a two-line piece                                1
Reorder buffer write and read                                  2
Completion FIFO write                                          1
Completion FIFO synchronizer and phase, read, output register               5
Total, first piece of two lines                                16           7
Total, first piece of one line (bypass)                        13           7
=============================================================  ===========  ===========

The second line of a two-line piece leaves the splitter one cycle after the
first. It lies in another slice, and the return net grants that slice so that
its first beat follows the first line's last beat directly, so the piece is
complete one cycle after a single line would be. A one-line piece bypasses
the reorder buffer and saves two cycles.

The return net registers the beats of each slice column once beside the
column, which takes the core cycle that the first budget kept spare. The slice
offers a hit line to the return net in the cycle after the macro read of its
first beat, so the registered grant arrives together with the beat in the
read data register and costs no cycle of its own. The testbench's workload run
holds each first piece to its own row of the table and measured a worst
uncontended hit latency of 20.000 ns for a first piece of two lines (limit
21.222 ns) and 16.000 ns for a first piece of one line (limit 13 core plus 7
host cycles, 18.556 ns). Before the return stage offered lines a cycle
earlier, the same run measured 21.000 ns for two lines.

6.2 Throughput
--------------

Back-to-back hits must return one beat per host cycle (1.0 G beats/s). The
rate is promised for naturally aligned reads of 512, 64 or 32 bytes, in
streams of one size whichever slices the reads fall in, and in mixes of sizes
spread evenly over the slices. Mixes of sizes in any slices leave at least 75
beats per 100 core cycles (section 3.5). At 1.125 GHz the host rate is
1.0 / 1.125 = 0.89 beats per core cycle. The table gives the load on each
shared resource at that rate.

=============================  =======================  =========  ========  ========
Resource                       Capacity                 512 bytes  64 bytes  32 bytes
=============================  =======================  =========  ========  ========
Host request port              1 request / host cycle   6%         50%       100%
Splitter                       1 line / core cycle      44%        44%       89%
Return net                     1 beat / core cycle      89%        89%       89%
Reorder buffer macros          1 access / core cycle    89%        0%        0%
Per-tag macro                  1 access / core cycle    11%        0%        0%
Completion FIFO write          1 beat / core cycle      89%        89%       89%
Completion port                1 beat / host cycle      100%       100%      100%
=============================  =======================  =========  ========  ========

A 512-byte or 64-byte read needs one line for two beats, 0.44 lines per core
cycle, and a 32-byte read one line per beat, 0.89 lines per core cycle.

A stream that meets one slice alone also loads that slice's own resources,
which the next table gives for the same rate. A slice starts a one-beat lookup
in every core cycle and a two-beat lookup in every second (section 3.6), it
gets its request credits back five cycles after spending them (section 3.5),
and the top may grant it in consecutive cycles when both lines have one beat.

=============================  =======================  =========  ========  ========
Slice resource                 Capacity                 512 bytes  64 bytes  32 bytes
=============================  =======================  =========  ========  ========
Request credits                5 lines / 5 core cycles  44%        44%       89%
Lookup start                   1 beat / core cycle      89%        89%       89%
Data pair                      1 beat / core cycle      89%        89%       89%
Return stage room              4 beats / 4 core cycles  89%        89%       89%
Return grant                   1 beat / core cycle      89%        89%       89%
=============================  =======================  =========  ========  ========

Back-to-back 32-byte hits that all fall in one slice therefore keep the rate.
The workload run's one-slice 32-byte figure (both halves of one line in turn,
and lines eight apart in one slice) is 100.0 beats per 100 host cycles, and it
was 55.8 when a slice looked up one line every second core cycle. With four
request credits the same figure was 88.9.

The return net grants a slice for all the beats that a read needs from a
line, so a line reaches the reorder buffer in consecutive cycles. Each line
request carries a mask of the beats that its read needs, and the slice returns
only those. A 32-byte read therefore costs one beat on the net. Had the slice
returned both beats of every line, a 32-byte read would cost two beats, 1.78
beats per core cycle at the goal, and the net would reach only 56% of it at
that size.

A line that does not bypass costs one whole-slot write and one whole-slot
read, two macro cycles for two beats, so the reorder buffer sustains one beat
per core cycle when no line bypasses. That covers the 512-byte reads, whose
two-line pieces never bypass, at 89%. A 64-byte line that misses the bypass
costs the same. A 32-byte read through the buffer would cost two macro cycles
for one beat, so that size relies on the bypass, for which every read within
one line qualifies.

The per-tag macro is used only by reads of more than one line. Such a read
has at least two beats, so at the target rate these reads come at most every
second host cycle, 0.44 per core cycle. One write and one read each keep the
single-port macro at most 89% busy, and at 512 bytes it is 11% busy. A read
within one line never waits on either macro.

6.3 FIFO depths
---------------

The command and completion FIFOs see the far pointer two synchronizer stages
and a phase cycle late in each direction. With the write and read registers,
a round trip takes about 8 ns, eight beats at the target rate (est.). The
command FIFO therefore holds at least 8 commands, and the completion FIFO at
least 16 beats, so that it also holds a waiting piece of up to four beats
while its reader stays busy (est.).

6.4 Measurement
---------------

The testbench's workload run measures the rate on back-to-back hit reads with
``host_cpl_ready`` held at 1. A rate is the number of completion beats per 100
host cycles over the middle half of a stream's beats. The streams are these,
and each prints its figure as ``FIGURE sustained_hit_beats_pct_<name>``.

============  ===================================================================
Name          Reads
============  ===================================================================
512           512-byte reads of 32 blocks, the slices finishing in a staggered
              order
64            64-byte reads of 256 lines in every slice
32            32-byte reads of 512 halves of lines in every slice
64_one_slice  64-byte reads of lines eight apart, in each slice in turn
32_one_slice  32-byte reads in each slice in turn, of the two halves of one
              line and of lines eight apart
============  ===================================================================

A one-slice figure is the lowest over the slices and, for 32 bytes, over both
streams. ``FIGURE sustained_hit_beats_pct`` is the lowest of the five. The goal
of every figure is 100. The run fails when the 64-byte one-slice figure is
below 99. The others fail no run, and sign-off holds the lowest figure and the
32-byte one-slice figure to the goal.

7. Ports
========

Every port is registered at its level's edge, and no input reaches an output
without a flop. The fields of every port are given in the interface
specification. The top's port groups are these.

==============  ==============  =======  ============  =======  =================
Group           Prefix          Clock    Edge          Signals  Interface section
==============  ==============  =======  ============  =======  =================
Host request    ``host_req_``   host     West          130      2
Write notify    ``host_wn_``    host     West          60       3
Completion      ``host_cpl_``   host     West          296      4
AXI4 read       ``axi_``        fabric   East          317      5
AHB-Lite        ``ahb_``        fabric   East          86       8
Clocks, resets                           West, east    6        1
Scan            ``scan_``       scan     West, east    33
==============  ==============  =======  ============  =======  =================

``core_clk``, ``host_clk``, ``core_rst_n``, ``host_rst_n``, ``scan_en`` and
``scan_in[15:0]`` are on the west edge, and ``fab_clk``, ``fab_rst_n`` and
``scan_out[15:0]`` on the east edge. The west edge carries 507 signals and the
east edge 421.

The AXI ID is {slice, miss entry}. AR fields that never change are not ports,
and the integration notes give their values. The slice's port groups are
these.

=====================  ========================  =======  ======  =======  =================
Group                  Prefix                    Clock    Edge    Signals  Interface section
=====================  ========================  =======  ======  =======  =================
Line requests          ``sp_req_``               core     Spine   66       10.1
Line returns           ``sp_ret_``               core     Spine   301      10.2
Miss reads             ``sp_ar_``                fabric   Spine   29       10.3
Fills                  ``sp_fill_``              fabric   Spine   263      10.3
Events, configuration  ``sp_evt_``, ``sp_cfg_``  core     Spine   5        10.4
Clocks, resets, scan                                      Spine   9
Data macros            ``mem0_``, ``mem1_``      core     Macro   532      10.4
=====================  ========================  =======  ======  =======  =================

The slice drives its macros' inputs from flops at its macro edge and captures
their read data in flops at that edge.

8. Floorplan
============

8.1 Arrangement
---------------

The floorplan follows the data flow from the host on the west to the NoC on
the east. Slices stand in two rows of four. The north row is placed R0, with
its spine ports on its south edge and its macro ports on its north edge, and
the south row is placed MX, so both rows face the spine band between them.
Channels between neighbouring slices are 5 um wide (T3 to T5), against the
10 um limit, and hold no top cells. The spine band is the top's placement
region for the request bus, the return net, the fill bus and the AR paths. The west region holds the host
interface, the FIFOs, the splitter and the reorder buffer with their three
macros, and the east region the AXI4 read master and the AHB-Lite registers.

::

   West (host)                                                             East (NoC)
   +------------+---------------------------------------------------------+---------+
   | ROB 256x256|   M s M        M s M        M s M        M s M          |         |
   | tag 256x64 |  slice 0      slice 1      slice 2      slice 3         | AXI4 rd |
   | host I/F   |=================== spine band ==========================| AHB     |
   | FIFOs      |  slice 4      slice 5      slice 6      slice 7         | regs    |
   | ROB 256x256|   M s M        M s M        M s M        M s M          |         |
   +------------+---------------------------------------------------------+---------+

In the figure, M is a slice data macro and s is the strip between the two
macros of a slice.

8.2 Slice outline
-----------------

The slice outline is derived from the cell area of its synthesis, with every
flop grown to its scan flop. That area at 58% utilization gives the core
area, and an aspect ratio of 2:1 gives the sides, rounded to the rows of
0.27 um and the site grid. The die adds two rows of margin on the pin edges
and two sites on the sides. The slice flow on commit 8bd3158 (SL4) gives this
outline.

=====================================  ====================
Quantity                               SL4
=====================================  ====================
Cell area with the scan growth         4,425 um2
Core area (rows)                       7,629 um2
Utilization at the floorplan           58.0%
Outline (die)                          123.606 x 62.91 um
Die area                               7,776 um2
Aspect ratio of the die                1.965:1
=====================================  ====================

Clock trees, hold and port buffers and timing repair raise the utilization
to 64.7% after routing. The routed slice has these figures.

==============================  =====================================  =========
Quantity                        SL4                                     Limit
==============================  =====================================  =========
Placed cells                    24,779
Standard-cell area              4,937.8 um2
Utilization after routing       64.7%
Hold buffers                    2,578 cells, 192.2 um2, 3.9% of cell   8%
                                area
SLVT cells                      16, 0.06%                              35%
Global-route overflow           0
Router DRC violations           0
==============================  =====================================  =========

8.3 Macros
----------

The macro abstracts give these sizes. Each macro has all its signal pins on
one long edge on M4, with the read data in the part nearest one end, the write
data in the middle, and the address, control and clock pins at the far end.

======================  ===============  =========  =================================
Macro                   Size             Instances  Placed
======================  ===============  =========  =================================
``fakeram_256x128``     16.72 x 84 um    16         In pairs beyond each slice
``fakeram7_256x256``    33.25 x 84 um    2          West region
``fakeram_256x64``      16.72 x 42 um    1          West region
======================  ===============  =========  =================================

Macros are not turned by 90 degrees, because ASAP7 is a FinFET process in
which only R0, R180, MX and MY can be built. A slice's two data macros stand
upright beyond its macro edge, centred on the slice's macro pins, with their
pin edges facing each other across a strip. Their orientations are these.

=========  ===========  ===========
Row        West macro   East macro
=========  ===========  ===========
North      MY           R0
South      R180         MX
=========  ===========  ===========

In these orientations the read data pins lie at the end next to the slice, and
the address, control and clock pins about 84 um away. The strip is a top
placement region. It holds the pair's clock buffer and the repair cells of the
macro nets, and the macro wires run from the strip straight onto the slice's
macro-edge pins. The strip spans those 532 pins and the 1 um halo of each
macro, 30.02 um in T3 to T5. Half of the pins on M5 at two tracks (0.096 um)
take 25.5 um, and the other half on M3 at two tracks (0.072 um) take 19.2 um
of the same span. The vertical tracks of M3, M5 and M7 in the strip (about
1,900) carry the 532 wires at under a third of their capacity. The rest of
each macro row, about 60 um beside each pair, is blocked for placement. The
strip is left open rather than fenced, because repair buffers join no region
and a fence pushed them into the spine band (T1).

The reorder-buffer macros and the per-tag macro lie against the west edge of
the die, placed MY so that their pins face east toward the host logic.
``u_rob_ram0`` is in the north-west corner with ``u_tag_ram`` below it, and
``u_rob_ram1`` in the south-west corner, which leaves the west edge of the
spine band free for the host pins.

8.4 Die
-------

The die follows from the slice outline, the macro rows, the spine band and the
two end regions. The placed top of T3 to T5 used the slice outline of SL1
(124.15 x 62.91 um) and has this die.

=========  ===================================================  ===========
Direction  Parts (um)                                           T3 to T5
=========  ===================================================  ===========
Width      West region 70, four slices of 124.15, three         616.63 um
           channels of 5, east region 35
Height     Two macro rows of 84, each with 2.16 to the die      359.10 um
           edge and 2.16 to its slices, two slices of 62.91,
           spine band 56.43
Area                                                            221,435 um2
=========  ===================================================  ===========

The west region is one reorder macro (33.25 um) wide plus about 37 um for the
host logic. The east region holds the AXI4 and AHB-Lite logic and their pins.
The floorplan reads the slice outline from its abstract, so the SL4 slice,
which is 0.54 um narrower, narrows the die to match. The routed top of T9 has a die of 614.466 by
360.18 um (221,318 um2).

The spine band's height is set by the wires across its worst cut between two
slice columns, which run on M4 and M6 at 70% of their tracks. In T2 to T5 the
return net merged the two west columns only at the landing register, and the
worst cut carried 1,434 wires, which gave a band of 56.43 um. T5 left a
global-route overflow of 1,665 tracks, with the worst gcell at 95%, at that
merge point. The return net is now registered once per column (column *k*
holds slices *k* and *k* + 4), with three core cycles from a slice's return
port to the landing register, so every cut carries one return word. The
worst cut of T6 carries 836 wires, and the band of the routed top is 57.5 um
high, with a global-route overflow of 144 tracks at placement (T6).

The routed top of T26 uses its die as follows. Standard cells are the top's
own, without fill and taps. The keep-outs are the placement blockages over
the macro rows beside each memory pair and over the channels.

=============================  ==========  =========
Part                           Area (um2)  Share
=============================  ==========  =========
Die                            221,318     100 %
Slices (8 x 7,776.1)           62,208      28.1 %
Memories (19)                  28,760      13.0 %
Keep-outs                      70,758      32.0 %
Standard cells                 8,103       3.7 %
=============================  ==========  =========

The cells lie in the spine band (5,341 um2 over 29,303 um2, 18 %), the west
region (2,645 um2 over 25,207 um2, beside 6,288 um2 of memories), the strips
(75 um2) and the east region (42 um2 over 12,590 um2), counted on the final
layout of T26 with the band, strip and column limits of the floorplan check.
The white space is where the die's size comes from something other than cells.
The band's height is set by the tracks of the wires across its worst cut, not
by its cells, and its west half, next to the host and the reorder buffer,
holds most of them. The macro rows are as tall as the memories (84 um) and as
long as four slices, and beside each pair only the strip between its memories
takes cells. The east region is as wide as the AXI4 and AHB-Lite pins need,
and their logic sits in the band's east end, next to the slices' miss ports.

8.5 Pins and layers
-------------------

Top pins use M4 and M6, the horizontal layers, on the west and east edges of
the spine band. At two tracks on each layer the band's 56.43 um edge has
about 1,000 sites, for 507 signals on the west edge and 421 on the east edge.
The slice's pins use the vertical layers M5 and M3. Its 673 spine signals are
spread along the spine edge, where M5 at three tracks (0.144 um) gives about
850 sites in 123.6 um, and its macro pins lie within the strip's span
(section 8.3). The slices route on M1 to M6 and the top on M1 to M7. The
top's wires cross the slices on M7 only.

8.6 Compact arrangement (release 1.2)
-------------------------------------

Release 1.2 builds the same slices and top logic on a smaller die. Sections
8.1 to 8.5 describe release 1.1. In the compact arrangement the slices keep
their outline, spine edge and memory edge, and every data memory stands in
one memory row between the two slice rows. The south row is placed
unturned (R0) with its memory edge facing north, the north row turned by
180 degrees (R180) with its memory edge facing south, and a band beyond
each row, along the die's south and north edges, carries the slices' spine
wires, the return registers and the AR paths. The host, the reorder buffer
and the per-tag memory keep the west region, and the NoC pins the east
edge.

::

   West (host)                                                            East (NoC)
   +-----------+------------------------------------------------------------+------+
   | ROB       |=================== north band ============================ |      |
   | 256x256   |  slice 0 (R180)   slice 1       slice 2       slice 3      | AXI4 |
   | tag 256x64| M M s M M s ...   memory row: both pairs of each column    | AHB  |
   | host I/F  |  slice 4 (R0)     slice 5       slice 6       slice 7      | pins |
   | ROB       |=================== south band ============================ |      |
   +-----------+------------------------------------------------------------+------+

A column's south and north slices each face their own pair in the memory
row, side by side. For that, the slice's memory pin span lies in the west
half of its memory edge, centred 29.65 um from the slice's west end: the
south slice's pair stands below that point and the turned north slice's
pair below the mirrored one, 0.72 um apart at the least. Each pair keeps
release 1.1's 30.02 um strip between its memories, over the slice's 532
memory pins. A turned slice keeps its M3 and M5 pins on the top's tracks
only if the offsets of its own M3 and M5 tracks differ by a multiple of
6 nm, so the slice's M5 tracks start at 15 nm; unturned slices stand on
multiples of 144 nm and turned ones 72 nm off them. The slice's own figures
are those of section 8.2 (SLC2: setup +34.1 ps at SS, hold +5.5 ps, static
IR drop 0.57 %, SC2).

The die follows from the parts below (floorplan report of TC10).

=========  ====================================================  ===========
Direction  Parts (um)                                            TC10
=========  ====================================================  ===========
Width      West region 99.94, four slices of 123.606, three      624.456 um
           channels of 5.13, east region 14.93
Height     South band 32.40, two slice rows of 62.91, memory     279.18 um
           row 88.32 (84 um memories with 2.16 um to each row),
           north band 32.64
Area                                                             174,336 um2
=========  ====================================================  ===========

Each band is sized by the wires across its worst cut between two slice
columns, as the spine band of release 1.1 was (section 8.4). A slice has
334 spine ports whose nets reach other slices and 342 of its own, of which
298 carry its return word and 29 its miss reads. The return word is
registered per column, and the worst cut carries the shared buses, the
other own ports of the slices east of the cut and the miss reads west of
it: 436 wires. They run on M4 and M6 (36.46 tracks per um together) at
37 % of the tracks, which gives 32.3 um, rounded up to the rows: 32.40 um.
At 40 %, as in release 1.1, the bands' global route reported 126
overflowed tracks, and at 37 % 112 (TC1 and TC2). The bands' cells
cover 7.3 % and 6.1 % of their area (TC10's placement), against 18 % in
release 1.1's spine band. The west region is 100 um wide: at 90 um the host
clock's trees came about 30 ps later, and at 70 um the placer put about
900 um2 of the reorder buffer into the west columns' strips. Its memories
stack 214.32 um high, clear of the host pins' M4 window (88.32 to 146.70 um
from the die's south edge). The east region is as wide as the NoC pins
need.

The routed top of TC10 uses its die as follows, counted as in section 8.4.

=============================  =====================  =====================
Part                           T24, release 1.1       TC10, release 1.2
=============================  =====================  =====================
Die                            221,318 um2, 100 %     174,336 um2, 100 %
Slices (8 x 7,776.1)           62,208 um2, 28.1 %     62,208 um2, 35.7 %
Memories (19)                  28,760 um2, 13.0 %     28,760 um2, 16.5 %
Keep-outs                      70,758 um2, 32.0 %     25,694 um2, 14.7 %
Standard cells                 7,933 um2, 3.6 %       8,964 um2, 5.1 %
=============================  =====================  =====================

The keep-outs are the channels between slices and the memory row beside
each pair's strip. The top's grid is that of release 1.1 with M8 and M9
straps of 2.0 um and a third strap of each rail through the middle of its
pads, since the same power through a die a fifth smaller raises the
current under each pad (section 10.3 and the integration notes, section
7). The global-route overflow is not yet 0: 206 tracks after repair on
TC10, over by one or two tracks on horizontal edges along the bands near
the M5 strap columns and at the tops of the west columns' strips (run
record *TOC1, TC4 to TC10, SC2, TOC3*).

9. Clock trees and scan
=======================

9.1 Core clock
--------------

The top builds ``core_clk`` as a trunk along the spine band from the clock pin
on the west edge, with a tap for each slice column and one branch to each
slice's clock port and to each macro pair. The slice's tree is built inside
the slice, and the top's branch to each slice is balanced to the slice view's
insertion delay. The slice's trees in SL4 have these insertion delays, from
the slice's clock port to its registers.

============  ======  ==================  =======
Clock         Corner  Insertion           Skew
============  ======  ==================  =======
``core_clk``  SS      214.7 to 249.6 ps   34.9 ps
``core_clk``  FF      111.7 to 129.6 ps   17.9 ps
``fab_clk``   SS      196.1 to 211.4 ps   15.3 ps
============  ======  ==================  =======

The sign-off run of the routed slice (SO1) reports a clock skew of 55.4 ps
against the slice's limit of 80 ps, and a clock slew of 25.8 ps against 60 ps.
The slowest slice register leaves about 350 ps of the 600 ps insertion budget
at SS for the top's trunk and branch. The trunk to the east column is about
520 um long and takes about 210 ps at about 40 ps per 100 um (est.).

Each branch is balanced with delay buffers of about 26 ps at SS, so a branch
can stay up to half of that off its target. The ``core_clk`` branches to the
slices are then trimmed by the drive of their last buffer, because the spread
of the slices' clock pins adds to the macro lead in the skew through the
hierarchy (section 9.2). The ``fab_clk`` branches are not trimmed, because
their lag behind the ``core_clk`` pins sets the slice's shift uncertainty of
section 9.4.

Each macro pair's clock comes from a buffer in its strip, placed at the far
end next to both clock pins and reached from the trunk over the slice on M7.
The clock pins are then driven over a short wire and meet the 60 ps
clock-slew limit. An entry buffer at the strip's far edge and a chain of
delay buffers along the strip set the pair's lead (section 9.2). The
reorder-buffer and per-tag macros are clocked from the west end of the trunk.

The routed top is measured by ``make check-clocks`` in both levels at once.
The table gives T9, T13, which has the trimmed branches and the macro chains
of section 9.2, T18, T22, T24 of release 1.1, and the final layout T26 after
the repairs of the top's RTL (own checks on T26 and SL9).

=======================================  ========  ========  ========  ========  ========  ========  ======  ======
Figure                                   T9        T13       T18       T22       T24       T26       Limit   Corner
=======================================  ========  ========  ========  ========  ========  ========  ======  ======
``core_clk`` insertion                   570.9 ps  565.6 ps  562.0 ps  559.0 ps  566.7 ps  574.1 ps  600 ps  SS
Skew through the hierarchy, with macros  110.6 ps  95.4 ps   91.3 ps   93.1 ps   91.2 ps   93.7 ps   100 ps  SS
Skew through the hierarchy, with macros  72.6 ps   74.2 ps   72.6 ps   76.3 ps   71.7 ps   81.4 ps   100 ps  TT
Skew through the hierarchy, with macros  58.8 ps   64.6 ps   66.0 ps   68.5 ps   64.4 ps   74.8 ps   100 ps  FF
Macro clock lead, least                  24.3 ps   28.0 ps   28.3 ps   27.9 ps   29.7 ps   25.3 ps   25 ps   FF
Macro clock lead, most                   98.7 ps   72.6 ps   74.4 ps   73.2 ps   71.7 ps   64.6 ps   100 ps  SS
=======================================  ========  ========  ========  ========  ========  ========  ======  ======

9.2 Macro clock lead
--------------------

The macro clock pins lead the slice's macro-edge registers by at least 25 ps
at FF and at most 100 ps at SS. The macro branch is partly M7 wire, whose
delay does not scale with the corner, while the slice's tree is made of cells,
whose delay does. The lead is therefore smallest at FF and largest at SS, and
it is measured at every corner. The macro figures come from the abstracts (50
ps setup and hold, 218 ps clock-to-output at every corner), so the bounds are
estimates. The table derives them.

================  ==========================  ===============================================  ==========
Bound             Path                        Derivation                                       Result
================  ==========================  ===============================================  ==========
Lower, at FF      Macro-edge flop to macro    Macro hold 50 ps, plus hold uncertainty 8 ps,    25 ps
                  input                       less the flop's clock-to-output of about 33 ps
                                              (RVT scan flop)
Upper, at SS      Skew through the            Macro clock pins count in the 100 ps skew        100 ps
                  hierarchy                   limit
Check, at FF      Macro read data to          Clock-to-output 196 ps (218 ps less 10%), less   83 ps
                  macro-edge flop             the 100 ps lead, about 5 ps of flop hold and     margin
                                              the 8 ps uncertainty
================  ==========================  ===============================================  ==========

Within this window the macro nets need no hold buffers in either direction.
The lower bound takes no credit for wire, although the nearest write-data pins
lie about 40 um from the slice. It assumes RVT flops at the macro edge, and an
LVT or SLVT flop there (about 29 or 25 ps at FF) raises it by 4 or 8 ps.

The upper bound is shared with the registers. The earliest clock pin of
``core_clk`` is a macro pin, so the skew through the hierarchy at SS is a
pair's largest lead plus the spread of the registers above that pair's latest
macro-edge register. On T9 that spread was 0.9 to 11.8 ps, and u_slice4's
lead of 98.7 ps gave a skew of 110.6 ps. The chains are therefore built to a
narrower window, which the table derives from flat figures of the routed
top.

==============  ===============================================  ========
Window bound    Derivation                                       Value
==============  ===============================================  ========
Least, at FF    25 ps bound, plus 4 ps, because the flow's own   29 ps
                measure of the lead read up to 2.6 ps above
                flat timing
Most, at SS     100 ps skew limit, less 5 ps margin, less the    82 ps
                13 ps by which the latest register (a
                ``u_tag_state`` register of the top) followed
                the latest macro-edge register of u_slice0
                after the branches were trimmed
Skew, at SS     100 ps limit less 5 ps margin; it binds a pair   95 ps
                whose slice has the earliest clock pin
==============  ===============================================  ========

A pair's lead at SS exceeds its lead at FF by the spread of the macro-edge
registers at SS (27 ps) and by the growth of the lead itself from FF to SS.
With plain delay buffers that difference was 57 to 59 ps on T9, and a lead
of 27 ps at FF came with about 85 ps at SS, beyond the window. Two parts of
the branch narrow it. The first buffer of the chain is a slow one
(``HB1xp67_ASAP7_75t_R``) driving the first stretch of the strip, whose delay
grows more from FF to SS than the slice's tree does, and the entry buffer
and the chain's last buffer are sized. On the routes of a trial run of this
scheme the difference was 41 to 49 ps, so a lead of 29 ps at FF comes with at most 78 ps at SS. One
delay buffer moves the lead by about 16 ps at FF, which is more than the
window leaves, so the slow buffer and the sizes give the finer steps.

The chains are sized at the clock-tree stage on placement wires, to a window
lowered by 11 ps at FF and 21 ps at SS, because the routes moved the leads
of chains with a slow buffer by about that much. The repair stage sizes them
again from the extracted leads, to the window and to the skew bound, and a
chain changes its length there only for 3 ps more margin.

The skew bound also depends on the top's own register taps, because the
latest register of ``core_clk`` sets the far end of the skew. Each tap's
delay chain is balanced to the common target at the clock-tree stage, and
it changes its length only when that brings the tap more than 6 ps closer
to the target. On T23 a tap that went from 16 ps early to 16 ps late for
2 ps made the region's registers the latest sinks by 13 ps, and the least
lead fell to 23.5 ps at FF. T26 gives these leads and skews
(``make check-clocks``, own checks on T26 and SL9).

=======  ==============  ==============  =====================
Corner   Least lead      Most lead       Skew, with macros
=======  ==============  ==============  =====================
SS       40.0 ps         64.6 ps         93.7 ps
TT       32.4 ps         49.3 ps         81.4 ps
FF       25.3 ps         43.9 ps         74.8 ps
=======  ==============  ==============  =====================

The least lead at FF, 25.3 ps in u_slice4, is 0.3 ps above the 25 ps bound.
The flow's own tree report of T26 reads 27.8 ps for that pair
(``u_sdata4_0``), below the window's 29 ps.

9.3 Host and fabric clocks
--------------------------

``host_clk`` is local to the west region. Its insertion delay is kept to about
100 ps (est.), because the 60 ps minimum input delay of the host ports makes
every host input bit a hold path (section 11.1). ``fab_clk`` enters on the
east edge and runs along the spine band from the east region, with a branch to
each slice.

9.4 Scan
--------

Every flop is a scan flop. Each slice has two chains and the top has sixteen,
each a top segment followed by one slice chain. ``scan_in[2k+j]`` feeds the top
segment in front of chain *j* of slice *k*, and that chain drives
``scan_out[2k+j]``. Chains are stitched by location after placement and
ordered by clock tree, with a lock-up latch (``DLLx1``) at each change of
tree, so a chain can mix core, host and fabric flops within a level. No chain
ends on the first stage of a synchronizer. Macro chip enables are forced low
while ``scan_en`` is 1, clock gates take ``scan_en`` as their test enable, and
``scan_en`` is distributed by a buffer tree.

A slice chain holds about 4,460 flops, half of the slice's 8,916 registers
(SL4). With its top segment a chain holds about 5,000 flops (est.), so one load
takes about 50 us at 100 MHz. Shift has 10 ns for setup, and hold across a
change of tree is covered by the lock-up latch. The routed slice meets shift
setup by +4,483 ps at SS (SO1).

The chip drives the three clock ports from one shift clock, but from roots
that are not balanced to each other, so the block must shift with the edges
up to 100 ps apart at any two of its clock ports, either way (integration
notes, section 3.3). Shift mode times four classes of path, and each
tolerates that skew as follows.

* Scan hops between two trees pass a lock-up latch (``DLLx1``), transparent
  while the launching flop's clock is low. The latch holds the bit for the
  half period in which that clock is high, so a hop meets hold while the
  receiving tree lags by less than half the 10 ns period, less the latch's
  delay, and setup while it leads by as much. The lock-up hops between the
  core and fabric trees meet hold in flat timing with at least 4,875 ps to
  spare beyond the 100 ps (FF, own checks on T26).
* The functional inputs of scan flops (``D``) store nothing in shift. The
  scan flop's next state at ``QN`` is the inverse of ``SI`` when ``SE`` is 1
  and of ``D`` when it is 0 (Liberty: ``(!D * !SE) + (!D * !SI) + (SE *
  !SI)``, which reduces to ``!SI`` with ``SE`` at 1), but its setup and hold
  arcs on ``D`` have no condition on ``SE``, so the timer checks them. The
  shift constraints of both levels therefore take the hold check off the
  paths from one tree into the ``D`` pins of another tree's scan flops, and
  off nothing else. Those paths keep the crossing bounds of the functional
  mode (888.9 ps, and 1000 ps between the host and fabric trees), because
  the sign-off command asks for a bound on every crossing. Scan inputs,
  lock-up latches, ports, the slices' pins and every path within one tree
  keep their hold checks. The
  scan shift check (``make check-scan-shift``) shifts every chain with each
  clock port in turn 100 ps behind the other two, which skews every pair
  both ways, and a run with the fabric port 5.5 ns late has to fail.
* Ports count from their own tree's mean arrival, as in ``func``, and the
  scan ports from the host tree. A path from a port to a register of another
  tree, or from a register to a port that counts from another tree, carries
  the 100 ps as clock uncertainty, and the flow repairs hold on it with the
  rest. These are the scan inputs whose chain starts on a core flop and the
  scan outputs whose chain ends on a fabric flop.
* Paths within one tree do not see the skew between ports.

The constraints carry the skew as clock uncertainty between the scan clock
copies, on top of the 8 ps hold and 300 ps setup uncertainty of each clock,
in both directions, so one timing run covers both signs. The top adds
100 ps to every pair of ``scan_clk``, ``scan_host_clk`` and
``scan_fab_clk``. The slice, which sees only its two pins, adds the lag of
the top's ``fab_clk`` pin behind its ``core_clk`` pin as well, as a window
of -26 to 92 ps. The window is the lag measured on T18 in flat timing with
derates (-19.8 to 85.2 ps over the corners and slices), widened by 6 ps each
way and rounded to whole ps. The clock lag check (``make check-clock-lag``)
measures the lag in the same way on the final layouts and fails when it
leaves the window. The table gives its figures on T26 and SL9, over the eight
slices.

======================  =====================  =====================
Corner                  Latest lag             Earliest lag
======================  =====================  =====================
SS                      88.3 ps (u_slice4)     -17.4 ps (u_slice3)
TT                      67.5 ps (u_slice2)     -12.1 ps (u_slice3)
FF                      56.6 ps (u_slice2)     -9.4 ps (u_slice3)
Window                  92 ps                  -26 ps
======================  =====================  =====================

The latest lag is the ``fab_clk`` pin's late arrival less the ``core_clk``
pin's early one, and the earliest lag the reverse. The slice's paths from
its core tree to its fabric tree therefore carry 200 ps of hold uncertainty
(8 + 100 + 92) and 426 ps of setup uncertainty (300 + 100 + 26), and those
from its fabric tree to its core tree 134 ps and 492 ps. The slice's fabric
ports and scan outputs count from its fabric tree, its other ports from its
core tree. The chains run from the core tree to the fabric tree, and the top
times the hop from a chain's last flop to its own scan output.

The table gives the worst hold slack in flat timing in shift between each
pair of trees, with the 100 ps included, on T26 and SL9 (``make checks``).
The skew that a pair tolerates is that slack plus 100 ps. No timed path runs
from the core tree to the host tree.

===========================  ==========  ==========  ==========  ====================
Launch tree to capture tree  SS          TT          FF          Tolerated lag (FF)
===========================  ==========  ==========  ==========  ====================
Core to fabric               +4,924 ps   +4,902 ps   +4,887 ps   4,987 ps
Fabric to core               +4,903 ps   +4,884 ps   +4,876 ps   4,976 ps
Host to core                 +4,943 ps   +4,888 ps   +4,857 ps   4,957 ps
Core to host                 none        none        none        no timed path
Host to fabric               +271.2 ps   +148.6 ps   +71.9 ps    171.9 ps
Fabric to host               +131.1 ps   +52.5 ps    +7.9 ps     107.9 ps
===========================  ==========  ==========  ==========  ====================

Every pair of clock ports therefore tolerates at least 107.9 ps either way
in shift, at every corner. Setup in shift keeps over 3.3 ns of slack with the
skew in its 400 ps uncertainty.

Before the skew was carried, the paths into the ``D`` pins of another tree's
scan flops were timed as hold paths with one clock on all trees. With
100 ps added between the trees, T18 and SL6 missed hold on 912 top ends and
595 slice ends at FF, and flat timing on 3,312, almost all of them on
those pins (run record *SL7, SL8 and T21*).

9.5 Hold closure
----------------

Hold is repaired at both levels by hold buffers that the repair names
``hold<N>``. The slice repairs at its clock stage on placement wires and
again on the global routes, each time to a margin of 6 ps. The top repairs
at its clock stage (2 ps), on the global routes (4 ps) and on the extracted
detailed routes (8 ps), and only at ends that miss the margin. Every stage
repairs at SS and FF in both modes at once.

Each endpoint belongs to one hold class, the first in the tables below whose
start points reach it. The host inputs, the AXI4 and AHB-Lite inputs, the
slice's macro read data and the spine are known by the ports or pins where
their paths start, and their slack is that of the worst path from those
starts. Every other class takes the endpoint's worst path. Scan hops end on a scan input, a lock-up latch or a
scan output and are judged in shift mode. The functional ends in shift
mode, where only paths within one tree reach them (section 9.4), form a
class of their own. On
the slice, the macro read data are the ends reached from ``mem0_rdata`` and
``mem1_rdata``, and the spine covers its ``sp_`` ports of both clocks, among
them the fabric ports of the miss reads and fills. On the top, the macro
read data are the slices' ``mem0_rdata`` and ``mem1_rdata`` pins, and the
spine covers every other slice pin and the ends that the slices' outputs
reach. The slice has no host, AXI4 or AHB-Lite ports.

The figures before repair come from the clock stage's database as its trees
were built, timed on placement wires as that stage prices them. The figures
after repair come from the final database with its SPEF. Each level and
corner is timed in a session of its own, so the port budgets count from the
mean clock arrival at that corner alone. The stages' own reports, which
choose one reference register for all their corners, read the same paths up
to about 4 ps apart. The sign-off command extracts the top again and read its
worst hold 7 ps lower (+1.0 ps in TO1).

A hold buffer is needed at a corner when the worst path through it, in
either mode, would miss hold at that corner without the delay of the hold
buffers on it. That figure is given per corner against the budget, next to
the area of all hold buffers, which is what the layout spends and which
every corner's figure stays below. Figures marked (est.) rest on the SRAMs'
timing view, which is typical only and serves every corner. On the slice
they are the budgets of its macro ports (section 11.2), which were derived
from the same view.

``make hold-report`` writes the tables below from the final databases, and
``make doc-tables`` refreshes them with every other generated table. The
column of misses counts the ends of the class below zero slack before and
after repair.

.. include:: generated/hold_closure.inc

In the slice of SL4, the misses before repair are on the spine inputs at SS,
most of them the fill data from ``sp_fill_data``, and on scan hops at every
corner, the worst being the first flop after ``scan_in``. Of its 2,578 hold
buffers, 2,045 sit on scan hops, and fewer than a hundred of them are needed
at any one corner of the final layout. The rest were placed for the 6 ps
margin. After its setup repair the clock stage found 1,048 ends under that
margin on placement wires, and on the routed layout most of those paths meet
hold without their buffers.

In the top of T9, the host outputs (-40 ps minimum output delay) took the
most hold buffers, 214 ends missing by up to 20.0 ps at FF before repair,
against the estimate of section 11.1 that insertion and clock-to-output
alone would meet them. The host inputs (60 ps minimum input delay) missed
only at SS, by 3.2 ps at 24 ends, and took 223 buffers (0.23%), against the
estimate of about 400 buffers and 1% in section 11.1. The AXI4 inputs missed
at FF (173 ends). The macro read data met hold at every corner before repair, at
both levels, by at least 56 ps (est.), and no buffer was placed on them.
Those figures rest on the SRAM view and on the macro clock lead of
section 9.2, and the paths across the hierarchy are timed flat by
``make check-flat-timing``.

10. Power grid
==============

10.1 Structure
--------------

The slice runs M1 rails with M2 and straps up to M6, and its supply pins are
on M6. The top's own cells are fed by M1 and M2 rails, M5 straps every 5.4 um
and M6 straps every 10.8 um. M7 straps every 10.8 um run over the whole die
and are the only grid layer that crosses the slices. A mesh on M8 and M9
brings the current from the bumps of section 10.3 down to M7. The macros' M4
supply stripes run horizontally in the upright orientations, so each memory
has a grid of its own, with vertical M5 straps across the stripes and
horizontal M6 straps above them, both every 2.7 um, joined to the M7 straps
that cross the memory. The supply connection of every macro is checked on the
routed top.

The mesh straps are 1.6 um wide. Each rail has two straps on every row and
every column of its bumps, 6.25 um either side of the bump's centre, so that
each bump lands on four crossings of its own rail and the mesh keeps an even
pitch of 12.5 um in the order VDD, VDD, VSS, VSS.

The M5 straps of the top's cells run at half the M6 pitch because a memory's
grid keeps the core straps out of a 1 um margin around it. In a trial with
M5 every 10.8 um, the rows beside the north-east corner of the southern
reorder memory ran 10 um of rail to their first strap, and a clock buffer
there dropped 14 mV on VSS. A 16.7 um memory is crossed by one or two M7 straps of each
rail, and the dense M5 and M6 over it shorten the runs to them.

10.2 IR-drop budget
-------------------

The 3% static drop per rail is shared out, 2.0% to the top, from its bumps to
the slice and macro pins, and 1.0% to the slice, from its M6 pins to its
cells. The drops add, because the slice is fed through the top's grid. The
top takes the larger share because its current crosses the die from discrete
bumps, while each slice is fed over its whole area from the M7 straps above
it.

The drops below are those of the sign-off IR analysis at the power of the
testbench's workload run (section 10.4). The slice's drop adds to the top's
at the slice pins.

========================  =======  =======  =================================
Level                     VDD      VSS      Worst instance
========================  =======  =======  =================================
Slice (SO3)               0.49%    0.51%    slice clock buffers
Top, TO1                  2.92%    5.64%    ``u_tag_ram`` on both rails
Top, present grid (TO12)  1.54%    1.05%    ``u_tag_ram`` (VDD), ``u_slice6``
Top and slice, summed     2.03%    1.56%    against 3%
========================  =======  =======  =================================

In TO1 every VSS bump site fell on a column of VDD straps. Each VSS source
was moved 12.4 um sideways onto the nearest VSS strap, where it fed one M9
strap midway between two VSS M8 straps, while every VDD source sat on a VDD
crossing. An analysis of the same layout with the VSS sources on VSS
crossings gave 3.49% on VSS instead of 5.64%. The rest of the drop was in the
west memories, whose grids reached the mesh through M5 straps every 5.4 um,
M6 straps every 10.8 um and a single M7 strap of a rail on some memories.

10.3 Bump plan
--------------

Each rail is fed from square pads of at least 16 um on an array of 50 um, the
chip's bump pitch for this block. The VSS array is offset from the VDD one by
half a pitch in both axes, so both rails have the same pattern and count, and
the nearest neighbours of every pad are pads of the other rail, 35.4 um away.
The phase puts a column of VSS pads over the west memories (x from 2 to
35 um), where two 5 mW reorder memories and the per-tag memory draw the
densest current of the die, and a row of VDD pads across the middle of the
per-tag memory. Every pad lies at least 2 um inside the die.

The arrays are given in the following table, in um from the die's lower-left
corner.

======  ================  =======  =======  ======
Rail    First pad centre  Pitch    Columns  Pads
======  ================  =======  =======  ======
VDD     (35, 50)          50       12       84
VSS     (10, 25)          50       12       84
======  ================  =======  =======  ======

The IR analysis feeds each pad at five points, 3.2 um apart, on each of the
two M9 straps of its rail that lie under it, which is 10 points a pad. A pad
narrower than 14.1 um covers neither strap, and a plan with other positions
or a wider pitch needs the analysis to be run again.

10.4 Power in the analysis
--------------------------

The IR analysis takes the power of every cell from the activity of the
testbench's workload run, at TT. The slice draws 4.04 mW in that run (SO3),
so the eight slices draw about 32 mW. The analysis adds the memory power of
the requirements, given below, to each memory's own power from its Liberty
model (3.2 to 3.4 mW in the workload run), so the memories are analyzed at 5.2
to 8.4 mW each and the top at 179.7 mW (TO12). These memory figures are estimates.

======================  ==========  =========  =======
Macro                   Each        Instances  Total
======================  ==========  =========  =======
``fakeram_256x128``     3 mW        16         48 mW
``fakeram7_256x256``    5 mW        2          10 mW
``fakeram_256x64``      2 mW        1          2 mW
All macros                          19         60 mW
======================  ==========  =========  =======

11. Port budgets
================

11.1 Top
--------

The top's port budgets are input and output delays outside the block. Every
port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. The table
gives the delays and the time they leave inside the block.

=========  ============  ==================  ===================  ===========
Ports      Clock         Input max, min      Output max, min      Left inside
=========  ============  ==================  ===================  ===========
``host_``  ``host_clk``  650 ps, 60 ps       650 ps, -40 ps       350 ps
``axi_``   ``fab_clk``   560 ps, 0 ps        560 ps, 0 ps         690 ps
``ahb_``   ``fab_clk``   625 ps, 0 ps        625 ps, 0 ps         625 ps
=========  ============  ==================  ===================  ===========

The PCIe controller's pipeline sits on both sides of the host port, which
leaves the block 350 ps. A flop stands at each host port, so that time covers
the wire between pin and flop, the clock-to-output or setup, and the
uncertainty. The 60 ps minimum input delay makes each of the 189 host input
bits a hold path. With a ``host_clk`` insertion delay of about 100 ps, each
needs about 50 ps of delay, about two hold buffers, some 400 buffers and about
1% of the top's standard-cell area against its 10% budget (est.). The host
outputs' -40 ps minimum is met by the insertion delay and clock-to-output
alone.

In shift mode the same budgets hold, each from the same tree's mean arrival
as in ``func``: the constraints name the shift clock ``scan_host_clk`` at
``host_clk`` and ``scan_fab_clk`` at ``fab_clk``. The scan ports, 0 ps
minimum and 5 ns maximum each side, count from the host tree as well. The
host tree is the one tree whose registers all lie in the top, so its mean
arrival is the same whether the slices are timed as blocks, as the flow and
the sign-off command time them, or flat. The core tree's mean read flat
takes in the slices' registers and lay 17 ps earlier at FF on T16, which
cost a scan input 7.6 ps of hold in flat timing; the fabric tree's mean
differs in the same way, and its ports meet hold flat at every corner on
T18 (runs T14 to T18). A path from a port to a register of another tree
carries the 100 ps of skew between the clock ports (section 9.4).

``host_cpl_ready`` reaches the 296 completion output registers through a
buffer tree and a hold multiplexer at each register. Their clock gate opens on
registered state alone, because the gate clocks about 200 ps ahead of the
registers, and its clock-gating check could not take an input that arrives
650 ps into the cycle.

11.2 Slice
----------

A slice port delay is the part of its path that lies outside the slice,
which is the spine wire and the top's register at the far end, or the wire to
a data macro and the macro itself. Delays count from the mean clock arrival
at the slice's registers, because the top's branch to each slice is balanced
to the slice's insertion delay. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. In shift the scan clock drives
the same trees, so the functional budgets also hold in that mode. The
constraints set the delays in the table, which gives each as a share of the
period of its clock.

================  ============  ====================  ====================  ==========================================
Ports             Clock         Input max, min        Output max, min       Signals
================  ============  ====================  ====================  ==========================================
Spine, core       ``core_clk``  533 ps (60%), 20 ps   533 ps (60%), 0 ps    ``sp_req_``, ``sp_ret_``, ``sp_evt_``,
                                                                            ``sp_cfg_``, ``core_rst``
Spine, fabric     ``fab_clk``   750 ps (60%), 20 ps   750 ps (60%), 0 ps    ``sp_ar_``, ``sp_fill_``, ``fab_rst``
Macro read data   ``core_clk``  250 ps (28%), 90 ps                         ``mem0_rdata``, ``mem1_rdata``
Macro inputs      ``core_clk``                        175 ps (20%), -25 ps  ce, we, addr and wdata of ``mem0_`` and
                                                                            ``mem1_``
Scan, func        ``core_clk``  533 ps (60%), 20 ps   533 ps (60%), 0 ps    ``scan_in``, ``scan_out`` (outputs also
                                                                            against ``fab_clk``)
Scan, shift       ``scan_clk``  5 ns (50%), 0 ps      5 ns (50%), 0 ps      ``scan_in``, ``scan_out``
================  ============  ====================  ====================  ==========================================

The spine budget gives the top 60% of the period and the slice 40%, because
the top's part of a spine path holds the long wire. For a line request from
the splitter in the west region to a slice of the east column, the top's part
is its register's clock-to-output of about 70 ps, about 520 um of repeated
spine wire at about 40 ps per 100 um (210 ps), about 20 ps of the 100 ps
hierarchy skew that the slice's own 80 ps leaves, and about 80 ps for detours
in the congested band. That is about 380 ps (est.), and the 533 ps budget
leaves the top about 150 ps more for its repair buffers. The slice's part is
an edge flop and the wire to its pin, or a pin wire and the setup of an edge
flop, which fits in 356 ps less the setup uncertainty. Two inputs are not
registered first. ``sp_ret_grant`` drives the enable of the return register,
about 300 flops, through three buffer levels, and ``sp_ar_ready`` drives the
AR valid register. The fabric ports cross the same distance from the east
region and take the same 60%, which leaves both sides slack at 1.25 ns. With
these budgets the routed slice closes setup by +42.6 ps at SS and hold by
+5.9 ps at FF (SO1).

The minimum input delay of 20 ps takes credit for part of the top's
clock-to-output, which is about 33 ps at FF (est.). The minimum output delay
of 0 ps asks the slice to hold its outputs only up to its own clock edge. Of
the balancing error between the top's branch and the slice, up to 20 ps of
the hierarchy skew, the budgets therefore cover about 13 ps on inputs and none
on outputs. Hold on the spine paths is closed by flat timing across the
hierarchy (``make check-flat-timing``). On T26 and SL9 every path into or
inside a slice meets hold in both modes at every corner, shift included with
the skew of section 9.4 (own checks on T26).

The macro budgets follow from the lead window of section 9.2 and the
abstracts, and are estimates. Read data arrives at most 218 ps after a macro
clock that leads by at least 25 ps, plus about 20 ps of wire, which is
213 ps. The 250 ps budget also covers the 10% late derate of the macros'
typical-only timing view (about 22 ps). Read data arrives at least 196 ps
after a clock that leads by at most 100 ps, which is 96 ps, and the budget
takes 90 ps of it. Macro inputs must arrive 50 ps before a clock that may lead
by 100 ps, which is 150 ps, so the 175 ps budget leaves about 25 ps for the
wire outside the slice. The wire to the address pins, up to about 95 um, is
nearer 90 ps (est.), which the slice's side covers, because its part of the
path is one flop and the wire to its pin. Macro inputs must hold 50 ps past a
clock that leads by at least 25 ps, which is the -25 ps minimum. Flat timing
across the hierarchy checks the real paths.

In the functional mode the scan ports take the core spine budget, because the
chain ends meet top flops beside the spine ports. ``scan_out`` is timed
against both clocks, because a chain may end on a flop of either tree. In
shift, scan data takes half of the 10 ns period on each side of the slice.

12. Sizing
==========

12.1 Miss entries
-----------------

The size parameter is ``MISS_ENTRIES``, the miss entries per slice, with a
range of 4 to 12. It is a localparam of ``cmb_pkg``, because a hardened block
is instantiated without parameter overrides. The miss request queue and the
completed-fill queue have ``MISS_ENTRIES`` entries, rounded up to a power of
two for ``cmb_async_fifo``. The 4-bit entry field of the AXI ID covers the
whole range.

``MISS_ENTRIES`` is 4. It was set after the first synthesis with scan flops
(Y1) to the value within its range that brings the total nearest the planned
194,000 cells. No logic was added or removed to reach the total.

12.2 Cell counts
----------------

Y1 synthesized both levels at four sizes, with every flop of a type that has a
scan twin. The counts are these.

============  ===========  ==========  ====================
Miss entries  Slice cells  Top cells   Eight slices and top
============  ===========  ==========  ====================
4             19,519       41,906      198,058
5             21,256       41,906      211,954
6             22,091       41,906      218,634
8             24,441       41,529      237,057
============  ===========  ==========  ====================

Four entries give 198,058 cells, the total nearest 194,000. One step of
``MISS_ENTRIES`` moves the total by 6,680 to 13,896 cells. The plan had
estimated 22,000 cells per slice and 18,000 for the top's own logic. The slice
comes out below its estimate because its fill buffer of two 256-bit beats per
entry falls from 4,096 flops at eight entries to 2,048 at four. The top comes
out above, mostly through storage in flops that the estimate did not count,
namely the completion FIFO (16 beats of 298 bits, 4,768 flops), the command
FIFO and the slot state of the reorder buffer.

The slice of the final RTL synthesizes to 19,590 cells, 8,846 of them
registers, and is routed with 24,217 cells (SL9). The top's own logic
synthesizes to 35,053 cells, 12,469 of them registers, and is routed with
50,389 cells (T26). After synthesis the eight slices and the top hold
191,773 cells together (SL9 and T26).

13. Sign-off status
===================

Both levels have a whole sign-off run on their final layouts from one commit,
fcadcf5: SO15 for the slice on SL9 and TO12 for the top on T26. Both end in
SIGNOFF PASS. The table gives the results.

========================  =================  ==========================
Check                     Slice (SO15)       Top (TO12)
========================  =================  ==========================
Verdict                   SIGNOFF PASS       SIGNOFF PASS
Setup, hold               +34.8 ps, +4.1 ps  +43.0 ps, +5.1 ps
Line and branch coverage  99.6 %, 99.6 %     99.9 %, 99.9 %
DRC, router               0, 0               0, 0
LVS                       Pass               Pass
Equivalence, RTL          Proved             Proved
Mutants caught            96.7 %             96.7 %
Static IR drop            0.50 %             1.54 % (VDD), 1.05 % (VSS)
Port buffers              Pass               Pass
========================  =================  ==========================

LVS traces the metal to the cell pins, because the kit has no device
extraction. The DRC deck checks a sample of windows in each run, and further
draws widen it (``--seed``); the README gives the share of windows checked.
Every one of the project's own checks passes on T26 and SL9
(``make checks``), and the sign-off configuration's pending list holds no
sign-off check.
