.. ==========================================================================
.. r26_r30_spare_cells.rst : spare cells and the metal-only stepping
.. ==========================================================================

=====================================================
r26 to r30 Spare Cells and the Metal-Only Stepping
=====================================================

1 Plan
======

Release 1.2 puts spare cells into both revisions, so that a late fix of
revision 1 can be made in metal only once its base layers are committed, and
makes the first such stepping. The kinds in a group follow what a fix of
this block needs: an inversion (a reset value turned round), two-input
decodes, a term added to a register's next value (AOI21), a select, a compare
or an inverter with one input tied (XNOR2), a repeater for a long new net, a
flip-flop for new state, and ties for every input. A metal-only change cannot
add a diode, so each group carries two. The scan flip-flop with reset is on
``clk`` and the core reset, so that using it needs no change to the tree, and
it sits in a scan chain. The group is listed in the specification, section
11.6.

Groups stand on a grid of at most 210 um in every free area, so that no
point of a channel lies more than about 130 um from one, against the target
of 150 um for every register. That gives 46 groups: four in each stage
channel (one of stage 1's named for the register file under the bus pins),
seven on the spine and three at its east end for the output port, seven in
the table tile, six in the statistics channel and the room east of it, and
three in the input area above the keep-out. They take 598 cells and 8,680
um2, 1.9% of the cells and 1.5% of the standard-cell area (targets 2.5% and
2%). Antenna repair of the stepping's nets would use the groups' diodes.

2 Trial r26 (t1)
================

Run r26 was ``make signoff THREADS=8`` from a clean clone of ``12e40c2``, with
the groups on the centre line of each area. Both revisions passed every
sign-off check but the record. The spare report of the base read 1.850% of
cells and 1.484% of area, and the farthest register 122.7 um from a full
group. The clock tree came out worse than release 1.1's, and hold cells and
area rose with it, as the table shows.

==============================  ============  ============
Figure (base)                   r24 (1.1)     r26
==============================  ============  ============
``clk`` skew, global route      0.567 ns      1.025 ns
``clk`` skew, routed (flow)     0.427 ns      0.490 ns
Hold cells                      591           805
Clock tree cells                1,222         1,268
Standard-cell area              570,966 um2   584,779 um2
Setup, slow corner              +0.387 ns     +0.196 ns
Hold, every corner              +0.060 ns     +0.061 ns
Power, workload                 144.55 mW     145.54 mW
==============================  ============  ============

69 of the tree's 1,268 buffers stood right beside a group. The tree's taps run
down the centre of each channel, where the groups stood, and legalization
had pushed them aside. Standard-cell area rose by 13,813 um2, of which 8,680
are the spares and 3,496 hold cells.

3 Trials r27 to r29
===================

Run r27, a clean clone of ``fc20509``, moved each group 25 um off the centre
line on alternate sides and kept Metal2 clear above every unused spare
output, so that a later change would find a way up from each. It was stopped
in the detailed route, once the stepping's flow had changed. Run r28, a clean
clone of ``0de2934`` with the same base flow, repeated r27's global route
exactly and was stopped in its detailed route: after five passes the router
still held 515 violations, 465 of them shorts between the Metal2 obstructions
and the groups' tie nets, which run across the outputs to reach the inputs
beside them. The obstructions were dropped, and the stepping's change instead
passes over any spare whose output other wires cover (section 4).

Trial r29 took r28's placement and hung the spare flip-flops on the nearest
leaf with room after the tree was built, instead of giving them to the tree
builder as sinks. The estimate at global route came out worse, and the
flip-flops were left to the tree builder.

==============================  ============  ============  ============  ============
Figure at global route (base)   r24 (1.1)     r26           r27, r28      r29
==============================  ============  ============  ============  ============
``clk`` skew, slow corner       0.567 ns      1.025 ns      0.754 ns      0.966 ns
``clk`` skew, fast corner       0.447 ns      0.857 ns      0.651 ns      0.784 ns
Hold cells                      576           787           751           848
==============================  ============  ============  ============  ============

4 Stepping trials on r26's database
===================================

The method was tried first on three nets of r24's routed base (m1), then
the stepping's change was built on r26's routed base (m2 to m6), each trial
judged by the router's violations and by sign-off's ``frozen`` check.

=====  ===========================================  ==================================================
Trial  Method                                       Outcome
=====  ===========================================  ==================================================
m1     three nets of r24's base rerouted in the     router still at 27 to 57 violations after its
       database, no other net held                  first pass over the whole die; stopped
m2     every other net held as special wiring, in   6 violations: four shorts at spare outputs that a
       a session read from DEF                      Metal2 wire crossed, two near ``lbl_valid``'s
                                                    flip-flop, where the neighbours could not move
m3     as m2, ``lbl_valid`` and ``lbl_ready`` taken 4 violations, all at spare outputs
       from the port nets at the east edge
m4     as m3, two cells taken from other groups     clean; sign-off: ``equiv``, ``rtl``, ``frozen``
                                                    passed, but ``nets_rerouted`` read 23,622
m5     as m4, routed in a session read from the     the router crashed in its access-point update
       database                                     after a clean route (signal 11)
m6     as m4 with the released flow: each cell the  7 outputs found covered (the two of m3 among
       first free one of its kind in a list of      them), 44 nets, route clean, 0 antenna
       groups                                       violations
=====  ===========================================  ==================================================

The router drops the regular wires of special nets when it writes its
result, and a database that passes through DEF no longer equals revision 1's
wire by wire, so sign-off counted nearly every net as rerouted. The final
stage therefore reads revision 1's edited database and encodes into it only
the changed nets' wires, taken from the route's DEF, and writes the database
before extraction, which drops the router's patches. On m4's route this read
``nets_rerouted`` 41 with ``frozen`` passing. The shorts at spare outputs
are avoided by passing over every spare whose output other wires cover
(m6), since the obstructions of r27 and r28 also kept the groups' own tie
nets out.

5 Release run r30
=================

Run r30 is one ``make signoff THREADS=8`` from a clean clone of ``7021e72``.
Both revisions passed every sign-off check but the record. After the
record commit ``aa7a68f``, ``signoff run --release`` gave SIGNOFF PASS on
both (30 checks in the base, 31 in the final revision). The project's checks
passed: the stage record counted 0 fixed cells moved,
freed or removed in every stage (612 fixed from the spare stage, 2,048 from
the clock stage), the spare report 133.7 um from the farthest register to a
full group, the scan simulation traced all eight chains in the netlist. The
base's figures against release 1.1 are in the table below.

==============================  ============  ============
Figure (base)                   r24 (1.1)     r30 (1.2)
==============================  ============  ============
Setup, slow corner              +0.387 ns     +0.096 ns
Hold, fast corner               +0.060 ns     +0.061 ns
Hold cells                      591           719
``clk`` skew, slow / fast       0.455 /       0.646 /
                                0.272 ns      0.372 ns
Clock tree cells                1,428         1,436
Standard-cell area              570,966 um2   581,466 um2
Power, workload                 144.55 mW     145.13 mW
Stage regions, highest          61.2%         63.1%
==============================  ============  ============

The stepping's stage stopped: ``no free inv in spare_stage1_2 spare_regs_0
spare_stage1_1 spare_stage1_0``. On r30's layout 139 of 460 spare outputs
were covered by other nets' Metal2, in stage 1's channel most of all. With a
group's XNOR2 allowed as an inverter and more groups in the lists, the
change was made, and its route left four Metal2 spacing violations, each
between a rerouted register-file net and a held neighbour at the pins of
the register file (``_14760_`` beside ``row_regions[2]``, ``_12292_`` beside
``_12293_``, ``_12299_`` beside ``net5139``, ``metal_status_index`` beside
``net6708``). A variant that left the tapped nets their wires and routed
only a branch read fewer violations, but the router had left those nets'
new pins unrouted, and it was withdrawn. The stepping therefore has no
database, and ``make signoff`` exited 1 on it. Not run: the stepping's
layout checks, mask difference and sign-off.
