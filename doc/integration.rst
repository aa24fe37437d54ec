=================================
CMB read cache: integration notes
=================================

The CMB read cache (``cmb_cache``) is placed between the PCIe transaction
layer, the NoC and the SoC clock controller, and runs on three asynchronous
clocks. These notes give what the chip must provide at each port and what it
may rely on. Ports, fields and registers are given in the interface
specification, and timing figures are at SS unless a corner is named.

Tables that begin with a note that they were written by a make target are
generated from the final databases and their reports, and are refreshed by
``make doc-tables`` whenever the layouts are rebuilt. The run named in each
table is the layout that it was read from.

1. Clocks
=========

1.1 Clock ports
---------------

The block takes three functional clocks, all asynchronous to one another. In
shift mode the SoC clock controller drives all three clock ports from the
100 MHz shift clock.

============  =========  ===============================  =====
Clock         Frequency  Source                           Edge
============  =========  ===============================  =====
``core_clk``  1.125 GHz  SoC clock controller             West
``host_clk``  1.0 GHz    PCIe controller's user clock     West
``fab_clk``   800 MHz    NoC clock                        East
============  =========  ===============================  =====

1.2 Insertion delay
-------------------

The insertion delay of each clock port is the delay that the chip's clock
tree sees behind the port. The chip must balance its own tree so that the
flops on the far side of every port are clocked at the mean arrival of that
port's clock, because the port budgets of section 3.2 count from it. The
``core_clk`` insertion is at most 600 ps to any flop or memory, as the
specification requires. The timing models of section 8 carry the same
insertion.

.. include:: generated/clock_ports.inc

2. Resets
=========

2.1 Sequencing
--------------

``host_rst_n``, ``core_rst_n`` and ``fab_rst_n`` are active low and may
assert and release at any time, asynchronously to every clock and in any
order. Any one reset clears the cache and the traffic of all three domains,
because each is held until all three domains have reset their traffic logic.
The flops have synchronous resets only, so a port's outputs reach their reset
values within four cycles of its own reset's assertion, while that reset is
still low, and the partner must ignore them during those cycles. Reads that
were accepted and had not started their completion get none, and the
transaction layer sees them as completion timeouts. The NoC must share
``fab_rst_n``, because the block's outstanding-ID table resets only with it.

2.2 Minimum pulse width
-----------------------

Each pulse must last at least four cycles of its own clock and at least
1.5 ns, which gives these widths.

==============  ===============
Reset           Minimum pulse
==============  ===============
``host_rst_n``  4.00 ns
``core_rst_n``  3.56 ns
``fab_rst_n``   5.00 ns
==============  ===============

2.3 First access after a reset
------------------------------

No port accepts a transfer while the logic behind it is in reset. Each port
opens only when all three domains are out of reset, whichever reset was
pulsed. The first access that each port allows is this.

======================  ==================================================================
Port                    First access after any reset
======================  ==================================================================
``host_req_``           The first host cycle with ``host_req_ready`` at 1
``host_wn_``            The first host cycle with ``host_wn_ready`` at 1
``host_cpl_``           The first piece started after the reset answers a request accepted
                        after it. The poisoned end of a piece cut by the reset can come
                        first
``axi_ar``              The block issues no AR until the fabric domain has opened
``axi_r``               ``axi_rready`` rises within four fabric cycles of ``fab_rst_n``
                        rising. Host and core resets leave it at 1
``ahb_``                Any cycle after ``fab_rst_n`` rises. A transfer in the first cycle
                        gets wait states until the registers have left reset
======================  ==================================================================

After a host or core reset alone the registers keep their values, and the
core sees the enable again within four core cycles of leaving reset.

3. Ports
========

3.1 Pins
--------

Pins lie on the west and east edges of the block's spine band, on M4 and M6.
The host side faces west and the NoC side east. The block routes on M1 to
M7, and its supply pins are on M9.

======  ====================================================================
Edge    Signals
======  ====================================================================
West    ``host_req_*``, ``host_wn_*``, ``host_cpl_*``, ``core_clk``,
        ``host_clk``, ``core_rst_n``, ``host_rst_n``, ``scan_en``,
        ``scan_in[15:0]``
East    ``axi_*``, ``ahb_*``, ``fab_clk``, ``fab_rst_n``, ``scan_out[15:0]``
======  ====================================================================

3.2 Port budgets
----------------

The block was built and signed off with these delays outside it. An input
delay is the time from the clock edge at the block's mean arrival to the
signal at the pin. An output delay is the time that the logic outside needs
before the next edge (max) and its hold need (min). Each input is driven by
a ``BUFx4_ASAP7_75t_R`` and each output loaded with 10 fF. The same budgets
hold in shift mode, where the scan clock drives the same trees. Its
constraints create the shift clock on each clock port under a name of its
own (``scan_clk``, ``scan_host_clk``, ``scan_fab_clk``), so that each port
group counts from its own tree's mean arrival in both modes, and carry 100 ps
of skew between any two of them (section 3.3).

