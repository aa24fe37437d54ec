=================================
CMB read cache: integration notes
=================================

The CMB read cache (``cmb_cache``) is placed between the PCIe transaction
layer, the NoC and the SoC clock controller, and runs on three asynchronous
clocks. These notes give what the surrounding logic and the chip's physical
design must provide and what they may rely on. Ports, fields and registers are
given in the interface specification.

1. Clocks, resets and pins
==========================

1.1 Clocks
----------

The block takes three functional clocks. In shift mode the SoC clock
controller drives all three clock ports from the 100 MHz shift clock.

============  =========  ===================================
Clock         Frequency  Source
============  =========  ===================================
``core_clk``  1.125 GHz  SoC clock controller
``host_clk``  1.0 GHz    PCIe controller's user clock
``fab_clk``   800 MHz    NoC clock
============  =========  ===================================

1.2 Resets
----------

``host_rst_n``, ``core_rst_n`` and ``fab_rst_n`` are active low and may
assert and release at any time, asynchronously to every clock and in any
order. Each pulse must last at least four cycles of its own clock and at
least 1.5 ns, which is 4.00 ns for ``host_rst_n``, 3.56 ns for
``core_rst_n`` and 5.00 ns for ``fab_rst_n``. The flops have synchronous
resets only, so a port's outputs reach their reset values within four cycles
of its own reset's assertion, while that reset is still low, and the partner
must ignore them during those cycles. Any one reset clears the cache and the
traffic of all three domains. Reads that were accepted and had not started
their completion get none, and the transaction layer sees them as completion
timeouts. The NoC must share ``fab_rst_n``, because the block's outstanding-ID
table resets only with it.

1.3 Pins
--------

Pins lie on the west and east edges of the block's spine band, on M4 and M6.
The host side faces west and the NoC side east.

======  ====================================================================
Edge    Signals
======  ====================================================================
West    ``host_req_*``, ``host_wn_*``, ``host_cpl_*``, ``core_clk``,
        ``host_clk``, ``core_rst_n``, ``host_rst_n``, ``scan_en``,
        ``scan_in[15:0]``
East    ``axi_*``, ``ahb_*``, ``fab_clk``, ``fab_rst_n``, ``scan_out[15:0]``
======  ====================================================================

The block routes on M1 to M7. The port budgets assume a ``BUFx4_ASAP7_75t_R``
driving each input and 10 fF on each output, with the delays outside the
block given in the specification, section 11.1.

2. Transaction layer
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

3. NoC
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

``axi_araddr`` is 64-byte aligned. ``axi_rready`` is 1 in every cycle outside
a fabric reset, so the NoC needs no buffering for the block. Beats of
different IDs may return in any order and may interleave. An ID is not reused
until both beats of its previous read have returned.

4. Software
===========

4.1 Register access
-------------------

Registers are reached by 32-bit AHB-Lite transfers on ``fab_clk``. Other sizes
get the ERROR response. A transfer may start in any cycle, including the
first cycle after ``fab_rst_n`` rises, because the block inserts wait states
until its registers have left reset.

4.2 Moving the window
---------------------

The window base, window size and NoC base can be written only while the cache
is disabled and idle. A write at any other time gets the ERROR response and
changes nothing. The window is moved in these steps.

1. Stop reads to the window at the transaction layer. Reads that still arrive
   complete with Unsupported Request.
2. Write ``CTRL.ENABLE`` = 0.
3. Poll ``STATUS`` until ``IDLE`` reads 1.
4. Write ``WIN_BASE_LO``, ``WIN_BASE_HI``, ``WIN_SIZE``, ``NOC_BASE_LO`` and
   ``NOC_BASE_HI`` as needed.
5. Write ``CTRL.ENABLE`` = 1. Every line is invalidated before the first read
   is looked up.
6. Resume reads to the window.

5. Scan
=======

The block has sixteen chains, from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge, with the lengths that the specification
gives in section 9.4. Chains shift at up to 100 MHz with ``scan_en`` at 1 and
every clock port driven from the shift clock. ``scan_en`` is 0 in functional operation. While ``scan_en`` is
1 the SRAM chip enables are held low, so shifting leaves the macro contents
unchanged. Constraints are delivered for the functional and shift modes.

6. Power
========

The block's IR analysis assumes supply sources at points on its M9 straps at a
50 um pitch, one set for each rail. That is the chip's bump plan as the
analysis expects it, and the integrator must provide it. A plan with a wider
pitch or gaps over the block needs the analysis to be run again. The block's
static drop is then at most 3% per rail. The power is estimated at 150 to
170 mW (est.), of which the 19 SRAM macros take 60 mW.

7. Hand-off views
=================

The Makefile builds these views of the signed-off block.

=========  ===============================================================
View       Contents
=========  ===============================================================
GDS        Merged layout of ``cmb_cache`` with its eight slices
LEF        Abstract of ``cmb_cache``, with pins, obstructions and supply
           pins
Liberty    Timing model of ``cmb_cache`` for each corner (SS, TT, FF)
Netlist    Verilog netlists of ``cmb_cache`` and ``cmb_slice``, scan
           chains included
SPEF       Parasitics of the top and of the slice for each corner
SDC        Constraints of each mode (``func``, ``shift``)
=========  ===============================================================
