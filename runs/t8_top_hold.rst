T8: top hold buffers from 14.9 % to 2.8 % of cell area
======================================================

The first top runs through global routing spent 12 to 15 % of the standard
cell area on hold buffers, against the 10 % budget. Three causes were found
in turn, each from the repair's own log and from the endpoints that the
buffers drive.

The first was repair against switching neighbours. On global routes,
repair_design buffered every net over or into the slices for sharper edges,
which no limit asks for, and its later sizing opened thousands of short
paths to hold:

.. code-block:: text

   [INFO RSZ-9972] Found 15981 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 17482 buffers in 17034 nets.

The floorplan now turns those cures off in the database
(``set_signoff_parts -noise_cures 0``), and the global-route stage repairs
setup on failing paths alone (``-few_cells``).

The second was the hold repair's own reserve. With a margin of 4 ps it found
149 endpoints under the margin, of which one failed, and inserted 6,839
buffers. The same database with ``-hold_missed_only``, which leaves ends that
already meet the margin alone, took 117 buffers and left every hold slack at
4.6 ps or more.

The third was the scan order. Of the 11,075 hold buffers that the clock
stage still placed, 8,186 drove scan inputs of the completion FIFO. Its
4,704 storage registers sit behind 16 clock gates, with the bits of all
entries side by side, and the chain hopped between gates at nearly every
step. Such a hop has two clock paths that part at the gate taps, and the
5 % derates on the parted 200 ps alone cost it 20 ps at FF:

.. code-block:: text

   Startpoint: u_return.column_word_q[0][35]$_DFF_P_
   Endpoint: u_cpl_fifo.u_beats.g_entry[14].entry_q[0]$_DFF_P_
            -20.93   slack (VIOLATED)

The stitching now takes a tree's ungated registers first and then the
registers behind each gate as a group, each in serpentine order, so that a
hop stays within one gate's subtree. The slices keep their old order.

The table gives the hold buffers at the end of each stage, run by run; the
share is of the top's standard-cell area without taps and fill. The
neighbour cures alone did not lower the count, because the reserve then
padded the paths that they had left short.

===================================  ========  ==========  ========
Run, stage                           Buffers   Area (um2)  Share
===================================  ========  ==========  ========
Cures on, reserve, grt               15,195    1,336.0     11.6 %
Cures off, reserve, grt              16,323    1,388.6     14.9 %
Cures off, missed ends only, clock   9,338     765.2       8.8 %
Cures off, missed ends only, grt     9,990     820.6       9.4 %
Gate groups, clock                   2,313     193.7       2.5 %
Gate groups, final                   2,704     220.5       2.8 %
===================================  ========  ==========  ========

The final database meets hold in both modes at SS, TT and FF, the worst
being +2.1 ps (func, FF) after the repair on the extracted routes.
