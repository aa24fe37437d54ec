Y1: miss entries from the first synthesis
=========================================

The first synthesis of both levels was run at four sizes of ``MISS_ENTRIES``
with flops that have scan twins, so that the size parameter could be set
within its range of 4 to 12. The table gives the synthesized cell counts.

=============  ===========  ==========  ====================
Miss entries   Slice cells  Top cells   Eight slices and top
=============  ===========  ==========  ====================
4              19,519       41,906      198,058
5              21,256       41,906      211,954
6              22,091       41,906      218,634
8              24,441       41,529      237,057
=============  ===========  ==========  ====================

Four entries bring the total nearest the planned 194,000 cells, so the
package was set to 4. The top's own logic is about 42,000 cells against the
planned 18,000. Most of the difference is storage in flops that the plan did
not count: the completion FIFO (16 beats of 298 bits, 4,768 flops), the
command FIFO and the reorder buffer's slot state. The slice is about 19,500
cells against 22,000, because its fill buffer of 4,096 flops at 8 entries
falls to 2,048 at 4. The plan's sizes are corrected in the specification
(section 12) and no logic was added or removed to reach them.

At 8 entries the slice placed with +134 ps of core_clk slack, so the choice
was made on size alone.
