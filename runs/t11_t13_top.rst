T11 to T13: the top's open items of TO1, class by class
=======================================================

TO1 left three sign-off checks and four own targets open on T9. Each class
was taken to its cause in trial runs of the whole top at 4 threads, and the
fixes were then built together at 8 threads: T11 is the new slice (SL5) in
the old top, T12 adds the host path and the power grid, and T13 adds the
clock work and the slice with its shift lag (SL6). The trial runs are named
below by class (H for the host path, IR for the grid, C for the clocks).

Host path (H1 to H3)
--------------------

.. code-block:: text

   slack  setup/func/SS: -0.007436 ns, host_cpl_ready to u_host.u_main_gate.u_icg/ENA
   electrical  port_buffers: 24 ports meet logic with no buffer or pad between

``host_cpl_ready`` reached the gate enable at 1,291.6 ps through the port
buffer and one OA21, while the gate's clock pin led its 296 registers by
about 247 ps. The registers behind the gate drive the ports directly and kept
only +10.4 ps of output setup, so neither side could give. In H1 the gate's
enable became the registered load condition alone, and ``host_cpl_ready``
selects at each output register between the next beat and the held one. The
registers load in exactly the cycles they did before, and all twelve bench
runs gave byte-identical logs. A skid stage with a registered ready was not
used, since the outputs had 5.6 ps of setup left for a multiplexer between
register and port. Synthesis grew by 104 um2.

Setup repair at placement had removed the port buffers of 24 ``ahb_hwdata``
ports (4,793 buffers taken out, 60 cones rebuilt). In H2 each port net with a
single buffer keeps that buffer and net under ``set_dont_touch`` (883 ports).
In H3 the flat host setup still missed by 1.2 ps on a host output that
carried four hold buffers placed at the clock stage against shift mode's
reference on placement wires. The ECO stage now takes the hold buffers off
every host output with under 40 ps of setup, routes those nets again and
lets hold repair add back what it needs (1,310 removed, 906 added). Keeping
20 ps or 15 ps of hold per output first left flat setup at -16.5 and
-13.0 ps, and removing every pad broke a shift-mode hold by 0.5 ps.

======================================  ==========  ==========
Figure                                  TO1 (T9)    H3
======================================  ==========  ==========
Setup, func SS, sign-off                -7.4 ps     +44.2 ps
Gate enable, flat                       -6.5 ps     +206.2 ps
Flat host setup, SS                     -6.5 ps     +10.6 ps
Ports without a buffer                  24          0
Hold buffers, top                       2.81 %      2.58 %
======================================  ==========  ==========

Power grid (IR0 to IR1)
-----------------------

.. code-block:: text

   FAIL drop/VDD: 2.9187 % (at most 2), 20.4 mV at u_tag_ram.u_ram (10.52, 251.04)
   FAIL drop/VSS: 5.6389 % (at most 2), 39.5 mV at u_tag_ram.u_ram (10.52, 250.656)

The drop maps showed VSS three to four times VDD over the whole die, not only
at the west memories. The mesh put a VDD M9 strap every 25 um and VSS 12.5 um
off it, while the bump plan put every site of both rails on a multiple of
25 um. Every VDD bump landed on a VDD crossing, but every VSS bump on a VDD
strap, so its source points were moved 12.4 um onto a single thin VSS M9
strap 12 um from any VSS M8 strap. An analysis of the same layout with only
the VSS points moved onto VSS crossings read VSS 3.49 %. The west memories'
own grids were the second cause (M5 every 5.4 um, M6 every 10.8 um, and four
data memories crossed by a single VDD M7 strap), and rows starting inside a
memory halo at ``u_rob_ram1`` the third.

The fix puts each rail's 16 um pads on a 50 um array with VSS offset by half
a pitch in both axes, two M8 and M9 straps of the rail 6.25 um either side of
each bump row and column, core M5 every 5.4 um and memory M5 and M6 every
2.7 um. Trials on the routed layout gave, among others:

=====  ==========================================================  =======  =======
Trial  Grid and bumps                                              VDD      VSS
=====  ==========================================================  =======  =======
IR0    as built                                                    2.92 %   5.64 %
exp0   VSS points moved onto VSS crossings                         2.92 %   3.49 %
v1b    mesh pairs on the old checkerboard, memory M5/M6 denser     1.89 %   2.83 %
v3b    with memory-grid M7 straps (made the tag worse)             2.30 %   1.42 %
v5a    rows swapped, core M5 every 5.4 um                          1.69 %   1.07 %
v6     final grid                                                  1.54 %   1.06 %
=====  ==========================================================  =======  =======

