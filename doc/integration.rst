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
run r21 (the signed-off build), at the slow and fast corners, as
``make clock-report`` measures it with each corner's hand-off SPEF in the
functional mode. Each arrival is the latency from the clock port to a clock
pin, midway between its early and late arrival.

==========================  ========  =========  ========  ========  =========  ========
Sinks (count)               Slow min  Slow mean  Slow max  Fast min  Fast mean  Fast max
==========================  ========  =========  ========  ========  =========  ========
``clk`` registers (4742)    2.669 ns  2.840 ns   3.176 ns  1.177 ns  1.264 ns   1.439 ns
``clk`` SRAM pins (24)      2.436 ns  2.691 ns   2.976 ns  1.076 ns  1.189 ns   1.347 ns
``axi_clk`` registers (63)  2.684 ns  2.804 ns   2.863 ns  1.139 ns  1.178 ns   1.198 ns
==========================  ========  =========  ========  ========  =========  ========

No SRAM is clocked by ``axi_clk``. The skew between the earliest and the
latest register is 0.507 ns (slow) and 0.262 ns (fast) on ``clk``. The mean
arrival at the registers of ``clk`` is 0.036 ns (slow) and 0.086 ns (fast)
later than that of ``axi_clk``. Hold repair placed 1,478 hold cells
(``hold*``) with 24,132 um2 of cell area.

The final revision's trees, from the same run and script with
``BUILD=build/final``, are given in the next table.

==========================  ========  =========  ========  ========  =========  ========
Sinks (count)               Slow min  Slow mean  Slow max  Fast min  Fast mean  Fast max
==========================  ========  =========  ========  ========  =========  ========
``clk`` registers (4852)    2.764 ns  2.995 ns   3.518 ns  1.197 ns  1.332 ns   1.622 ns
``clk`` SRAM pins (24)      2.708 ns  2.875 ns   3.244 ns  1.178 ns  1.253 ns   1.455 ns
``axi_clk`` registers (81)  2.843 ns  2.945 ns   3.033 ns  1.207 ns  1.244 ns   1.281 ns
==========================  ========  =========  ========  ========  =========  ========

Its ``clk`` skew is 0.754 ns (slow) and 0.425 ns (fast), ``clk`` arrives
0.050 ns (slow) and 0.088 ns (fast) after ``axi_clk``, and hold repair placed
1,815 hold cells with 29,624 um2 of cell area.

Both resets are active low and may change at any time. Each is synchronized
inside the block. The minimum pulse lengths and the waits after release are
in the specification, section 8.2.

4 Power
=======

The block's supply pins are its TopMetal1 vertical straps, ``VDD`` and
``VSS``. The chip's grid connects to them from TopMetal2, which the block
leaves empty. The static IR-drop limit is 3% for each rail, and the drop
inside the block is part of the chip's budget, since the drops of the levels
add. Sign-off read 0.11% on ``VDD`` and 0.08% on ``VSS`` in run r21, with
the block's own pins as ideal feeds and the power of the sustained workload
at the typical corner (144.3 mW), so the figure is an estimate of the block's
share only.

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
Both sets were written from run r21's signed-off builds. Both folders hold the files listed in the table
below.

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

The items below stand in the delivered base revision.

===================================  =====================================================================
Item                                 Effect for integration
===================================  =====================================================================
Final revision's routing time        its route stage takes 46 minutes against the base's 25, in the corner
                                     of ``lt0`` and the spine, where global routing leaves 16 tracks of
                                     overflow
Stage 2's placement region           67.4% on the base with the final revision's share against 65%; the
                                     final revision itself reads 63.4%
Clock balance before routing         routed skew 0.507 ns against 0.33 ns estimated; the port registers
                                     lie within 0.258 ns of the mean, inside the 0.5 ns window
IR drop                              computed with ideal feeds at the block's pins; the chip's grid adds
                                     its own drop
===================================  =====================================================================

