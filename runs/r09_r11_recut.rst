.. ==========================================================================
.. r09_r11_recut.rst : re-cut grid at the freeze outline, three attempts
.. ==========================================================================

==================================================
r09 to r11 Re-Cut Grid at the Freeze Outline
==================================================

1 Aim
=====

The outline fixed at RTL freeze (at most 3,000,000 um2, 1.4 : 1 within 0.05,
51% utilization by the plan's rule) needs upright stage tiles. These runs
took the flow of the repository's working tree from synthesis to global
routing on three grids, to find one that routes before the full run.

2 r09: table tile in the middle of the top row
==============================================

Die 2,083.68 x 1,438.98 um (1.448 : 1) with a 64 um spine. Stage channels
165 um in the top row and 179 um in the bottom row, the table tile between
stages 1 and 5 with its macros flush west, and a 66 um passage east of the
statistics macros. Power grid as the plan's section 8.4 (Metal5 straps along
every fourth supply pin of a turned line buffer, TopMetal1 pairs every
80 um). Placement read 46.7% utilization and the stage regions 51.9 to
59.8% with the final revision's share added. Global routing overflowed::

    Metal2  2    Metal3  5    Metal4  9    Metal5  297    (146 places)

283 of the 313 overflow units lay in one 7.2 um column of g-cells inside
each turned line buffer, 47 to 54 um from its pin edge, where the router
gave Metal5 no horizontal capacity. The macro has nothing on Metal5.
Reading the design through copies of the line buffer's abstract showed the
cause (the copies served only this diagnosis)::

    abstract                                   Metal5 resources  zero columns
    as delivered                               426,186           7
    without the full-height Metal4 obstruction 809,151           7
    without the Metal4 band between the two
      rows of supply pins                      427,479           0

The router halves Metal5 over the macro's Metal4 obstruction, because the
via from Metal5 to TopMetal1 is wide (its transition-layer rule counts that
via although signals stop at Metal5), and it closes Metal5 over the band of
Metal4 between the supply rows. Setup read -0.566 ns before repair. A trial
of the second global router of the tool (CUGR) routed with 160 overflow
units but stopped after repair (GRT-0076, a net left without guides), so
it was not used.

The independent reading of this grid (doc/design_review.rst, R16 to R23)
also found the static drop of VDD at 3.37% on the clock-tree database,
where a TopMetal1 strap fell into a line buffer's halo in stage 3's
channel; the clock port net running 1.36 mm unbuffered to the root; stage
2's lb1 with every pin off the Metal2 grid; and the two trees 260 ps apart.

3 r10: stages fenced to their regions
=====================================

Each stage's cells, found from its named registers over nets of low fanout,
were fenced to its channel and the half of the spine beside it. With
timing-driven placement the resizer stopped (RSZ-2008, buffering a net that
leaves its region); with exclusive regions the detailed placer could not
move 930 repair and tie cells out of the channels (DPL-0036). With
inclusive regions removed before legalization, global routing overflowed
far more, 1,540 units in 1,276 places (Metal2 572, Metal4 392, Metal5 484),
since every net between stages then had to leave its channel through the
spine. Fences were dropped.

4 r11: no fences, reserves lowered, narrower passage
====================================================

The grid of r09 with TopMetal1 pairs every 40 um, line buffers moved onto the
Metal2 grid, the clock root nets repaired to 250 um, and the global-route
stage counting horizontal overflow over turned line buffers apart (it
stops on any other overflow). With 40% held back on Metal2 and Metal3, 27
markers lay elsewhere, in the spine at the walls (capacity 24, usage 25)
and in the 10.5 um gap west of the table tile. With 35% and 30% there were
12 (spine 26 against 27, the same gap, and single units at the spine's edge).

5 Result
========

The grid of r12 takes a 70 um spine (die 2,075.04 x 1,444.98 um, 1.436 : 1),
a 15 um gap west of the table tile (passage 52 um), and reserves of 30% on
Metal2 and 25% on Metal3. Detailed routing was not tried on r09 to r11.
The layout picture of r09 after the clock tree is r09_layout.png.
