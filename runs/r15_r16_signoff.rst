.. ==========================================================================
.. r15_r16_signoff.rst : make signoff of both revisions
.. ==========================================================================

==================================================
r15 and r16 Sign-Off of Both Revisions
==================================================

1 Runs
======

Both runs are ``make signoff`` from a clean clone with an empty build folder:
the base from synthesis to GDS at 8 threads, the final revision beside it
from the base's floorplan at 6 threads, the project's checks and the whole
sign-off command for each. Run r15 is commit ``243d967``, with the
restructured clock tree, the ECO stage at the sign-off corners, the final
revision's ``init_busy`` copies and the global-route allowance. Run r16 is
commit ``0938b1f``, which only changes the ECO stage.

2 r15
=====

The base routed with no violation, and every check but two passed, clocks
among them::

    PASS  clocks      port_skew clk 0.274 ns (at most 0.5), axi_clk 0.128 ns;
                      slew typ 121.06 ps (at most 150)
    FAIL  slack       hold slow -0.089 ns, g_stage[3] out_word[13] to u_lb2 A_DIN[13];
                      fast -0.055 ns, 5 endpoints; setup +0.154 ns
    FAIL  electrical  slew slow 2.745 ns (at most 2.507), 3 pins; load 348.8 fF
                      (at most 300) at g_stage[1] above_right[2]/Q, 4 pins
    OPEN  record      figures moved from r13's

The ECO stage had repaired hold once, on estimates, before routing its
changes. The line-buffer input that it had taken to +0.03 ns came back from
routing at -0.098 ns, 9 ps worse than the routed base, and the stage's rule
then passed the routed base on unchanged, with its seven slew and load misses,
although the ECO had removed them. The stage now repairs hold again in each
round on extracted parasitics, with a margin of 0.05 ns, and keeps a result
that misses fewer figures than the routed base. Run on r15's routed database
at the same thread count, it ended with setup +0.156 ns, hold +0.115 ns (slow)
and +0.052 ns (fast) and no electrical miss, and sign-off's slack, electrical
and clocks checks passed on it.

The final revision's global route left 19 tracks of overflow at the spine
beside ``lt0`` to the detailed router, which ended its first pass with no
violation. Its antenna rounds were still running when the run was stopped
for r16.

The project's floorplan check failed on stage 2's region, 67.2% with the
final revision's share. The scan shift and the four-state reset check passed.

3 r16
=====

The base's stages up to detailed routing repeated r15's exactly, and its ECO
stage repeated the trial on r15's database. It ended with no miss of its own::

    figure        routed base          ECO
    setup slow          0.162        0.156
    hold slow          -0.089        0.115
    setup fast          2.850        2.851
    hold fast          -0.055        0.052
    electrical              7            0

Sign-off passed 29 checks, DRC and LVS among them, and left only the record
open, since setup, power and the excepted endpoints had moved from r13's
figures::

    OPEN  record  setup_slack_ns 0.15429, recorded as -0.3331; power_mw 144.26,
                  recorded as 141.13; excepted_endpoints 2290, recorded as 2296
    SIGNOFF OPEN mlseg (not signed off): 29 passed; open: record

A full sign-off run on the same build with ``--record`` wrote
``runs/signoff.csv``, which was committed with the record row taken off the
pending list (``625abdd``), and ``signoff run --release`` on the same build at
that commit then gave the verdict in section 4.

The table compares the base's figures at sign-off.

============================  ===================  ===================
Figure                        r13                  r16
============================  ===================  ===================
Setup, slow                   -0.333 ns            +0.154 ns
Hold, slow / fast             +0.041 / +0.039 ns   +0.115 / +0.052 ns
``clk`` skew, slow            1.974 ns             0.533 ns
Port registers from the mean  0.945 ns             0.272 ns
Clock slew, typical           685 ps               121 ps
``clk`` less ``axi_clk``      0.151 ns             0.042 ns
Electrical misses             2 pins               0
Hold cells                    1,920 (31,398 um2)   1,453 (23,725 um2)
Placed cells                  32,432               32,161
Standard-cell area            583,522 um2          583,689 um2
Power (workload, typical)     141.1 mW             144.3 mW
IR drop, ``VDD``              0.10%                0.11%
============================  ===================  ===================

The project's floorplan check failed on stage 2's region (67.3% with the
final revision's share); the other rows, the scan shift, the four-state reset
check and the keep-out, layer and TopMetal2 checks passed. ``make handoff``
and ``make clock-report`` wrote the base's views and clock figures from this
build.

The final revision's first detailed-route pass ended with no violation. Its
first antenna round put 216 nets' diodes in place, and the router then held
at 71 violations, 59 of them within 50 um of (1,225, 758) um, the corner of
``lt0`` and the spine where global routing had left its overflow. Each of the
following iterations worked on that corner alone, on one thread, for up to
five minutes, and the round ended with no violation after 19 iterations. The
run was stopped once in the second antenna round and restarted with ``make
final-signoff`` in the same clone, from the global-route database, whose
inputs were unchanged; at the fixed 6 threads the stage repeated its first
round exactly, and rounds 2 and 3 (20 and 2 nets) ended clean.

4 Release
=========

``signoff run signoff/mlseg.toml --release`` on r16's build, at commit
``625abdd``, passed every check with the release bars applied::

    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS mlseg: 30 passed; not applicable: frozen, rebuilt, levels, faults

5 Final revision
================

The final revision's ECO stage started from setup -0.510 ns and 13 slew and
load misses at the sign-off corners and ended with none::

    figure        routed base          ECO
    setup slow         -0.510        0.100
    hold slow          -0.081        0.099
    setup fast          2.971        2.968
    hold fast          -0.029        0.029
    electrical             13            0

Its ``make final-signoff`` passed the layout checks, the comparison with the
base's floorplan (keep-out, 14 macros and grid equal), its own stage regions
(55.4 to 63.3%), the loop slack, the scan shift of its 8 chains and its
four-state reset check, and sign-off ended in SIGNOFF OPEN with 30 checks
passed, frozen ports, pins, pin order and outline among them, and only the
record open, since ``runs/signoff.csv`` held no figure of it. A run with
``--record`` wrote them, and ``signoff run signoff/mlseg_final.toml
--release`` then gave SIGNOFF PASS (section 6).

The drop's cost, from the two builds of this run, is given in the table
below.

=========================================  ===========  ==============
Figure                                     Base         Final revision
=========================================  ===========  ==============
Cells after synthesis                      26,303       27,578
Cells placed                               32,161       33,864
Standard-cell area                         583,689 um2  607,135 um2
Utilization by the plan's rule             53.1%        55.2%
Decision loop, worst slack (slow)          5.069 ns     5.279 ns
Setup, slow                                +0.154 ns    +0.100 ns
Hold, fast                                 +0.052 ns    +0.029 ns
``clk`` skew, slow                         0.533 ns     0.786 ns
Hold cells                                 1,453        1,747
Power (workload, typical)                  144.3 mW     145.5 mW
=========================================  ===========  ==============

``make handoff BUILD=build/final`` and ``make clock-report BUILD=build/final``
wrote its views and clock figures from this build.

6 Final revision release
========================

``signoff run signoff/mlseg_final.toml --release`` on r16's final build, at
commit ``1ae6052``, passed every check with the release bars applied::

    PASS  frozen       4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS mlseg_final: 31 passed; not applicable: rebuilt, levels, faults
