.. ==========================================================================
.. r22_r23_clock_trials.rst : clock tree trials for release 1.1
.. ==========================================================================

==================================================
r22 and r23 Clock Tree Trials for Release 1.1
==================================================

1 Trees of Release 1.0.1
========================

Release 1.0.1 (run r21) balanced its trees on placement estimates. The base's
``clk`` registers then arrived between 2.669 and 3.176 ns at the slow corner
on its extracted parasitics (skew 0.507 ns), against 2.676 to 2.997 ns when
the same routed netlist was timed on placement estimates (0.321 ns). The
table compares the two readings by branch.

===================  ======  =====================  =====================  ==========
Branch               Sinks   Estimate (ns)          Extracted (ns)         Difference
===================  ======  =====================  =====================  ==========
Statistics gate      884     2.817 / 2.879 / 2.997  2.962 / 3.019 / 3.176  +0.140
Every other branch   3,857   2.676 / 2.771 / 2.959  2.669 / 2.799 / 3.097  +0.028
===================  ======  =====================  =====================  ==========

Minimum, mean and maximum are given for each branch. A register passed
through 18 to 22 tree cells, so small errors added up along the deepest
branch. Most nets departed by a few picoseconds, but nets that joined the
channels of neighbouring line buffers went round them. The line buffers block
Metal1 to Metal4, and the global router sees Metal5 closed above them, so a
trunk net between two channels was routed along the spine or round the macros'
ends::

    net       pins  estimate (HPWL)  routed    layers (um)
    net7500   2     498 um           1,561 um  Metal3 305, Metal4 1,015, Metal5 241
    net7505   2     547 um           1,424 um  Metal3 36, Metal4 879, Metal5 509
    clknet_0_u_stats.gated_clk       811 um    Metal2 280, Metal3 531

The statistics gate sits in the channel between the statistics macros, while
most of its registers sit in the channel between the table macros, two macros
below, so its whole branch went round them.

The 1,478 hold cells of the base were read by the endpoint that each chain
of cells feeds. Half sat on SRAM inputs, a quarter on scan shift paths:

=========================================  ===========
Endpoint                                   Hold cells
=========================================  ===========
SRAM data and address inputs               about 720
Scan inputs (``SCD``) of flip-flops        about 415
Data inputs of flip-flops, other logic     about 340
=========================================  ===========

The SRAM views want 1.03 ns of hold on ``A_DIN`` and 0.85 ns on ``A_ADDR``
at the slow corner, with setup times of -0.92 and -0.74 ns, and the macros'
leaves arrived 0.15 ns before the registers' mean. The scan chains are
stitched along a curve before the tree exists, and 2,580 of their 4,797
links joined flip-flops on different leaves, 448 of them into a leaf that
the clock reached more than 50 ps later. The line buffers' read paths were
the closest paths to the macros (``B_DOUT``, +0.494 ns).

2 Changes
=========

- Each SRAM is clocked 0.6 ns ahead of the registers' mean arrival, from
  the net of its own tree whose arrival fits best, through a
  ``sg13g2_buf_16`` beside that net.
- The scan chains are stitched again after the tree is built. Each chain
  keeps its flip-flops, ports and lockup latch; its flip-flops are grouped
  by leaf, and the groups are visited nearest first, with a penalty on a
  group that the clock reaches later than the one before.
- The tree is legalized after it is built and again before it is balanced,
  and it is locked after the delay cells are placed (section 3).
- Global route, detailed route and ECO read the constraints once the clock
  arrivals have wires, because the port budgets take their reference
  register from the arrivals when the constraints are read. Read on the
  unrouted tree, the ECO stage had chosen a register 39 ps early, which was
  the whole difference between its +0.129 ns on ``lbl_ready`` and
  sign-off's +0.089 ns. ``lbl_ready`` itself drives one buffer; its path
  spends 1.81 ns in one enable branch of the output port, so it was neither
  registered nor duplicated.
- Stage 2's region gets a density guide during global placement (section
  4).

3 Trials
========

The trials ran the clock and global-route stages (r22), then detailed
routing and the ECO stage of the chosen ones (r23), at 4 to 8 threads, in
work folders outside the repository. The table gives ``clk`` at the slow
corner on placement estimates at the end of the clock stage, the hold cells
after the clock and global-route stages, and the worst slacks after
global-route repair (setup slow, hold fast).

