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

Figures marked (est.) are estimates. They rest on hand counts, on the first
floorplan, or on the SRAM abstracts, which give one set of timing and power
figures for all corners. Cell counts and areas are replaced by those of the
first synthesis with scan flops.

1. Levels, clocks and modes
===========================

1.1 Levels
----------

The design is signed off at two levels, named after their modules. The slice
is hardened once and placed eight times.

=====  ===============  ============================================  ==================
Level  Module           Contents                                      Cells (est.)
=====  ===============  ============================================  ==================
Top    ``cmb_cache``    Host interface, splitter, per-tag state,      18,000 of its own
                        reorder buffer, return net, AXI4 read
                        master, AHB-Lite registers, reset control,
                        19 SRAM macros
Slice  ``cmb_slice``    Tag array, hit pipeline, miss entries, fill   22,000 each
                        engine, return stage
=====  ===============  ============================================  ==================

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
``scan_clk``  100 MHz    10 ns      300 ps       8 ps         Scan shift only
============  =========  =========  ===========  ===========  ==========================================

1.3 Modes
---------

There are two modes, ``func`` and ``shift``. In ``shift`` the SoC clock
controller drives every clock port of the block from the shift clock, so the
shift constraints create one clock ``scan_clk`` whose sources are all clock
ports of the level, and hold ``scan_en`` at 1 by case analysis. In ``func``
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
clock, so ``host_req_ready`` and ``host_wn_ready`` fall, no new completion
starts and no new AR is issued. The eight-cycle delay before the traffic logic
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
the width in every domain.

==============  ===============
Reset           Minimum pulse
==============  ===============
``host_rst_n``  2.00 ns
``core_rst_n``  1.78 ns
``fab_rst_n``   2.50 ns
==============  ===============

2.5 State kept across a reset
-----------------------------

Any one reset clears the traffic state of all three domains. It invalidates
the tag array and drops every request that was accepted and had not started on
``host_cpl_``, which the transaction layer sees as completion timeouts. Three
kinds of state are kept.

* The AHB-Lite registers reset only with ``fab_port_rst``. The core uses the
  window base and size directly as quasi-static values, qualified by the
  enable, which crosses through a ``cmb_sync``. After a host or core reset
  alone the core sees the enable again within four core cycles of leaving
  reset, with no register write.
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
``cmb_return_net``         Top    core           Grants slices and carries the beats that each read
                                                 needs to the reorder buffer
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

Line requests enter a queue of ``REQ_QUEUE_DEPTH`` (4) entries, under credits
held by the top. The tag array holds four ways of 32 sets in flops, each with a
valid bit and an 18-bit tag, and the tag compare and way select take one
cycle. A hit reads its two beats from the data pair in consecutive cycles and
holds them for the return net.

A miss allocates one of ``MISS_ENTRIES`` miss entries and queues its read in
the miss request queue, an asynchronous FIFO to the fabric domain. Fill beats
are written into a two-beat buffer per miss entry in the fabric domain. Once
both beats are in, the entry number crosses to the core in a second
asynchronous FIFO, and the fill engine reads the buffer in the core domain,
writes the line into the data pair unless the entry is stale, and returns it to
each merged reader. The buffer is read only after its entry number has
crossed, so the data needs no synchronizer.

4. Ordering and hazards
=======================

4.1 Commands
------------

Reads and write-notifies share the command FIFO, so their host-clock order
reaches the slices. A notify and a read transferred in the same host cycle are
ordered notify first. Each line request travels to its slice in one in-order
channel. The transaction layer raises a notify only once its write is visible
to NoC reads, and presents no later read to the window until the notify of
every earlier write has been accepted. With that rule no read returns data
older than a write that preceded it.

4.2 Line rules
--------------

The slice applies these rules to each line.

* A notify to a valid line clears it.
* A notify to a line with a fill outstanding makes that miss entry stale.
  Readers merged before the notify receive the fill data, the line is not
  installed, and a later read of the line waits until the stale fill has
  completed and then misses.
* A read of a pending line merges into its miss entry, up to four readers an
  entry.
* A victim is chosen round robin within the set, and a way with a fill
  outstanding is not chosen until that fill completes.
* A fill is forwarded and installed only once both of its beats have
  returned. An error response on either beat installs nothing and returns the
  line to every merged reader with error status.
* A read that finds a pending line with four readers, no free miss entry, or a
  set whose four ways all have fills outstanding waits at the slice input and
  stalls the requests behind it.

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
the enable at 0, every slice reports ``sp_cfg_idle``, and the splitter,
reorder buffer, return net and completion FIFO are empty. The NoC base is used
only in the fabric domain when an AR is formed, so it cannot change under a
miss in flight.

