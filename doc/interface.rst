=======================================
CMB read cache: interface specification
=======================================

The CMB read cache (``cmb_cache``) answers host reads of the Controller Memory
Buffer window from eight address-interleaved slices of cached 64-byte lines and
reads missing lines from DRAM over one AXI4 read port. This document gives
every port, field and register, and the outcome of every case in which two
requests meet on one address or resource. Sizes are those of the package
``cmb_pkg``. The internal boundary of the hardened slice (``cmb_slice``) is in
section 10.

1. Clocks and resets
====================

The four clocks are asynchronous to one another. The table gives each clock's
frequency and the ports that it times.

=============  ==========  ==========================================
Clock          Frequency   Ports timed
=============  ==========  ==========================================
``core_clk``   1.125 GHz   none (slices, macros, splitter, reorder)
``host_clk``   1.0 GHz     ``host_req_*``, ``host_wn_*``, ``host_cpl_*``
``fab_clk``    800 MHz     ``axi_*``, ``ahb_*``
``scan_clk``   100 MHz     ``scan_*`` (shift mode only, on every clock port)
=============  ==========  ==========================================

In shift mode the constraints name the shift clock ``scan_host_clk`` at
``host_clk`` and ``scan_fab_clk`` at ``fab_clk``, so that the host, AXI4 and
AHB-Lite ports keep their functional budgets against their own clock trees.

Each domain has an active-low reset input (``host_rst_n``, ``core_rst_n``,
``fab_rst_n``) that may assert and release at any time, asynchronously to every
clock. A reset pulse must be at least four cycles of its own domain's clock
long and at least 1.5 ns. The block's flops have synchronous resets only, so
a port's outputs reach their reset values within four cycles of its own
reset's assertion, while the reset is still low.
A longer pulse may end at any time. The effects of a reset are given in
section 9.

2. Host request port
====================

A read is transferred in a cycle of ``host_clk`` in which ``host_req_valid``
and ``host_req_ready`` are both 1. Once valid is raised, the header must stay
unchanged until the transfer. The header fields are these.

==============  ===========  ====================================================
Field           Bits         Meaning
==============  ===========  ====================================================
address         [63:0]       Byte address of the first byte. Bits [1:0] must be 0
length          [73:64]      Bytes to read, a multiple of 4 from 4 to 512
tag             [81:74]      Request tag, 0 to 255
attributes      [84:82]      Attr[2:0] of the request, returned unchanged
traffic class   [87:85]      TC of the request, returned unchanged
reserved        [127:88]     Ignored
==============  ===========  ====================================================

A request is *in the window* when the cache is enabled (section 8) and
``WIN_BASE <= address`` and ``address + length <= WIN_BASE + 4096 * WIN_SIZE``.
A request that is not in the window, or that has a malformed address or length,
completes with one Unsupported Request beat (section 4.3).

The line address of a byte is its offset from ``WIN_BASE`` divided by 64. Line
bits [2:0] select the slice, bits [7:3] the set, and bits [25:8] form the tag.

A request whose tag equals the tag of an earlier request that has not yet sent
its last completion beat waits until that beat has been sent, and then proceeds.
Requests behind it wait too.

3. Write-notify port
====================

A write-notify is transferred in a cycle of ``host_clk`` in which
``host_wn_valid`` and ``host_wn_ready`` are both 1. ``host_wn_line[57:0]`` is
bits [63:6] of a host byte address. A notify whose line is in the window
invalidates that line in the cache (section 7). A notify in the window takes
effect whether or not the cache is enabled. While the cache is disabled, the
window is the one in force when it was last enabled, and before the first
enable no notify has an effect. A notify outside the window is accepted and
has no effect.

A notify and a read transferred in the same cycle are ordered notify first.
Otherwise they are ordered by the cycle of their transfer. ``host_wn_ready``
is 1 in every cycle in which ``host_req_ready`` is 1, so a read is never
transferred ahead of a notify presented in the same cycle. A notify held
valid is transferred as soon as the block can take one command, whatever
reads are presented.

4. Completion port
==================

4.1 Beats
---------

Completion data leaves in beats of 32 bytes on ``host_clk``. A beat is
transferred in a cycle in which ``host_cpl_valid`` and ``host_cpl_ready`` are
both 1. Once valid is raised, every ``host_cpl_*`` output stays unchanged
until the transfer. The table gives the fields.

