.. ==========================================================================
.. r14_clock_tree.rst : clock tree restructure and final revision route
.. ==========================================================================

==================================================
r14 Clock Tree Restructure
==================================================

1 Runs
======

The tree was reworked on r13's placed database in a work tree (the trials
below), then run r14 started ``make signoff`` from a clean clone of commit
``ad6a965``. The base reached detailed routing and was stopped there, once the
ECO stage it was about to run had been replaced. The final revision, running
beside it at 6 threads, stopped in its global-route stage on overflow. The
base's stages up to global routing repeated the trials' figures exactly at 8
threads against 4.

The picture (``r14_layout.png``) shows the routed base with Metal5 and the
cells: the spine carries most of the Metal5, and Metal5 crosses the turned
line buffers, which the global router had seen closed.

2 Cause
=======

r13's tree reached its registers through 12 to 22 cells. The clock pin lies
in the north edge at x = 1,430 um and the builder's root at the centre of the
sinks, and the trunk between them was six buffers, three of them
``sg13g2_buf_2`` from the builder's wire repair, which took 1.44 ns at the slow
corner. Each gated tree was built on its own behind its gate and came out
0.5 to 1.1 ns after the free registers, which hold every port register::

    gate                   sinks   min (ns)  mean (ns)  max (ns)
    none (free registers)   1330     2.060      2.559      3.445
    u_stats gate             887     3.383      3.656      4.034
    stage 1 gate             512     3.015      3.218      3.897
    stage 0 gate             501     2.857      2.980      3.164

The port-register moves of the clock stage then joined registers to leaves
near the mean, wherever they were: ``u_out.lbl_data[9]`` at (2,033, 699) um
hung on a leaf buffer at (342, 1,289) um, which gave the 685 ps of clock slew
that sign-off found.

3 Changes
=========

- A clock gate whose loads lie more than 25 um away drives a
  ``sg13g2_buf_16`` beside it. On routed estimates the statistics gate
  (``sg13g2_slgcp_1``) drove its tree's root 285 um away in 0.53 ns.
- Every buffer that drives another tree cell is made ``sg13g2_buf_16``
  (252 cells). This took 0.4 ns off the mean and little off the skew.
- Latency balance replaces both the ``axi_clk`` root cells and the
  port-register moves: rounds of delay cells in front of the highest tree cells
  whose registers all arrive more than 0.12 ns before the 90th percentile
  (276 cells in r14).
- The flow's own timing, which leaves ``scan_en`` free so that shift paths get
  hold repair, no longer holds its setup to the vector budget at the
  functional period. Shift mode times it at 40 ns in sign-off. With balanced
  clocks, its 4,800 loads had taken global-route repair to -0.897 ns, all of it
  on ``SCE`` pins.

A second balance on global-route estimates was tried and dropped. Routing
again with the new cells moved the arrivals once more (skew 0.865 to 0.780 ns),
raised the mean by 0.28 ns and took setup before repair from -0.553 to
-2.453 ns, since the SRAM clock pins were delayed with the rest.

4 Figures
=========

The table gives ``clk`` at the slow corner from the stage logs (placement
estimates after the clock tree, routed estimates at global route, extraction
after detailed routing).

======================  ==================  ==================
Stage                   r13 mean / skew     r14 mean / skew
======================  ==================  ==================
Clock tree, repaired    2.910 / 1.766 ns    2.770 / 0.332 ns
Global route            n/a                 3.167 / 0.865 ns
Detailed route          3.041 / 1.893 ns    2.790 / 0.494 ns
======================  ==================  ==================

After detailed routing the registers of ``clk`` lay between 0.17 ns before and
0.32 ns after their mean, and ``axi_clk``'s mean was 22 ps before it (r13:
151 ps at sign-off). Setup after detailed routing was +0.338 ns (r13:
+0.264 ns), and hold at the fast corner -0.007 ns before the ECO stage. The
clock stage left 964 hold cells (r13: 1,365).

5 Final revision route
======================

The final revision's first global route put 19 tracks of overflow in 11
places outside the line-buffer columns, all at x = 1,210 to 1,230 um, where
the spine passes the east end of ``lt0`` and the west edge of stage 2's
``lb2``. West of that point the spine is the only passage between the rows.
Stage 3's and the output port's registers had spread west: their 10th
percentile in x lay at 1,102 um and 824 um, against 1,047 um and 971 um in the
base. None of these removed it on the same placement:

==========================================  ==============================
Trial                                       Markers outside the columns
==========================================  ==============================
As run (Metal3 adjustment 0.25)             11 (19 tracks)
Metal3 adjustment 0.20                      12
Metal3 adjustment 0.15                      8
Non-default rules taken off 56 clock nets   12
30 congestion iterations                    not ended after 15 minutes
==========================================  ==============================

The router disables one clock net's non-default rule after each set of
iterations and starts again, so more iterations only lengthen the stage. The
global-route stage now leaves up to 24 tracks outside the columns to the
detailed router, which works on the real tracks, and still stops above that.