Disabling makes every busy miss entry stale, so no fill issued under the old
window is installed. A miss allocated while its slice sees the enable at 0 is
stale from the start, because reads accepted before the disable can reach a
slice after it. Reads that arrive while the cache is disabled complete with
Unsupported Request. Enabling invalidates every line, and the splitter passes
the first read after an enable only once every slice has seen the enable.

4.4 End of a request on error
-----------------------------

The first line of a request that returns with error status ends the request
(section 5.3). Lines of the request that have not yet returned are discarded
when they arrive, and their slots are held until then, so that a late line
cannot land in a slot that has been allocated again.

4.5 Model checking
------------------

The rules of this section are model-checked with two Murphi models, run by
``make model``. The message model (``model/cmb_messages.m``) holds two reads
and one notify to one line, two slices, fills returned in either order, and
one disable with a window move. The pipeline model
(``model/cmb_slice_pipe.m``) steps the slice cycle by cycle with its tag
array, miss entries, merge slots and the stalls of section 4.2. Both check
data (no stale line after a notify or a window move), order (pieces of a
request in address order, no read passing an earlier notify) and deadlock.
Three rules came out of writing the message model. They are the stale misses
while disabled and the enable reaching the slices before the splitter
(section 4.3), and the slots held after an error end (section 4.4).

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

5.3 Status-only beats
---------------------

A read that is outside the window or malformed, or arrives while the cache is
disabled, completes with one Unsupported Request beat. When a line returns
with error status, the piece that holds it and every later piece of the
request are replaced by one Completer Abort beat with ``sop``, ``eop`` and
``last`` set. Earlier pieces have already left as successful completions,
which PCIe allows.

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
Slice return register, return net                              2
Second line of a two-line piece                                1
Reorder buffer write and read                                  2
Completion FIFO write                                          1
Completion FIFO synchronizer and phase, read, output register               5
Total, first piece of two lines                                15           7
Total, first piece of one line (bypass)                        12           7
=============================================================  ===========  ===========

The second line of a two-line piece leaves the splitter one cycle after the
first. It lies in another slice, and the return net grants that slice so that
its first beat follows the first line's last beat directly, so the piece is
complete one cycle after a single line would be. A one-line piece bypasses the reorder buffer and saves two cycles.
The spare core cycle is kept for a second return-net stage in case the east
columns need one.

6.2 Throughput
--------------

Back-to-back hits must return one beat per host cycle (1.0 G beats/s). The
rate is promised for naturally aligned reads of 512, 64 and 32 bytes. At
1.125 GHz it is 1.0 / 1.125 = 0.89 beats per core cycle. The table gives the
load on each shared resource at that rate.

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

The testbench measures the rate on back-to-back hit reads of 512, 64 and 32
bytes with ``host_cpl_ready`` held at 1 and the slices finishing in a
staggered order. It prints ``FIGURE sustained_hit_beats_pct`` as the lowest of
the three (completion beats per 100 host cycles in each steady window) and each
size's figure beside it. The goal is 100.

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
Channels between neighbouring slices are at most 10 um wide and hold no top
cells. The spine band is the top's placement region for the request bus, the
return net, the fill bus and the AR paths. The west region holds the host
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

The slice outline is derived from its cell area at 58% utilization and an
aspect ratio of 2:1.

========================  ==============================================
Quantity                  Value
========================  ==============================================
Cells                     22,000 (est.)
Mean cell area            0.155 um2 (est.)
Cell area                 3,400 um2 (est.)
Core area at 58%          5,860 um2 (est.)
Outline at 2:1            about 110 x 55 um, 204 rows of 0.27 um (est.)
========================  ==============================================

The mean cell area is a placeholder. The flop count of section 12.2 puts the
cell area nearer 4,600 um2, which would give an outline of about 126 x 63 um
and a die of about 640 x 345 um (est.). The first synthesis with scan flops
decides.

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
upright beyond its macro edge, centred on the slice's width, with their pin
edges facing each other across a strip of about 26 um. Their orientations are
these.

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
macro-edge pins. The strip's width is set by those 532 pins. Half of them on
M5 at two tracks (0.096 um) take 25.5 um, and the other half on M3 at two
tracks (0.072 um) take 19.2 um of the same span. The vertical tracks of M3, M5
and M7 in 26 um (about 1,660) carry the 532 wires at about a third of their
capacity. The rest of each macro row, about 50 um beside each pair, is blocked
for placement except for decoupling and fill cells.

