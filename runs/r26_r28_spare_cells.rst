.. ==========================================================================
.. r26_r28_spare_cells.rst : spare cells and the metal-only stepping
.. ==========================================================================

=====================================================
r26 to r28 Spare Cells and the Metal-Only Stepping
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

3 Trial r27 (t2)
================

Run r27, a clean clone of ``fc20509``, moved each group 25 um off the centre
line on alternate sides and kept Metal2 clear above every unused spare
output. It was stopped in the detailed route, once the stepping's flow had
changed. At global route the skew estimate read 0.754 ns (r26 1.025, r24
0.567) and the stage held 751 hold cells (r26 787, r24 576).

4 Stepping trials on r26's database
===================================

The stepping's change was built on r26's routed base in five trials, each
judged by the router's violations and by sign-off's ``frozen`` check.

=====  ===========================================  ==================================================
Trial  Method                                       Outcome
=====  ===========================================  ==================================================
m1     changed nets rerouted in the database, no    router still at 27 to 57 violations after an hour
       other net held                               in its first pass over the whole die; stopped
m2     every other net held as special wiring, in   6 violations: four shorts at spare outputs that a
       a session read from DEF                      Metal2 wire crossed, two near ``lbl_valid``'s
                                                    flip-flop, where the neighbours could not move
m3     as m2, ``lbl_valid`` and ``lbl_ready`` taken 4 violations, all at spare outputs
       from the port nets at the east edge
m4     as m3, two cells taken from other groups     clean; sign-off: ``equiv``, ``rtl``, ``frozen``
                                                    passed, but ``nets_rerouted`` read 23,622
m5     as m4, routed in a session read from the     the router crashed in its access-point update
       database                                     after a clean route (signal 11)
=====  ===========================================  ==================================================

The router drops the regular wires of special nets when it writes its
result, and a database that passes through DEF no longer equals revision 1's
wire by wire, so sign-off counted nearly every net as rerouted. The final
stage therefore reads revision 1's edited database and encodes into it only
the changed nets' wires, taken from the route's DEF, and writes the database
before extraction, which drops the router's patches. On m4's route this read
``nets_rerouted`` 41 with ``frozen`` passing. The shorts at spare outputs are
what the Metal2 obstructions of r27 keep away.

5 Release run r28
=================

Run r28 is the release run (section to be completed from its reports).