==================  ============  ================  ================  ===========
Ports               Clock         Input max, min    Output max, min   Left inside
==================  ============  ================  ================  ===========
``host_``           ``host_clk``  650 ps, 60 ps     650 ps, -40 ps    350 ps
``axi_``            ``fab_clk``   560 ps, 0 ps      560 ps, 0 ps      690 ps
``ahb_``            ``fab_clk``   625 ps, 0 ps      625 ps, 0 ps      625 ps
``scan_in``,        scan clock    5 ns, 0 ps        5 ns, 0 ps        5 ns
``scan_out``
==================  ============  ================  ================  ===========

The hold margins that the built layout leaves at the host, AXI4 and AHB-Lite
ports are given per corner in the specification's hold-closure tables
(section 9.5). The raw resets are bounded by one core period from the clock
edge at the port and have no hold requirement, because each reaches only
two-flop synchronizers.

3.3 What the chip provides
--------------------------

The chip must provide the following at each group of ports.

=============================  ===============================================================
Ports                          Provided by the chip
=============================  ===============================================================
Clock ports                    The clocks of section 1.1 from a tree balanced to the mean
                               insertion of section 1.2. In shift mode the shift clock on
                               all three, with the edges at any two of them at most 100 ps
                               apart, either way
Reset ports                    Active-low pulses of at least the widths of section 2.2, in
                               any order; ``fab_rst_n`` shared with the NoC
``host_req_``, ``host_wn_``,   Flops of ``host_clk`` on both sides within the budgets of
``host_cpl_``                  section 3.2, and the ordering rules of section 4
``axi_``                       An AXI4 slave of the NoC on ``fab_clk`` within the budgets, with
                               the behaviour of section 5
``ahb_``                       An AHB-Lite master on ``fab_clk``, 32-bit transfers only
``scan_en``                    0 in functional operation and 1 while shifting. The block
                               buffers it itself
``scan_in``, ``scan_out``      Scan data at up to 100 MHz in shift mode. In functional
                               operation ``scan_in`` is not read and ``scan_out`` follows
                               internal flops and must not be used
``VDD``, ``VSS``               Supply at the bump points of section 7
=============================  ===============================================================

The shift constraints of both levels carry the 100 ps between the clock
ports. The built block (T26) meets hold in shift with any two ports at
least 107.9 ps apart, either way, at every corner (specification, section
9.4).

4. Transaction layer
====================

The transaction layer raises a write-notify for a write to the window only
once that write is visible to NoC reads. It presents no later read to the
window on ``host_req_`` until the notify of every earlier write to the window
has been accepted on ``host_wn_``. A notify and a read transferred in the same
host cycle are ordered notify first, so the read may be presented in the same
cycle as the notify it depends on. With these rules no read returns data
older than a write that preceded it.

Completions arrive in pieces of at most 128 bytes, split only at 128-byte
boundaries, with ``host_cpl_sop`` and ``host_cpl_eop`` around each piece and
``host_cpl_last`` on the request's last beat. Attributes and traffic class
come back unchanged. ``host_cpl_ready`` may be held low at any time. Reads that
arrive while the cache is disabled complete with Unsupported Request.

A piece cut by a core or fabric reset is finished with ``host_cpl_poison`` at
1 on its remaining beats, after a first beat that carried 0 (interface
specification, section 9). The header of that completion may already be on
the link, so the transaction layer must be able to poison or nullify a
completion TLP after its header has been sent.

5. NoC
======

Every miss is one AXI4 read of two 32-byte beats. The AR fields that are not
ports have these constant values.

===========  =========  ==================================
Field        Value      Meaning
===========  =========  ==================================
ARLEN        1          Two beats
ARSIZE       5          32 bytes a beat
ARBURST      01         INCR
ARLOCK       0          Normal access
ARCACHE      0011       Normal, non-cacheable, bufferable
ARPROT       000        Data, secure, unprivileged
ARQOS        0          No priority
===========  =========  ==================================

``axi_araddr`` is 64-byte aligned. ``axi_rready`` is 0 only around a fabric
reset (interface specification, section 5), so the NoC needs no buffering for
the block. Beats of
different IDs may return in any order and may interleave. An ID is not reused
until both beats of its previous read have returned.

Registers are reached by 32-bit AHB-Lite transfers, and the window may be
moved only while the cache is disabled and idle, as the interface
specification describes.

6. Scan
=======

Every flop is a scan flop. The sixteen chains run from ``scan_in[i]`` on the
west edge to ``scan_out[i]`` on the east edge, each through a segment of top
flops and one chain of one slice. A chain changes clock tree at a lock-up
latch (``DLLx1``), so chains mix host, core and fabric flops. Chains shift at
up to 100 MHz with ``scan_en`` at 1 and every clock port driven from the
shift clock. While ``scan_en`` is 1 the SRAM chip enables are held low, so
shifting leaves the memory contents unchanged. Constraints are delivered for
the functional and shift modes.

