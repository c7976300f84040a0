.. ==========================================================================
.. integration.rst : notes for chip integration
.. ==========================================================================

=================
Integration Notes
=================

1 Block
=======

``mlseg`` is delivered as one flat hard macro in IHP SG13G2. Its ports,
registers and their behaviour are in the interface description, and its
function in the specification. This note covers what the chip's floorplan,
clocking, power and timing need from the block.

1.1 Stepping 1 of revision 1
----------------------------

Revision 1 has a second stepping, a metal-only fix with the same ports
(specification, section 12). Software tells the parts apart by register
``ID``, which reads 0x4D4C0105 in stepping 0, 0x4D4C1105 in stepping 1 and
0x4D4C0205 in revision 2. In stepping 1 ``MIN_RUN`` resets to 3 instead of 2,
so a driver that needs the same labels on every part must write ``MIN_RUN``
after each register-file reset. ``STATUS`` bit 3, ``LABEL_STALL``, records
that the label port held a label that was not taken, and a write of 1 to it
clears it (interface description, section 3.1).

Both revisions hold 46 spare groups of 13 cells for metal-only fixes
(specification, section 11.6). Stepping 1 uses 25 cells from 8 groups
(``spare_regs_0``, ``spare_stage1_1``, ``spare_stage1_2``, ``spare_stats_0``,
``spare_out_1``, ``spare_out_2``, and the buffers of ``spare_spine_3`` and
``spare_spine_4``; run r31, ``metal_spares.txt`` of the stepping's build),
so 38 groups are still full for a later stepping, among them every group of
stages 2 to 5, the table tile and the input area, and ``spare_out_0``,
``spare_stage1_0`` and ``spare_spine_1`` near the register file and the
label pins. The stepping changes metal and via layers only: Metal1 to
Metal5 and Via1 to Via4, 9 of the 21 masks that differ between the
stepping's and revision 1's GDS (``make metal-mask-diff``); the base layers,
ports, pins and outline are those of revision 1, and its views are written
with revision 1's by ``make handoff``.

2 Outline and keep-out
======================

The outline, fixed at RTL freeze, is a die of 2,075.04 x 1,444.98 um
(2,998,391 um2), with the core 2 um inside every edge. Both revisions use this
one outline, keep-out and pin placement. A square of 200 x 200 um at the
south-west corner holds no cells, routing or pins, and is left for the
chip's process and temperature monitor beside the analog supply pads.

The table below gives the pin sides.

=====================================================  =======
Pins                                                   Side
=====================================================  =======
``vec_valid``, ``vec_ready``, ``vec_data``             west
``lbl_valid``, ``lbl_ready``, ``lbl_data``             east
``s_axi_*``, ``clk``, ``axi_clk``, resets, scan, test  north
=====================================================  =======

The vector pins sit on the west edge between the keep-out and the north-west
tile (y 205 to 752 um), the label pins on the east edge at the spine (y 692 to
752 um), the bus pins over the north-west tile's channel, the clocks and
resets in the middle of the north edge (x 1,411 to 1,453 um) and the scan pins
over the north-east tile's channel. Pin shapes are on Metal2 and Metal3.

3 Clocks and resets
===================

``axi_clk`` must be ``clk`` divided by two from the same source, with its
rising edges on every second rising edge of ``clk``. Paths between the two
domains are timed as synchronous and carry no synchronizer, so the chip's
clock generator must keep the two in phase at the block's pins within the
insertion-delay difference that the block's timing views state.

The table below gives the insertion delay of the base revision as built in
run r39, at the slow and fast corners, as ``make
clock-report`` measures it with each corner's hand-off SPEF in the functional
mode. Each arrival is the latency from the clock port to a clock pin, midway
between its early and late arrival. The ``clk`` registers include the lockup
latch and the spare flip-flops.

==========================  ========  =========  ========  ========  =========  ========
Sinks (count)               Slow min  Slow mean  Slow max  Fast min  Fast mean  Fast max
==========================  ========  =========  ========  ========  =========  ========
``clk`` registers (4788)    2.763 ns  2.924 ns   3.193 ns  1.203 ns  1.302 ns   1.479 ns
``clk`` SRAM pins (24)      2.131 ns  2.226 ns   2.333 ns  0.924 ns  0.976 ns   1.047 ns
``axi_clk`` registers (63)  2.788 ns  2.829 ns   2.861 ns  1.162 ns  1.184 ns   1.208 ns
==========================  ========  =========  ========  ========  =========  ========

No SRAM is clocked by ``axi_clk``. The SRAMs are clocked about 0.70 ns
(slow) ahead of the registers of ``clk`` on purpose, for the hold of their
inputs (specification, section 8.1). The skew between the earliest and the
latest register is 0.430 ns (slow) and 0.276 ns (fast) on ``clk``. The mean
arrival at the registers of ``clk`` is 0.095 ns (slow) and 0.118 ns (fast)
later than that of ``axi_clk``. The ``clk`` tree has 1,387 cells (38,598 um2)
and the ``axi_clk`` tree 68 (1,889 um2), and hold repair placed 620 hold cells
(``hold*``) with 10,124 um2 of cell area.

The final revision's trees, from the same run and script with
``BUILD=build/final``, are given in the next table.

==========================  ========  =========  ========  ========  =========  ========
Sinks (count)               Slow min  Slow mean  Slow max  Fast min  Fast mean  Fast max
==========================  ========  =========  ========  ========  =========  ========
``clk`` registers (4898)    2.754 ns  2.933 ns   3.368 ns  1.213 ns  1.317 ns   1.607 ns
``clk`` SRAM pins (24)      2.158 ns  2.262 ns   2.452 ns  0.946 ns  1.005 ns   1.164 ns
``axi_clk`` registers (81)  2.719 ns  2.836 ns   2.943 ns  1.154 ns  1.203 ns   1.246 ns
==========================  ========  =========  ========  ========  =========  ========

Its ``clk`` skew is 0.613 ns (slow) and 0.395 ns (fast), ``clk`` arrives
0.097 ns (slow) and 0.114 ns (fast) after ``axi_clk``, its trees have 1,392
and 71 cells (38,571 and 2,141 um2), and hold repair placed 772 hold cells
with 12,605 um2 of cell area. The SRAMs lead the registers' mean by about
0.67 ns (slow).

Both resets are active low and may change at any time. Each is synchronized
inside the block. Each reset acts at the second edge of its own clock, so both
clocks must run while a reset is low. The minimum pulse lengths and the waits
after release are in the specification, section 8.2.

4 Power
=======

The block's supply pins are its TopMetal1 vertical straps, ``VDD`` and
``VSS``. The chip's grid connects to them from TopMetal2, which the block
leaves empty. The static IR-drop limit is 3% for each rail, and the drop
inside the block is part of the chip's budget, since the drops of the levels
add. Sign-off read 0.09% in the base and 0.11% in the final revision in run
r39, with the block's own pins as ideal feeds and the power of the sustained
workload at the typical corner (145.2 and 146.2 mW), so the figure is an
estimate of the block's share only.

5 Test
======

Scan runs in eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` at
25 MHz, with ``scan_en`` and ``test_mode`` high and both clock ports driven in
phase. ``scan_en`` and ``test_mode`` must be held low in functional
operation. The SRAM macros are not on any chain, and their BIST ports are
tied off inside the block.

6 Hand-off views
================

``make handoff`` writes the views of a build from its final database. The
base revision's views are in ``build/flow/handoff/`` and the final
revision's, built with ``BUILD=build/final``, in ``build/final/handoff/``.
Both sets were written from run r39's builds. Both folders hold
the files listed in the table below.

=========================  ==========================================================  ==========================
View                       Contents                                                    Corner and parasitics
=========================  ==========================================================  ==========================
``mlseg.gds``              the block's layout, SRAM cells merged                       none
``mlseg.lef``              abstract with pins, obstructions and TopMetal1 supply pins  none
``mlseg_synth.v``          netlist after synthesis                                     none
``mlseg.v``                final netlist with the eight scan chains stitched           none
``mlseg_pg.v``             final netlist with supply connections                       none
``mlseg_scan_chains.tsv``  flip-flops of each scan chain in shift order, with clock    none
``mlseg_slow.spef``        extracted parasitics                                        slow, capacitance x 1.12
``mlseg_typ.spef``         extracted parasitics                                        typical, nominal
``mlseg_fast.spef``        extracted parasitics                                        fast, capacitance x 0.88
``mlseg_slow.lib``         timing model at ``slow_1p08V_125C``                         ``mlseg_slow.spef``
``mlseg_typ.lib``          timing model at ``typ_1p20V_25C``                           ``mlseg_typ.spef``
``mlseg_fast.lib``         timing model at ``fast_1p32V_m40C`` (SRAMs at -55 C)        ``mlseg_fast.spef``
``mlseg_func.sdc``         functional-mode constraints, self-contained                 all three SPEFs
``mlseg_shift.sdc``        shift-mode constraints, self-contained                      all three SPEFs
=========================  ==========================================================  ==========================

6.1 Parasitics
--------------

Each SPEF comes from an extraction of its own, with the kit's extraction rules
(``IHP_rcx_patterns.rules``). These rules hold a single nominal model, and
the sign-off timing derives its corners from it by scaling every capacitance,
to ground and coupling alike, while the resistance stays nominal. The hand-off
SPEFs are scaled the same way, so that the views carry the wire delays that
the block was signed off with. A comment line after the header of each SPEF
states its scaling. On the base revision, every net's capacitance in the
three files agrees with the sign-off's parasitics to within 0.001%.

6.2 Timing models
-----------------

Each Liberty view is written by OpenROAD's ``write_timing_model`` in a
session of its own, with only its corner's cell and SRAM libraries loaded and
only its corner's SPEF read, so that the fast view carries the fast
clock-to-output delays. The table below gives the conditions that every
timing model is written under.

===========================  ==============================================================
Condition                    Value
===========================  ==============================================================
Mode                         ``func``, with ``scan_en`` and ``test_mode`` held at 0
Clocks                       ``clk`` and ``axi_clk`` propagated through the routed trees
Constraints                  ``constraints/mlseg_func.sdc`` with its 5% early and late derates
Input ports                  no driving cell, because the chip's own drivers replace it
Cell area                    the die's area
Supply pins                  ``VDD`` and ``VSS`` as ``pg_pin`` groups under a voltage map
===========================  ==============================================================

The SDC views keep the ports' driving cell and loads, because they state the
conditions of the block's sign-off. Their port budgets count from the register
nearest the mean clock arrival of the routed trees at all three corners.

6.3 Abstract
------------

The LEF leaves TopMetal2 free over the block, because the chip's grid reaches
the TopMetal1 supply pins from it, and leaves the keep-out square
unobstructed for the monitor.

7 Weaknesses
============

The items below stand in both delivered revisions.

===================================  =====================================================================
Item                                 Effect for integration
===================================  =====================================================================
Final revision's routing time        its route stage took 72 minutes on 6 threads against the base's
                                     27 on 8 (r34); its first global route overflows by 5 tracks in 4
                                     places at the corner of ``lt0`` and the spine, which repair clears
Clock balance before routing         the tree is balanced on placement estimates; routed skew at the
                                     slow corner is 0.646 ns in the base and 0.485 ns in the final
                                     revision, where global route read 0.747 and 0.669 ns (r34); the
                                     port registers lie within 0.244 and 0.309 ns of the mean, inside
                                     the 0.5 ns window
SRAM clock lead                      the SRAMs' clock pins arrive about 0.72 ns (base) and 0.63 ns
                                     (final revision) before the registers' mean at the slow corner; a
                                     view of the block carries it
IR drop                              computed with ideal feeds at the block's pins; the chip's grid adds
                                     its own drop
===================================  =====================================================================

