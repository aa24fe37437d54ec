T9 and T10: top detailed route, repair on the routes, GDS and sign-off timing
=============================================================================

T9 routed the top on M1 to M7 with 8 threads, repaired the last misses on
the extracted routes and streamed the GDS with the slice's own GDS as a cell.
The memories have no layout in the kit, so the stream lets the fakeram cells
alone stay empty. T10 are the runs of the sign-off command's slack,
electrical and clock checks on the final database.

The first detailed route left 47 violations, all along the north slices'
spine edge at y = 208.6 to 208.8 um. The band's M5 supply straps ran 0.23 um
into each north slice, where the wires into the slice's pins turn, and M6
wires met the slice's obstruction:

.. code-block:: text

   Lef58SpacingEndOfLine 89.0880 208.5840 M5 net:_12983_ net:VSS
   Short                 121.5250 208.7680 M6 net:net6293 inst:u_slice0

The slices' macro grid now has a halo of 0.5 um, so that the band's M5 and M6
straps stop short of every slice, and every route since closed with no
violation.

On the extracted routes the core trunk came out 20 ps faster than its
placement price, the host tree hardly faster, and the data pairs' leads 10
to 19 ps larger. The repair stage therefore sizes the pairs' chains again
from the extracted leads, routes their nets anew, and then repairs setup and
hold on the extracted routes, routing and extracting each round
(repair_routed_timing, 5 ps setup and 8 ps hold kept in hand).

T10 ran the sign-off command's timing checks after each of the fixes below.

======  ================================================  ===================================
Run     Finding                                           Fix
======  ================================================  ===================================
T10a    Output setup -2.8 ps (host_wn_ready); hold        Margins of the repair on the routes
        -6.8 ps at FF on ahb_hwdata to noc_base (19       raised to 5 ps setup and 8 ps hold
        ends), -2.2 ps at TT
T10a    233 ports without a buffer                        buffer_ports, and a buffer by hand
                                                          on each scan port
T10a    174 scan-enable pins over the 320 ps slew limit   Tree of scan_en repaired with its
        (431 ps)                                          case analysis lifted
T10b    178 scan-enable pins over the limit (535 ps)      No wire over 100 um at placement
T10c    24 scan-enable pins over the limit (361 ps); 23   No wire over 60 um; port buffers
        ports lost their buffers in repair                kept (taken back, see below)
T10d    Slew and clocks pass, hold +1.0 ps; 24 ports      Open
        without a buffer; setup -7.4 ps on
        host_cpl_ready to the main gate's enable
======  ================================================  ===================================

T10b and T10c passed every slack item in both modes at SS, TT and FF, and
T10b passed every clock item (a built tree, clock-pin slew, port registers
near their mean arrival):

.. code-block:: text

   FAIL  clocks       13 of 14 items passed, 1034 s
         fail pending/*: nothing fails under the pending row cmb_cache:clocks: remove the row
   figures: period_ns=0.8889 setup_slack_ns=0.010857 hold_slack_ns=0.002623

The
flow times the scan enable as a constant and sees no slew on its tree, while
sign-off reads it switching, so the tree is held to short wires instead.
Keeping every port buffer through the repairs put 15 ps on host_cpl_ready,
whose path ends at the host's main clock gate, and its gating check failed
by 8.8 ps; that setting was taken back.

Global routing ends between 140 and 2,200 tracks over the adjusted capacity
in every run, all of them within the quarter of each layer that is held
back for the detailed router, which then closed with no violation. The
figure never reached zero.

The table gives each stage of the last run (T9 on the final scripts). Setup
is the worst of all clocks in the functional mode at SS, hold the worst of
both modes, cells and area the standard cells without taps and fill.

======  ==========  =========  ==========  ========  ===  ======  ========  ======
Stage   Setup SS    Hold SS    Hold FF     Overflow  DRC  Cells   Area um2  Hold
                                                                            buffers
======  ==========  =========  ==========  ========  ===  ======  ========  ======
place   +54.9       --         --          141       --   47,864  --        --
clock   -13.8       +7.0       +2.0        2,244     --   48,592  7,932.5   1.7 %
grt     -33.4       +5.8       +5.1        838       --   49,253  7,992.9   2.4 %
route   -14.6       -5.5       -12.8       --        0    49,253  7,992.9   2.4 %
repair  -14.6       +8.2       +8.2        --        0    49,638  8,022.5   2.8 %
final   -14.7       +8.4       +8.3        --        0    49,638  8,022.5   2.8 %
======  ==========  =========  ==========  ========  ===  ======  ========  ======

Hold at TT is +12.4 ps. The one setup miss left is the clock-gating check of
the host's main gate, whose enable comes from host_cpl_ready through one
OA21 with a 650 ps input budget, while the gate clocks 200 ps ahead of its
296 registers. The same check passed by 5 ps in the run that T10b timed, and
the registers' own outputs, also budgeted at 650 ps, keep only 11 ps, so
neither side can give. It stays open.
