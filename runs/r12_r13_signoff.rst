.. ==========================================================================
.. r12_r13_signoff.rst : make signoff at the freeze outline
.. ==========================================================================

==================================================
r12 and r13 Sign-Off at the Freeze Outline
==================================================

1 Runs
======

Run r12 is ``make signoff FINAL=0 THREADS=8`` from a clean clone of commit
``fe12a79``: the whole base flow from synthesis to GDS with its ECO stage,
the project's layout checks, the scan shift simulation, the four-state reset
check and the whole sign-off command. Three earlier starts of it stopped in
the global-route stage and were restarted from fresh clones after each fix:
nine vertical overflow units inside the turned line buffers (the router's
jogs around its own closed column, now counted with it), and twice GRT-0232
in the antenna repair of that stage (now left to the detailed-route stage).

Run r13 is the same clone advanced to ``ddfdbfb`` once r12 had ended, which
only changes the ECO stage's extraction, and ``make signoff FINAL=0`` again.
The stages before the ECO had unchanged inputs and were not run again.

2 Flow figures
==============

The global router put 106 overflow markers over the turned line buffers and
none elsewhere, and none after repair. Detailed routing ended with no
violation, and four antenna rounds left no violating net.

==========================  ================  ================  =========
Stage                       Setup WNS (slow)  Hold WNS (fast)   Source
==========================  ================  ================  =========
Clock tree                  +0.068 ns         +0.040 ns         flow
Global route, repaired      -0.063 ns         -0.154 ns         flow
Detailed route              +0.264 ns         -0.033 ns         flow
ECO                         -0.500 ns         +0.020 ns         flow
Sign-off (r12 and r13)      -0.333 ns         +0.039 ns         signoff
==========================  ================  ================  =========

3 Sign-off
==========

r12 ended in SIGNOFF FAIL with 24 checks passed::

    FAIL  routing   Min_Area Metal2 8,966, Metal3 727, Metal4 92; Metal_Spacing 16
    FAIL  drc       M2.d 26,915, M3.d 2,343, M4.d 494, M2.b 7, M2.a 2
    FAIL  slack     setup -0.3331 ns, g_stage[4] line_word[12] to ay1_s2[10]; 4 of 10398 endpoints
    FAIL  clocks    port_skew clk 0.94461 ns (at most 0.5), 372 of 440 port registers over;
                    slew typ 684.59 ps (at most 150) at u_out.lbl_data[9]/CLK, 57 pins over
    FAIL  electrical  slew slow 2.568 ns (at most 2.507) at u_stats.stats_macro_address[2]/D
    FAIL  record    figures of the trial outline

The ECO stage extracted the routed design in its own session for its load
rounds, which drops the router's patches from the database, and it wrote
the database afterwards. Almost every DRC marker was such a missing patch.
The ECO stage now extracts a saved copy in a session of its own. r13 ended in
SIGNOFF FAIL with 26 checks passed; DRC, routing and LVS pass, and slack,
clocks, electrical and record fail with the same figures as r12.

==========================  =====================  ======================
Figure                      r12                    r13
==========================  =====================  ======================
Setup slack, slow           -0.333 ns              -0.333 ns
Hold slack, slow and fast   +0.041, +0.039 ns      +0.041, +0.039 ns
Shift setup, slow           +18.01 ns              +18.01 ns
Clock skew, clk, slow       1.974 ns               1.974 ns
Port registers, clk         0.945 ns               0.945 ns
Clock slew, typical         685 ps                 685 ps
DRC markers                 29,761                 0
Router violations           9,801                  0
LVS                         match                  match
Static IR drop              0.10%                  0.10%
Power, workload             141.1 mW               141.1 mW
Cells placed, area          32,432, 583,522 um2    32,432, 583,522 um2
Wire length                 2.19 m                 2.19 m
==========================  =====================  ======================

The project's checks: scan shift on all eight chains, the four-state reset
check, keep-out, routing layers and TopMetal2 passed. The floorplan check on
the final database failed one rule, stage 2's region at 67.6% with the
final revision's 7,600 um2 added (stages 1, 3, 4 and 5 at 58.4 to 61.5%);
the die's aspect ratio is 1.436 and the outline holds 51.4% of the frozen
cell area.