The reorder-buffer macros and the per-tag macro lie against the west edge of
the die, placed MY so that their pins face east toward the host logic.
``u_rob_ram0`` is in the north-west corner with ``u_tag_ram`` below it, and
``u_rob_ram1`` in the south-west corner, which leaves the west edge of the
spine band free for the host pins.

8.4 Die
-------

The die follows from the slice outline, the macro rows, the spine band and the
two end regions.

=========  ===================================================  ==========================
Direction  Parts                                                Size (est.)
=========  ===================================================  ==========================
Width      West region 70, four slices of 110, three channels   575 um
           of 10, east region 35
Height     Two macro rows of 84, two slices of 55, spine        328 um, die about 330 um
           band 50
=========  ===================================================  ==========================

The west region is one reorder macro (33.25 um) wide plus about 37 um for the
host logic. The east region holds the AXI4 and AHB-Lite logic and their pins.

The spine band's height is set by the wires at its west end. The design review
counted about 930 there against about 1,130 usable M4 and M6 tracks in 45 um.
The band is taken to about 50 um, which gives about 1,250 usable tracks
(est.), to leave room for repair and clock wiring. Its final height comes from the global-route congestion of the
first placement.

8.5 Pins and layers
-------------------

Top pins use M4 and M6, the horizontal layers, on the west and east edges of
the spine band. At two tracks on each layer a 50 um edge has about 900 sites,
for 507 signals on the west edge and 421 on the east edge. The slice's pins use
the vertical layers M5 and M3. Its 673 spine signals are spread along the
spine edge, where M5 at three tracks (0.144 um) gives 764 sites in 110 um, and
its macro pins lie within the strip's span (section 8.3). The slices route on
M1 to M6 and the top on M1 to M7. The top's wires cross the slices on M7 only.

9. Clock trees and scan
=======================

9.1 Core clock
--------------

The top builds ``core_clk`` as a trunk along the spine band from the clock pin
on the west edge, with a tap for each slice column and one branch to each
slice's clock port and to each macro pair. The slice's tree is built inside
the slice, and the top's branch to each slice is balanced to the slice view's
insertion delay. The trunk to the east column is about 480 um long and takes
about 200 ps at about 40 ps per 100 um, and a slice tree of four or five
buffer levels over about 10,000 flops takes about 200 ps (est.). About 200 ps
of the 600 ps insertion budget is then left.

Each macro pair's clock comes from a buffer in its strip, placed at the far
end next to both clock pins and reached from the trunk over the slice on M7.
The clock pins are then driven over a short wire and meet the 60 ps
clock-slew limit. A second buffer at the strip's slice end is added where the
M7 run over the slice needs one. The reorder-buffer and per-tag macros are
clocked from the west end of the trunk.

9.2 Macro clock lead
--------------------

The macro clock pins lead the slice's macro-edge registers by at least 25 ps
at FF and at most 100 ps at SS. The macro branch is mostly M7 wire, whose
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

A chain holds about 5,500 flops, 5,100 from its slice and 400 from the top
(est.), so one load takes about 55 us at 100 MHz. Shift has 10 ns for setup,
and hold across a change of tree is covered by the lock-up latch.

10. Power grid
==============

10.1 Structure
--------------

The slice runs M1 rails with M2 and straps up to M6, and its supply pins are
on M6. The top adds M7 straps over the slices and a mesh on M8 and M9. The
macros' M4 supply stripes run horizontally in the upright orientations, so the
top's macro grids use vertical M5 straps across them, with vias down to the
stripes. The supply connection of every macro is checked on the routed top.

10.2 IR-drop budget
-------------------

The 3% static drop per rail is shared out, 2.0% to the top, from its sources
to the slice and macro pins, and 1.0% to the slice, from its M6 pins to its
cells. The drops add, because the slice is fed through the top's grid. The
top takes the larger share because its current crosses the die from discrete
sources, while each slice is fed over its whole area from the M7 straps above
it. The design review estimated about 150 to 170 mW in all, a drop of about
2.0 to 2.2% across the top on a die of 0.127 mm2, and about 0.2% in the slice
(finding R11). The present die of about 0.19 mm2 has about 76 sources per rail
instead of about 51, so each carries two thirds of the current, and the top's
drop is expected near 1.4% (est.).

10.3 Sources and macro power
----------------------------

The top's sources are points on the M9 straps at the 50 um bump pitch, one set
per rail, as the integration notes state. IR analysis adds the macro power
below to the cell power from the activity of the testbench's workload run.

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

11.2 Slice
----------

A slice port delay is the part of its path that lies in the top, the spine
wire and the top's register at the far end. Delays are measured from the clock
edge as it reaches the slice's flops, because the top's branch to each slice
is balanced to the slice's insertion delay. The table gives them as shares of
the clock period.