=========================  =====  ==========================================================
Port                       Bits   Meaning
=========================  =====  ==========================================================
``host_cpl_data``          256    The 32-byte-aligned block that holds the beat's bytes, byte
                                  *i* of the block in bits [8i+7:8i]
``host_cpl_tag``           8      Tag of the request
``host_cpl_status``        3      000 Successful Completion, 001 Unsupported Request,
                                  100 Completer Abort
``host_cpl_poison``        1      1 only on the beats that finish a piece cut by a reset
                                  (section 9)
``host_cpl_attr``          3      Attributes of the request
``host_cpl_tc``            3      Traffic class of the request
``host_cpl_lower_addr``    7      Bits [6:0] of the address of the first byte of the piece
``host_cpl_byte_count``    10     Bytes from the first byte of the piece to the end of the
                                  request
``host_cpl_sop``           1      First beat of a piece
``host_cpl_eop``           1      Last beat of a piece
``host_cpl_last``          1      Last beat of the request
=========================  =====  ==========================================================

Bytes of a beat outside its piece carry no meaning. Tag, status, attributes,
traffic class, lower address and byte count are the same on every beat of a
piece. Poison can rise within a piece, on the beats that finish a piece cut by
a reset (section 9).

4.2 Pieces
----------

A successful request is completed in pieces. The pieces are the parts of the
request that lie in one naturally aligned 128-byte block, so a request of 512
aligned bytes has four pieces of 128 bytes and a request of 64 bytes at offset
96 has two pieces of 32 bytes. A piece has as many beats as the 32-byte blocks
that it touches.

The beats of one piece leave back to back, with no beat of another request
between them. ``host_cpl_valid`` stays 1 from a piece's first beat to its
last. The pieces of one request leave in address order. Pieces of different
requests may leave in any order. A piece is started only when every line that
it touches has returned from its slice.

4.3 Status-only beats
---------------------

A request that is not in the window, or is malformed, completes with exactly one
beat with status Unsupported Request, ``sop``, ``eop`` and ``last`` set, lower
address and byte count of the whole request.

When a line of a request returns with an error (section 6.2), the piece that
holds it, and every later piece of the request, is replaced by one beat with
status Completer Abort, ``sop``, ``eop`` and ``last`` set, with the lower
address and byte count of the replaced piece. The pieces before it still
leave as successful completions, in address order, before the Completer Abort
beat, whichever line returns first. The reorder-buffer slot of a line that is
still outstanding when its request ends is held until the line returns, and
the line is then discarded.

4.4 Latency and rate
--------------------

A read that hits in every line, with no other traffic in the cache and
``host_cpl_ready`` held at 1, sends its first beat no later than 16 core_clk
cycles plus 7 host_clk cycles after its transfer on ``host_req_``.

Within one slice, reads of one beat that wait behind one another are looked
up one per core_clk cycle, hits and misses alike, and a miss that finds a free
miss entry does not wait for its AXI read to be issued. So when a read that
waited at the slice input (section 6.1) hits, the *n*-th one-beat read behind
it in that slice, if it hits too, sends its first beat no later than *n*
core_clk cycles plus one host_clk cycle, or *n* host_clk cycles if that is
later, after the first beat of the read that waited, with no reads in other
slices and ``host_cpl_ready`` held at 1.

Back-to-back reads that hit, of 512, 64 or 32 bytes each, naturally aligned
to their size, with ``host_cpl_ready`` held at 1, leave one beat in every
host_clk cycle in the steady state in two cases. Reads of one size keep this
rate whichever slices they fall in, also when every read falls in one slice,
such as 32-byte reads of the two halves of one line in turn. Reads of mixed
sizes keep it when they spread evenly over the slices. Whichever slices they
fall in, reads of mixed sizes leave at least 75 beats in 100 core_clk cycles
(specification, section 3.5).

5. AXI4 read port
=================

Misses read whole lines from the NoC over AXI4 on ``fab_clk``. Every read is a
burst of two beats of 32 bytes. The AR channel has the ports below. Its other
fields are constant and are given in the integration notes.

=================  =====  ==============================================
Port               Bits   Meaning
=================  =====  ==============================================
``axi_arvalid``    1      Read address valid
``axi_arready``    1      Read address ready
``axi_arid``       7      {slice[2:0], miss entry[3:0]}
``axi_araddr``     40     ``NOC_BASE + 64 * line address``, modulo 2^40
=================  =====  ==============================================

