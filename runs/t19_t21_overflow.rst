T19 to T21: global-route overflow in the spine band
==================================================

T17 and T18 reached detailed routing with 2,316 overflowed tracks at global
routing, against 117 on T11 and 1,051 on T13. Detailed routing cleared it
each time (0 violations), but the overflow had doubled after the denser M5
straps of the bump-plan grid.

Where it lies
-------------

The global router's congestion report gives each overflowed cell of
0.57 um. On T20 (the slice SL8 and the new shift constraints, grid as on
T18) 1,590 of its 1,662 cells are horizontal, all of them in the spine band
(y 151 to 196 um), 1,443 of them between x = 120 and 280 um, where the
reorder buffer, the return net and the splitter sit. In x they are not
spread evenly: 1,122 lie within 0.6 um of an M5 strap pair, which stand
every 5.4 um. Per layer, the horizontal layers carry it (M2 1,397, M4 1,189,
M6 966 tracks of 3,841).

Cause
-----

Each M5 strap drops a via stack to every M2 rail of its net, that is every
0.54 um along it, and each stack's landing shapes on M2 to M4 take
horizontal tracks. VDD and VSS straps stood 0.192 um apart, so both stacks
of a pair fell into one global-route column, whose horizontal capacity then
dropped to 16 to 20 tracks, against a usage of mostly 17 to 22 in the report. Every wire
along the band has to cross every such column, so the overflow collects in
them. Halving the M5 pitch for the rows that memory halos cut short, which
T17 was the first to route with, doubled the number of those columns.

Fix
---

The VDD and VSS straps of M5 now stand half a pitch (2.7 um) apart, with the
same pitch, width and via stacks, so each column holds the stacks of one
net. The run is the same inputs as T20 apart from the grid:

=====  ===================  ==========  ======  ======  ======  ==============
Run    M5 straps            Overflow    M2      M4      M6      At a strap
=====  ===================  ==========  ======  ======  ======  ==============
T20    pairs, 0.192 apart   3,841       1,397   1,189   966     1,122 of 1,590
T19    2.7 um apart         2,767       1,044   984     682     1,125 of 1,345
=====  ===================  ==========  ======  ======  ======  ==============

T19 and T20 were stopped at the ECO stage, once their global routes had been
read. T21 is T19 run to the end, and its global route is the same (2,767).
The overflow did not reach 0. What remains lies in the same place, the west
half of the spine band, at both strap columns (1,125 of 1,345 cells within
0.6 um of a strap), with at most 2 tracks over in any cell (``Max H 2``).
Detailed routing clears it because the shortfall is local to a 0.57 um
column that a wire crosses in one step: the detailed router finds the free
tracks between the stacks and beside the column, and the global router also
keeps 25 % of M4 and M6 and 45 % of M2 in reserve. T21's detailed route and
ECO route ended with 0 violations. The static IR drop of T21 is in TO7; the
grid holds the same metal as before.

Not tried: a wider M5 pitch in the band, which would give back the rails'
short runs that the memory rows need; fewer rail connections, which the
grid generator does not offer for one strap in two.