Memory-grid M7 straps cut the core M7 straps at every memory and were
dropped. Feeding the rail ends fixed the ``u_rob_ram1`` corner in a trial
but is not an OpenROAD option, and the denser core M5 does the same. The
global-route overflow rose from 115 to 874 edges (909 tracks), all with
free tracks, and detailed routing still ends with 0 violations.

Clocks (C1 to C5)
-----------------

.. code-block:: text

   CHECK flat_shift_FF_scan_clk_hold FAIL WNS -14.8 ps, 40 endpoints failing
   CHECK clock_func_SS_core_clk_skew FAIL 110.6 ps over 61633 sinks, limit 100.0
   CHECK clock_func_FF_memory_lead_min FAIL 24.3 ps in u_slice5, at least 25.0

All 40 shift-mode misses were functional crossings inside the slices, timed
in shift because the scan flop checks hold on its data input whatever
``scan_en`` is: Gray pointers into synchronizers and fill-buffer words into
the pipeline's write data register. No chain hop failed. At the top a
slice's two clock pins hang on trees from two ports with no common path, so
the derates act on all of both, and balancing the pins cannot remove that
part. The slice's shift constraints now give the fabric port's copy of the
scan clock the lag as source latency, -37 to +68 ps (specification, section
9.4). C1 set it on the port, which the sign-off command refuses ("set a
source latency on the clock, not on a pin or port"), and C4 moved it to a
clock of its own with its own entry in the slice's configuration.

Skew at SS is a pair's largest lead plus the spread of the registers above
it. On T9 the slice pins spread by 10 ps, and the repair stage had retuned
one chain to a 98.7 ps lead, since its window was the bounds themselves. C1
trimmed the core branches and bounded the retune by the skew, but the lead
at FF fell to 19.4 ps, because one delay buffer moves it by 16 ps at FF. C2
put a slow first buffer in each chain, which grows more from FF to SS than
the slice tree and narrowed a pair's SS-to-FF spread from 57 to 59 ps to 41
to 49 ps (lead 27.5 ps at FF, skew 106.4 ps). C3 sized the entry buffers
(skew 92.9 ps, lead 29.1 ps). C4 lowered the placement window and got plain
four-buffer chains (lead 23.7 ps at FF), and C5 starts every chain of two or
more buffers with the slow buffer and sizes to a window of 29 ps at FF and
82 ps at SS (specification, section 9.2).

Integrated runs
---------------

=====================================  ==========  ==========  ==========
Figure                                 T11         T12         T13
=====================================  ==========  ==========  ==========
Setup, func SS, worst clock (flow)     -4.5 ps     +1.4 ps     +15.4 ps
Hold, worst corner (flow)              +8.1 ps     0.0 ps      +8.3 ps
Hold buffers (flow)                    2.8 %       2.4 %       2.3 %
Router and check violations            0           0           0
=====================================  ==========  ==========  ==========

T11's miss is the gate-enable path of H1. In T12 the shift-mode hold at FF
read 0.0 ps before the clock work. T13 measured, with ``make check-clocks``
and ``make check-flat-timing``:

.. code-block:: text

   CHECK clock_func_SS_core_clk_skew PASS 95.4 ps over 61073 sinks, limit 100.0
   CHECK clock_func_SS_core_clk_insertion PASS 565.6 ps, limit 600.0
   CHECK clock_func_FF_memory_lead_min PASS 28.0 ps in u_slice4, at least 25.0
   CHECK clock_func_SS_memory_lead_max PASS 72.6 ps in u_slice6, at most 100.0
   CHECK flat_func_SS_host_clk_setup PASS WNS 25.0 ps, 0 endpoints failing
   CHECK flat_shift_TT_scan_clk_hold PASS WNS 9.6 ps, 0 endpoints failing
   CHECK flat_shift_FF_scan_clk_hold FAIL WNS -0.8 ps, 2 endpoints failing

The two ends that miss are host outputs in shift mode at FF
(``host_cpl_tc[2]`` -0.78 ps, ``host_cpl_data[81]`` -0.14 ps). The flat
check counts the output budget from the mean arrival of every register,
slices included, and took a slice's fill register as its reference, 38 ps
later than the top's own registers that the flow and the sign-off command
use. Not mended.