The R channel has ``axi_rvalid``, ``axi_rready``, ``axi_rid[6:0]``,
``axi_rdata[255:0]``, ``axi_rresp[1:0]`` and ``axi_rlast``. Beat 0 of a read
carries bytes 0 to 31 of the line and beat 1, with ``rlast``, bytes 32 to 63.
Beats of different IDs may return in any order and may interleave.
``axi_rready`` falls within four fabric cycles of ``fab_rst_n`` falling, rises
within four of it rising, and is 1 in every other cycle. A response of OKAY or
EXOKAY is a success, SLVERR or DECERR an error.

No ID is issued again until both beats of its previous read have returned.
Once ``axi_arvalid`` is 1, it and the AR fields stay unchanged until
``axi_arready``.

6. Line handling
================

6.1 Hits and misses
-------------------

Each slice holds 128 lines in four ways of 32 sets, with a valid bit and a tag
per way. A read of a valid line is a hit. A read of a line with a miss
outstanding merges into that miss entry, up to four readers an entry. Any other
read allocates one of ``MISS_ENTRIES`` miss entries and issues one AXI read.
Its victim is chosen round robin within the set. Each set keeps a pointer to
the way after its last victim, and the victim is the first way from the
pointer whose line has no fill outstanding, whether that line is valid or not.
Misses of one set looked up in consecutive cycles take their ways in the same
order as misses further apart. A read that finds no free miss entry, a pending
line with four readers, or a set whose four ways all have fills outstanding,
waits at the slice input and stalls the requests behind it in that slice.

6.2 Fills
---------

A fill is used only once both of its beats have returned. A fill with a success
response on both beats is written into the line's way, unless its entry is
stale, and is returned to every reader merged into the entry. A fill with an
error response on either beat installs nothing, leaves the way invalid, and
returns the line with error status to every merged reader.

7. Ordering and collisions
==========================

The table gives the outcome of every case in which requests meet on one
address or resource.

==========================================  ========================================================
Case                                        Outcome
==========================================  ========================================================
Two reads of one line                       Both get the line's data. The second hits, or merges
                                            into the first's miss entry.
Reads of different requests                 Completions may leave in any order.
Lines of one request in different slices    Pieces leave in address order whatever order the
                                            lines return in.
Notify to a valid line                      The line is invalidated. Later reads miss.
Notify to a line with a fill outstanding    The miss entry becomes stale. Readers merged before
                                            the notify get the fill's data. The line is not
                                            installed. A read after the notify waits until the
                                            stale fill completes, and then misses.
Notify and read in one cycle                The notify is ordered first, so the read never
                                            returns data from before the write.
Read after a notify to its line             Never returns data older than the notify.
Two requests with one tag                   The second waits until the first's last beat leaves.
Victim choice against a pending fill        A way with a fill outstanding is never chosen.
Fills returning in any ID order             Each fill goes to its own entry. Order is free.
Fill error on either beat                   Nothing is installed. Each merged reader's request
                                            ends with a Completer Abort beat.
Disable with misses outstanding             Every busy miss entry becomes stale. Its readers get
                                            the data. Nothing it returns is installed.
Notify while disabled                       The line is invalidated, and a pending miss of it
                                            becomes stale.
Read of a line with a stale fill            The read never merges into a stale entry, whatever
                                            made it stale. It waits until the stale fill has
                                            completed, and then misses.
Read while disabled                         Unsupported Request.
Enable                                      Every line is invalidated before the first read.
Window register write while enabled or      AHB ERROR response, no register changes.
busy
Any reset against traffic                   Section 9.
==========================================  ========================================================

8. AHB-Lite registers
=====================

The registers are 32 bits wide on ``fab_clk``. Only word transfers
(``ahb_hsize`` = 2) to the offsets below are allowed. Any other transfer gets
the two-cycle ERROR response and changes nothing. ``ahb_haddr`` is 12 bits.

A transfer is an address phase with ``ahb_hsel`` and ``ahb_hready`` at 1 and
``ahb_htrans`` NONSEQ or SEQ, so the beats of a burst are taken one by one.
An address phase with ``ahb_htrans`` IDLE or BUSY is no transfer: its data
phase gets a zero-wait OKAY and changes nothing, also with ``ahb_hsel`` at 1.