4 Clock trees
=============

``make clock-report`` on r12's database, each corner with its own SPEF::

    clock    sinks       count   min (ns)  mean (ns)   max (ns)  skew (ns)
    clk      registers    4742      2.060      3.149      4.034      1.974   slow
    clk      SRAM           24      2.379      2.695      3.766      1.388   slow
    axi_clk  registers      63      2.848      2.998      3.763      0.915   slow
    clk      registers    4742      0.862      1.304      1.647      0.785   fast
    Mean arrival at registers, clk less axi_clk: 0.151 ns (slow), 0.059 ns (fast)
    Hold cells: 1,920 sg13g2_dlygate4sd3_1 and one sg13g2_buf_16, 31,398 um2

5 Diagnosis
===========

The setup misses are stage 5's line-buffer reads, whose budget after the
6.56 ns SRAM read is about 1.2 ns. They met timing after detailed routing
(+0.264 ns). The ECO stage rerouted 123 nets, and the global router, which
sees Metal5 over the turned line buffers closed, guided some of them round
through the spine.

The clock tree enters in the middle of the north edge and reaches the stage
gates at the channel centres through a long trunk, and the tree builder
balances gated against free branches coarsely: the input port's registers
beside the keep-out arrive at 2.2 ns against a mean of 3.15 ns. That spread
sets the port-register miss. The 685 ps clock slew lies on one leaf that
drives output-port registers; the clock stage's port-register moves, which
join a register to a leaf nearer the mean arrival, are the likely cause and
were not yet confirmed. The two slew pins are one net of the statistics
unit, 2% over the limit.

6 Final revision
================

In r12's clone, ``make final-flow THREADS=6`` built the final revision beside
the base: the patched RTL synthesized, its floorplan copied from the base's
floorplan database, and the base's stages unchanged from scan to GDS; after
r13's ECO fix its ECO stage ran again, and ``make final-signoff`` followed.
Its sign-off ended in SIGNOFF FAIL with 27 checks passed, ``frozen`` among
them (ports, pins, pin order and outline equal to the base's)::

    FAIL  slack       setup -0.995 ns, u_flow.init_busy to stage 1's lb1 A_DIN; 53 endpoints
                      hold -0.018 ns slow on 2 stage 4 paths
    FAIL  clocks      port_skew clk 0.713 ns (at most 0.5); slew typ 608.5 ps on 84 pins
    FAIL  electrical  st0 A_DOUT[53] 73.95 fF (at most 64) and two more
    ERROR record      no row of the final revision in runs/signoff.csv

The project's checks on it: scan shift on all eight chains passed; keep-out,
routing layers and TopMetal2 passed; the comparison with the base found the
keep-out (8 shapes), the 14 macros and the grid (23,667 VDD and 24,095 VSS
shapes) equal; its stage regions read 56.6 to 62.5% of their own cells; the
four-state reset bench failed on its ID read, since it expects revision 1.

==========================  =====================  ======================
Figure                      Base (r13)             Final revision
==========================  =====================  ======================
Cells after synthesis       26,303                 27,693
Cells placed                32,432                 34,083
Standard-cell area          583,522 um2            604,041 um2
Utilization, plan's rule    53.0%                  54.9%
Decision loop, slow         5.349 ns               4.305 ns
Setup slack, slow           -0.333 ns              -0.995 ns
Power, workload             141.1 mW               142.4 mW
==========================  =====================  ======================

``make handoff`` then wrote the views of both revisions from these builds
(GDS, LEF, Liberty and SPEF of each corner from its own extraction, the
synthesized and final netlists with the scan chains, SDC of both modes);
both ended without error. The views carry the open timing items above.

7 Not run or not met
====================

- The whole sign-off passes neither run; the items stand in signoff/pending.
- The clock tree is not restructured yet (a trunk along the spine with a tap
  per tile is the next step), so the skew of r08 (0.97 ns) is not improved.
- The ECO stage's reroutes are not held to the detailed-route stage's
  timing; routing the changed nets without global-route guides over the
  line buffers is open.