.. include:: generated/scan_chains.inc

7. Power
========

The block has one supply and one ground rail, ``VDD`` and ``VSS``, with its
pins on the M9 mesh. Its static IR analysis assumes the bump points below,
which must be the chip's bump plan over the block. A plan with a wider pitch
or with gaps over the block needs the analysis to be run again.

.. include:: generated/power_sources.inc

The whole sign-off run of the routed top (TO12, layout T26) measured
179.7 mW in the testbench's workload run: 120.6 mW in the SRAMs (estimate,
from their Liberty views and the SRAM power above), 32.9 mW in the eight
slices (4.109 mW each, SO15) and 26.3 mW in the top's own cells. It found a
static drop of 1.54% on ``VDD`` and 1.05% on ``VSS`` against the top's 2.0%
share of the 3% limit. The slice's own drop is 0.50% (SO15), so the drops add
to at most 2.03% at the worst slice. The
specification, section 10.3, derives the bump plan.

8. Hand-off views
=================

``make handoff`` builds the views below from the final databases of both
levels into ``build/handoff/cmb_slice/`` and ``build/handoff/cmb_cache/``,
each with a manifest of the make target, corner or mode, commit, run and a
digest of every file. The slice's LEF and timing models are the very files
that the top's flow read, which the manifest of the top checks against the
input record of the top's final stage. The kit's rules give one extraction
for all corners, so one SPEF per level serves SS, TT and FF. The kit's SRAM
abstracts have no layout, so the SRAM cells in the merged GDS of the top are
empty. Each level has two sets of constraints. Those named by mode hold the
port delays resolved against the final layout's mean clock arrival and stand
alone, and the views set (``views.sdc``) is the functional set without
driving cells from which the timing models were written. The slice's tree
report gives the insertion delay to which the top balances its branches.

.. include:: generated/handoff_views.inc

9. Release 1.2: compact arrangement
===================================

Release 1.2 builds the same block on a smaller die (specification, section
8.6). Its ports, clocks, modes, resets, budgets and scan chains are those of
sections 1 to 6 and 8; the layout figures below differ. The generated tables
of the earlier sections are read from the layouts of release 1.1's
arrangement (T26, SL9).

9.1 Die and pins
----------------

The die is 624.456 by 279.18 um (174,336 um2, TC10), against 614.466 by
360.18 um in release 1.1. The block routes on M1 to M7 and its supply pins
are on M9, as before. The pins lie on the west and east edges, on M4 and M6,
in um from the die's lower-left corner:

======  =======================================================  ================
Edge    Signals                                                  y range (um)
======  =======================================================  ================
West    ``host_*``, ``core_clk``, ``host_clk``, ``core_rst_n``,    89.4 to 145.7
        ``host_rst_n``, ``scan_en``, ``scan_in[15:0]``
East    ``ahb_*``                                                2.0 to 28.6
East    ``axi_*``                                                28.4 to 277.0
East    ``fab_clk``, ``fab_rst_n``                               158.1 to 176.4
East    ``scan_out[15:0]``                                       32.3 to 246.6
======  =======================================================  ================

The host pins keep to the window between the west memories (88.32 to
146.70 um), and the NoC pins spread over the east edge, which is as tall as
the die.

9.2 Bump plan and power
-----------------------

The bump plan keeps release 1.1's arrays (specification, section 10.3): 16 um
pads on a 50 um pitch, the first VDD pad centred at (35, 50) um and the first
VSS pad at (10, 25) um, the VSS array half a pitch off the VDD one in both
axes. Over the compact die that gives these pads.

======  ================  =======  =======  ====  ======
Rail    First pad centre  Pitch    Columns  Rows  Pads
======  ================  =======  =======  ====  ======
VDD     (35, 50)          50       12       5     60
VSS     (10, 25)          50       13       5     65
======  ================  =======  =======  ====  ======

Each pad lies over three M9 straps of its rail, 6.25 um apart, and the IR
analysis feeds it at five points 3.2 um apart on each of them: 900 points on
VDD and 975 on VSS (``signoff/cmb_cache.bumps_compact.toml``, written by
``make ir-sources DERIVATIVE=compact`` from the routed top). A plan with
other positions or a wider pitch needs the analysis to be run again. The
M8 and M9 straps are 2.0 um wide, against 1.6 um in release 1.1, because
the same power through a die a fifth smaller raises the current under each
pad.

The whole sign-off run of the compact top (TOC3, layout TC10) measured
183.7 mW in the testbench's workload run, of which 154.0 mW in the SRAMs and
the eight slices (estimate for the SRAMs, from their Liberty views and the
SRAM power of section 7; 4.168 mW each slice, SC2). It found a static drop
of 1.42 % on ``VDD`` (at the per-tag memory) and 0.95 % on ``VSS`` against
the top's 2.0 % share of the 3 % limit. The slice's own drop is 0.57 % (SC2),
so the drops add to at most 1.99 % at the worst slice.