========  ==============  ==========================================  ==========  ===========  ==============
Trial     Placement       Clock stage                                 Skew (ns)   Hold cells   Setup / hold
========  ==============  ==========================================  ==========  ===========  ==============
r21       as released     as released                                 0.332       913 / 1,420  +0.101 / -0.095
T1        r21's           SRAM lead, scan order                       0.390       318 / 661    -1.047 / -0.155
T2        guide 80%       as T1                                       0.718       343 / 998    +0.046 / -0.320
T1c       r21's           T1, tree legalized alone after balance      0.499       302 / 853    -0.412 / -0.123
T3d       guide 90%       as T1                                       0.813       400 / 1,160  -0.843 / -0.568
T4        guide 90%       T1, tree legalized before balance, locked   0.260       249 / 607    +0.212 / -0.166
T4b       r21's           as T4                                       0.324       291 / 638    +0.246 / -0.327
T5        guide 90%       T4 with tile taps                           0.451       214 / 392    +0.199 / +0.022
========  ==============  ==========================================  ==========  ===========  ==============

T1's setup miss after global route was one net of stage 5, which a
``sg13g2_nor3_1`` drove round line buffer ``u_lb1`` (0.236 pF). T2 and T3d
showed why the tree moved within the stage: the wire repair puts its
repeaters along a net's straight path, often on a macro, and the
legalization after repair moved them to the macro's edge, with the hold
cells::

    moved    cell        before            after
    261.8 um wire7482    (1441, 374) um    (1210, 404) um
    227.3 um clkbuf_skew_279 (607, 1506) um (628, 1300) um

87 tree cells moved more than 100 um in T3d, and the skew went from 0.272
to 0.813 ns. T4 legalizes the tree before it balances it, so that the
balance sees the cells where they stay. ``r22_t4_clock.png`` shows T4's
``clk`` tree after global route: trunk nets still cross the line buffers
between neighbouring channels.

4 Routed Trials
===============

T4, T5 and T6 (T4 with the tree legalized once more before the gate buffers
are chosen) were routed and taken through the ECO stage on the base, and T4's
scripts on the final revision (F4). Skew is that of ``make clock-report`` on
the ECO stage's extracted parasitics (minimum to maximum over the registers
of ``clk``); the detailed-route column is the route stage's own reading.

========  ============  =================  ===========  ==========  ===================
Trial     Route stage   After ECO,         Hold cells   Setup       ``clk`` tree cells
          skew (ns)     slow / fast (ns)                slow (ns)   (count, um2)
========  ============  =================  ===========  ==========  ===================
r21       0.470         0.507 / 0.262      1,478        +0.129      1,329, 36,876
T4        0.498         0.581 / 0.281      619          +0.215      1,337, 37,622
T5        0.545         0.613 / 0.353      453          +0.085      1,404, 43,377
T6        0.427         0.455 / 0.272      591          +0.387      1,365, 37,818
r21 F     0.690         0.754 / 0.425      1,815        --          1,384, 37,589
F4        0.440         0.458 / 0.286      552          +0.288      1,322, 36,867
========  ============  =================  ===========  ==========  ===================

In T4 the whole tail was the statistics branch. Its gate had no buffer,
because the gate buffers were chosen before the tree was legalized, when the
branch's root still stood beside the gate; legalized, the root stood 275 um
away, and the gate's own net departed from its estimate by +0.192 ns::

    u_stats.u_clock_gate.u_gate   net7374             1.388 ns   (estimate 1.390)
    clkbuf_0_u_stats.gated_clk    u_stats.gated_clk   1.976 ns   (estimate 1.786)

T6 legalizes the tree before the gate buffers are chosen, and the statistics
gate then drives its own buffer again.

T5 cut every tree into tiles (five stage channels, the table tile and the
input region) with a tap buffer at each tile's mouth on the spine, fed along
the spine. It gave the fewest hold cells (453), but the taps far from the
clock pins came late, the balance put 306 delay cells in front of the others,
the tree grew by 67 cells and 5,755 um2, and ``axi_clk`` ended 237 ps before
``clk``, over the 200 ps of the plan. It was dropped.

