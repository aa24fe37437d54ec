T6: top floorplan on the registered return merge, taps and resets
==================================================================

T6 placed the top on the RTL whose return net merges each column's two
slices in a register beside the column. The floorplan derives the spine
band from the wires across its worst cut. With one merged return word per
cut, the shared buses once, the other own ports of the slices on the far
side and the miss reads of the near side, the worst cut (between columns 2
and 3) carries 836 wires, against 1,434 for the old unregistered merge.

.. code-block:: text

   spine_shared_wires                334
   spine_wires_per_slice             342
   spine_return_word                 298
   spine_miss_read_wires              29
   spine_worst_cut_wires             836

T6a sized the band for these wires at 70 % of the M4 and M6 tracks, as
before, and the band came out 32.9 um high. Global routing failed badly,
because the band's own 25,000 cells route most of their nets on the same
layers. T6b gives the through wires 40 % of the tracks, which puts the band
at 57.5 um, about its old height, and global routing went back to a few
hundred tracks over the adjusted capacity.

The table compares T5 with both runs at placement.

==========================  ==========  ===========  ===========
Figure                      T5          T6a          T6b
==========================  ==========  ===========  ===========
Die (um)                    616.6 x     614.5 x      614.5 x
                            359.1       335.6        360.2
Spine band (um)             56.4        32.9         57.5
Global-route overflow       1,665       130,612      144
Worst gcell                 95 %        127 %        90 %
core_clk WNS (ps)           +49.5       +45.3        +59.4
host_clk WNS (ps)           +76.2       +76.8        +77.8
fab_clk WNS (ps)            +192.0      +159.3       +142.9
==========================  ==========  ===========  ===========

Three faults of the T5 placement were mended in the same run. The floorplan
removed the taps under the keep-outs and left their rows, so 31.9 % of the
rows lay over 30 um from a tap. It now cuts the rows under the keep-outs
before the taps go in, and gives a tap at either end of any row piece that
tapcell leaves bare (none in this floorplan). The early sign-off run on the
T6b placement then passed the tap rule, and also sdc, constrained and
exceptions, after the three raw resets got an input delay on their own
domain's clock with no reference pin, since their set_max_delay ignores
clock latency:

.. code-block:: text

   PASS  placement    2 of 2 items passed
   PASS  constrained  19 of 19 items passed
         note: timed by set_max_delay alone, with no port budget: core_rst_n,
         fab_rst_n, host_rst_n
   PASS  sdc          22 of 22 items passed

The scan order moved a synchronizer's first stage only off the very end of
a chain, so a top segment could still hand a tree change to a lock-up latch
from one. Now the last register of every tree is kept off a first stage, and
the stitching stops with an error if a lock-up latch or a chain end would
still follow one. The slice's placement came out byte for byte as before.