================  ===========  ====================  ====================  ==========================================
Ports             Clock        Input max, min        Output max, min       Signals
================  ===========  ====================  ====================  ==========================================
Spine, core       core_clk     40% (356 ps), 0 ps    40% (356 ps), -20 ps  ``sp_req_``, ``sp_ret_``, ``sp_evt_``,
                                                                           ``sp_cfg_``, ``core_rst``
Spine, fabric     fab_clk      40% (500 ps), 0 ps    40% (500 ps), -20 ps  ``sp_ar_``, ``sp_fill_``, ``fab_rst``
Macro read data   core_clk     25% (222 ps), 90 ps                         ``mem0_rdata``, ``mem1_rdata``
Macro inputs      core_clk                           30% (267 ps), -25 ps  ce, we, addr and wdata of ``mem0_`` and
                                                                           ``mem1_``
Scan              scan_clk     40% (4 ns), 0 ps      40% (4 ns), 0 ps      ``scan_in``, ``scan_out``
================  ===========  ====================  ====================  ==========================================

The core spine budget adds up the top's part of a path (est.): the top
register's clock-to-output of about 70 ps, up to about 450 um of repeated
spine wire from the west region to the far slice at about 40 ps per 100 um
(180 ps), about 20 ps of the 100 ps hierarchy skew that the slice's own 80 ps
leaves, and about 80 ps for detours in the congested band. That is about
350 ps, 40% of the core period, and leaves the slice 533 ps less uncertainty.
The longest input path in the slice is ``sp_ret_grant``, which drives the
enable of the return register, about 300 flops, through three buffer levels.
The output budget has the same wire and skew, with about 60 ps for the return
net's merge or the grant arbiter and about 20 ps of setup. The fabric ports
cross the same distance from the east region and take the same 40%, which
leaves both sides slack at 1.25 ns.

The minimum input delay of 0 ps gives the slice no credit for the top's
clock-to-output (about 33 ps at FF), which covers the 20 ps balancing error
between the top's branch and the slice. The minimum output delay of -20 ps
asks the slice to hold its outputs 20 ps past its edge for the same error at
the top's capture flops, which the edge flops do without buffers.

The macro budgets follow from the lead window of section 9.2 and the
abstracts, and are estimates. Read data arrives at most 218 ps after a macro
clock that leads by at least 25 ps, plus about 20 ps of wire (213 ps), and at
least 196 ps after a clock that leads by at most 100 ps (96 ps). Macro inputs
must arrive 50 ps before a clock that may lead by 100 ps, over up to about
95 um of wire to the address pins (about 90 ps), which is 240 ps. They must
hold 50 ps past a clock that leads by at least 25 ps, which is the -25 ps
minimum. Flat timing across the hierarchy checks the real paths.

12. Sizing
==========

12.1 Miss entries
-----------------

The size parameter is ``MISS_ENTRIES``, the miss entries per slice (default 8,
range 4 to 12). It is a localparam of ``cmb_pkg``, because a hardened block is
instantiated without parameter overrides. The miss request queue and the
completed-fill queue have ``MISS_ENTRIES`` entries, rounded up to a power of
two for ``cmb_async_fifo``. The 4-bit entry field of the AXI ID covers the
whole range. After the first synthesis with scan flops, ``MISS_ENTRIES`` is set
within its range to bring the total nearest 194,000 cells. If the count is
still off, the estimates here are corrected, and no logic is added or removed
to reach them.

12.2 Cell and flop estimates
----------------------------

The cell targets are 22,000 per slice and 18,000 for the top's own logic,
194,000 in all. The slice's flops at ``MISS_ENTRIES`` = 8 are estimated below.

======================================================================  ============
Group                                                                   Flops (est.)
======================================================================  ============
Tag array (128 lines of 18-bit tag and valid bit), replacement state    2,500
Request queue and input register                                        320
Hit pipeline registers                                                  140
Miss entries (8 of about 195 bits)                                      1,560
Fill buffer (8 entries of two 256-bit beats)                            4,120
Fill input register, miss request and completed-fill queues             600
Macro-edge registers (address, control, write and read data)            530
Return stage                                                            470
Total                                                                   10,240
======================================================================  ============

Each miss entry adds about 700 flops, mostly fill buffer, and about 1,100
cells per slice, so one step of ``MISS_ENTRIES`` moves the total by about
9,000 cells (est.). With about 10,200 scan flops of 0.36 um2 (``SDFHx1``) and
about 12,000 other cells of about 0.075 um2, the slice's cell area comes to
about 4,600 um2 (est.), above the placeholder of section 8.2.