None of the trials reached the skew of 0.35 ns at the slow corner on
extracted parasitics. Each departs from the placement estimate by branch:
the estimate of T4 read 0.260 ns. The departures come from nets that join
channels across the line buffers and from repeaters that the legalization
moves to the macros' edges, and a balance on placement estimates cannot see
either.

5 Stage 2's Region
==================

A density guide over stage 2's region (a partial blockage during global
placement only) was tried at 80% and 90% of the sites. The table gives the
region with the final revision's 7,600 um2 added.

==========  ================  ============  ============
Guide       Global placement  Clock stage   Global route
==========  ================  ============  ============
none (r21)  57.3%             --            66.9%
none (T1)   --                --            65.2%
80% (T2)    47.9%             54.1%         54.7%
90% (T4)    --                --            59.3%
==========  ================  ============  ============

The other stage regions read 59.4 to 61.2% in T4 after global route. The
release uses 90%.

6 Release 1.1
=============

Run r24 was one ``make signoff THREADS=8`` from a clean clone of
``8298464`` (T6's scripts with the guide at 90%), both revisions,
uninterrupted, in 1 hour 26 minutes. The base repeated T6's figures at every
stage. Both revisions passed every check but the record, whose figures had
moved from r21's::

    FAIL  record       15 of 18 items passed
            fail cell_area_um2: 5.7097e+05, recorded as 5.8427e+05
            fail excepted_endpoints: 2368, recorded as 2288
            fail setup_slack_ns: 0.38726, recorded as 0.088889
    SIGNOFF FAIL mlseg (not signed off): 29 passed; failed: record

``signoff run --record`` on both builds wrote ``runs/signoff.csv``, committed
alone as ``f86a004``, and ``signoff run --release`` on both builds at that
commit then passed::

    SIGNOFF PASS mlseg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mlseg_final: 31 passed; not applicable: rebuilt, levels, faults

The project's floorplan check of the base passed, stage 2's region at
59.5% with the final revision's share. The table gives sign-off's figures
of both revisions against r21.

==========================  ==========  ==========  ==========  ==========
Figure                      Base r21    Base r24    Final r21   Final r24
==========================  ==========  ==========  ==========  ==========
Setup, slow (ns)            +0.089      +0.387      +0.078      +0.569
Hold, fast (ns)             +0.061      +0.060      +0.059      +0.054
Port registers (ns)         0.258       0.121       0.277       0.333
Clock skew, slow (ns)       0.507       0.455       0.754       0.478
Clock slew (ps)             113         70          75          56
Clock power (mW)            22.86       23.43       23.22       23.14
Power (mW)                  144.27      144.55      145.36      144.99
Cell area (um2)             584,266     570,966     608,381     586,730
Placed cells                32,210      31,375      34,002      32,647
==========================  ==========  ==========  ==========  ==========

``make handoff`` and ``make clock-report`` wrote both revisions' views and
clock figures from r24, and ``make clock-report-demo`` on the base stopped on
the leaf buffer that it had cut off (``clkbuf_leaf_0_clk_regs``), as it must.

The worst paths at sign-off are these::

    base   setup slow  +0.387 ns  u_flow.init_busy -> g_stage[2].u_stage.u_lb1.u_macro
    base   hold fast   +0.060 ns  s_axi_awaddr[6] -> u_regs.write_index[4]
    final  setup slow  +0.569 ns  lbl_ready -> u_out.lbl_data[42]
    final  hold fast   +0.054 ns  u_stats.stats_write_data[79] -> u_stats.u_st1.u_macro

The base's worst setup path now ends at an SRAM input, which the lead of its
clock costs 0.6 ns, and ``lbl_ready`` is no longer the base's worst path.

The final revision's first global route overflowed by 8 tracks in 7 places
at the corner of ``lt0`` and the spine (16 tracks in 11 places in r21), which
repair's incremental route cleared, and its route stage took 35 minutes (46
in r21). Run r25 was one ``make signoff THREADS=8`` from a clean clone of the record
commit ``f86a004``. Its clock-stage database equalled r24's, its figures
repeated r24's in both revisions, and it ended with the record passing::

    SIGNOFF PASS mlseg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mlseg_final: 31 passed; not applicable: rebuilt, levels, faults
    make exit 0