==========  =============  ======  =======  =================================================
Offset      Name           Access  Reset    Fields
==========  =============  ======  =======  =================================================
0x000       CTRL           RW      0        [0] ENABLE
0x004       STATUS         RO      0        [0] IDLE, [1] ENABLED
0x008       WIN_BASE_LO    RW*     0        [31:12] window base [31:12]
0x00C       WIN_BASE_HI    RW*     0        [31:0] window base [63:32]
0x010       WIN_SIZE       RW*     0        [20:0] window size in 4 KiB pages, at most 0x100000
0x014       NOC_BASE_LO    RW*     0        [31:12] NoC base [31:12]
0x018       NOC_BASE_HI    RW*     0        [7:0] NoC base [39:32]
0x01C       SNAPSHOT       RW      0        Write [0] = 1: copy the counters. Read [0]: copy
                                            under way
0x020       HITS           RO      0        Reads that hit, in lines
0x024       MISSES         RO      0        Reads that allocated a miss entry, in lines
0x028       MERGES         RO      0        Reads merged into a miss entry, in lines
==========  =============  ======  =======  =================================================

Bits outside the fields read as 0 and are ignored on write.

A register marked RW* can be written only while CTRL.ENABLE is 0 and
STATUS.IDLE is 1. A write at any other time gets the ERROR response and
changes nothing. A write of a 32-bit value above 0x100000 stores 0x100000.

STATUS.IDLE is 1 only when the cache is disabled, the core has seen the
disable, and no read line, miss or fill that may still use the window or the
NoC base is in flight. Reads that arrive while the cache is disabled complete
with Unsupported Request and do not clear IDLE, so the window can be moved
while the host keeps reading. A read is judged against the enable and the
window when the splitter takes it, so one transferred close to a CTRL write
may complete either way. Once set, IDLE stays 1 until the next CTRL
write. After ``fab_rst_n``
rises it reads 0 until the core's report has crossed again, within 16
fabric cycles. A write of CTRL clears
STATUS.IDLE at once. A STATUS read whose data phase ends less than eight
fabric cycles after the data phase of the last CTRL write reads IDLE 0.
STATUS.ENABLED is the enable as the core last saw it. Outside resets,
STATUS.ENABLED equals CTRL.ENABLE within eight fabric cycles of a CTRL write.
A write to STATUS, HITS, MISSES or MERGES gets the ERROR response. A SNAPSHOT
write while a copy is under way is ignored and gets OKAY.

HITS, MISSES and MERGES read the copy made by the last SNAPSHOT write. The
counters themselves count in the core domain and wrap at 2^32. Reads during
a copy return the old copy. A copy completes within 16 fabric cycles. A copy
written while a reset is under way, or in the first 32 fabric cycles after the
last reset input rises, completes within 48 fabric cycles of that rise.

After ``fab_rst_n`` rises, a transfer may start in any cycle. The block holds
``ahb_hreadyout`` at 0 in its data phase until the registers have left reset,
so no write is lost.

9. Resets
=========

Any one reset clears the traffic state of all three domains. Traffic state is
everything except the AHB-Lite registers, the AXI4 outstanding-ID table and the
handshake state of each port, which reset only with ``fab_rst_n``, ``fab_rst_n``
and the port's own reset.

==============================================  ===============================================
Event                                           Outcome
==============================================  ===============================================
Any reset asserts                               Within three cycles of their clock,
                                                ``host_req_ready`` and ``host_wn_ready`` fall
                                                and the last new completion piece and AR
                                                start.
Core or fabric reset during a completion piece  A beat of the piece already presented on
                                                ``host_cpl_`` is sent unchanged. The piece's
                                                remaining beats are sent with ``poison`` set,
                                                and its final beat has ``eop`` and ``last``
                                                set, however long ``host_cpl_ready`` stays 0.
                                                No other completion starts before that beat.
Requests not yet started on ``host_cpl_``       Dropped. No completion is sent for them. A
                                                request whose earlier pieces were sent, with
                                                none under way, loses the rest, and no beat
                                                with ``last`` is sent for it.
AR presented when a host or core reset asserts  Held until ``axi_arready``. Its ID counts as
                                                issued before the reset.
Reads issued before a host or core reset        Their beats are accepted and discarded. Their
                                                IDs are reissued only after their last beat.
Cache contents                                  Every line is invalid after any reset.
Host or core reset alone                        CTRL, window and NoC base keep their values.
                                                The core sees the enable again within 4 core
                                                cycles after its traffic logic leaves reset.
