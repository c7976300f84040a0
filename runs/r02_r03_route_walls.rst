.. ==========================================================================
.. r02_r03_route_walls.rst : global-route overflow at the line-buffer walls
.. ==========================================================================

=====================================================
r02 and r03 Global-Route Overflow at the Macro Walls
=====================================================

1 r02: trial outline, 40 um streets
===================================

Scan stitching, the clock trees and hold repair ran clean on the trial
outline (commit ``705b9f4``). After the tree the slow corner met setup by
+0.090 ns and hold by +0.065 ns, and the fast corner met hold by +0.041 ns.
The two trees' mean insertion delays at the slow corner were 2.306 ns
(``clk``) and 2.329 ns (``axi_clk``), 23 ps apart against the 200 ps budget.

Global routing then overflowed and did not converge::

    Metal2  overflow 2,975
    Metal3  overflow   181
    Metal4  overflow 3,878
    Metal5  overflow   151

The congestion map put every overflow between y = 643 and 1,083 um, where
the upper line buffers of the bottom tiles meet the lower line buffers of
the top tiles. The macros block Metal1 to Metal4 over their whole area, and
Metal5 over them is horizontal and carries the macro straps, so the two
40 um streets were the only vertical passages through a 440 um wall. About
390 nets cross there: the stage 1 to stage 2 and stage 4 to stage 5 hops,
the table broadcast, the statistics feed, the advance enable and 56 clock
nets. The streets held about 266 vertical tracks, so 154 nets were laid over
the macros, where the capacity is zero.

Soft placement blockages over the street sections in the wall band and lower
layer reserves brought the overflow from about 11,100 to 7,200 but could not
remove it, since the cause is capacity.

2 r03: 100 um streets
=====================

The streets were widened to 100 um (commit ``4a4d443``), which adds 120 um to
the width. Overflow fell to 420 g-cells, all on Metal4, and all in columns A
and C::

    Metal4   resource 429,178   demand 27,701   overflow 420

The remaining nets were the stage 1 to stage 2 hop in column A, which has no
street on its west side, and the hops of column C beside the east edge.

3 Fix
=====

A 40 um routing corridor without rows was added between the die edge and the
core on the west and east sides (run r04). The core keeps the same width, so
the plan's utilization is unchanged, and the die grows by 80 um. At RTL
freeze the outline is set again from the routed cell area.

4 Not checked
=============

Neither run reached detailed routing, so no router DRC, antenna or extracted
timing figures exist for them. The stage script also read a congestion report
that an earlier run had left, and was changed to delete it before routing.