Release                                         Ports open only when all three domains are out
                                                of reset. The first cycle with
                                                ``host_req_ready`` at 1 can transfer a request.
==============================================  ===============================================

A reset request is held in every domain until all three domains have reset
their traffic logic, so a short pulse in one domain resets both ends of every
crossing.

10. Slice boundary
==================

The slice ``cmb_slice`` is hardened and placed eight times. All its ports are
registered at its edge except where stated. ``core_rst`` and ``fab_rst`` are
active-high synchronous resets in their own domains.

10.1 Line requests (core)
-------------------------

The top sends one line request in each cycle with ``sp_req_valid`` at 1. It
holds a credit counter for each slice, starting at ``REQ_QUEUE_DEPTH`` after
reset, spends one credit per request, and gets one back for each cycle with
``sp_req_credit`` at 1. The top sends no request in the first four core cycles
after its own core reset is released.

=================  =====  ==========================================================
Port               Bits   Meaning
=================  =====  ==========================================================
``sp_req_notify``  1      1 for a write-notify, 0 for a read
``sp_req_line``    23     {tag[17:0], set[4:0]}
``sp_req_slot``    8      Reorder-buffer slot of the line (reads)
``sp_req_beats``   2      Beats of the line that the read needs, bit *b* for beat *b*
``sp_req_meta``    32     Carried to the return unchanged (reads)
=================  =====  ==========================================================

10.2 Line returns (core)
------------------------

The slice returns only the beats that a read needs. ``sp_ret_ready[1:0]``
tells the top which lines the slice can send, counting every grant up to the
cycle before. The codes are these.

======  ==================================================================
Code    Meaning
======  ==================================================================
0       No line ready
1       The next line is ready and has one beat
2       The next line is ready and has two beats
3       The next line is ready and has one beat, and the line behind it is
        ready and has one beat too
======  ==================================================================

The top raises ``sp_ret_grant`` for one cycle, from a flop, and decides it
from the code of the cycle before. A grant in cycle *g* needs a code other
than 0 in *g-1*, and a grant in *g-1* as well needs code 3 in *g-1*, so that
the two grants take two one-beat lines. With a grant in cycle *g*, the slice
drives the first beat with ``sp_ret_valid`` in cycle *g+1* and the second, if
any, in *g+2*, with ``sp_ret_beat``, ``sp_ret_slot``, ``sp_ret_meta`` and
``sp_ret_error``. Without a grant, a ready line stays ready with the same
beat count. Another slice may be granted so that its first beat follows
directly. Two inputs are not registered first. ``sp_ret_grant`` drives the
enable of the return register, and ``sp_ar_ready`` the AR valid register,
through one gate each, because a sender cannot wait a cycle for a registered
ready.

10.3 Miss reads and fills (fabric)
----------------------------------

``sp_ar_valid``, ``sp_ar_ready``, ``sp_ar_line[22:0]`` and
``sp_ar_entry[3:0]`` form a valid/ready channel of miss reads. The fill bus
has no ready: ``sp_fill_valid`` delivers one beat of entry ``sp_fill_entry``,
beat 1 with ``sp_fill_last``, and ``sp_fill_error`` for an error response. The
slice has room for both beats of every miss it has issued.

10.4 Events, configuration and macros
-------------------------------------

``sp_evt_hit``, ``sp_evt_miss`` and ``sp_evt_merge`` are one-cycle core
pulses, one for each read line. ``sp_cfg_enable`` is the enable in the core
domain. Its rise invalidates every line and its fall makes every busy miss
entry stale. The top sends no read under a new enable before the cycle in
which ``sp_cfg_enable`` rises at the slices, and a slice looks up a read that
arrives in or after that cycle only once every line is invalid. A fall may
reach the splitter and the slices in either order. A fill completes in one
core cycle that reads the entry's stale flag and reader list, writes the tag
and closes the entry, and the tag stage acts on no request in that cycle. ``sp_cfg_idle`` is 1 while the slice holds no request, miss, fill
or return.

The slice drives the two data macros through ``mem0_*`` and ``mem1_*`` from
flops and captures ``mem0_rdata`` and ``mem1_rdata`` in flops in the cycle
after the read. Beat *b* of way *w*, set *s* is at address {w, s, b}, bytes 0
to 15 of the beat in ``mem0`` and bytes 16 to 31 in ``mem1``. Chip enables are
0 while ``scan_en`` is 1, through one gate after their flops.
