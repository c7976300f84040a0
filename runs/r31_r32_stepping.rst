.. ==========================================================================
.. r31_r32_stepping.rst : stepping 1 on release 1.2's base, release runs
.. ==========================================================================

=====================================================
r31 to r33 Stepping 1 and the Release Runs
=====================================================

1 Where r30 stopped
===================

On r30's routed base the stepping's change was made, but the route of its
changed nets, with every other net held as fixed special wiring, left four
Metal2 spacing violations at pins in the register file (section 5 of
``r26_r30_spare_cells.rst``). The trials below were run on r30's base
build, each one reading the router's
violations and the metal stage's own checks, and the last ones sign-off.

2 Trials on r30's base
======================

======  ============================================  =====================================================
Trial   Method                                        Outcome
======  ============================================  =====================================================
m7      a net that only gains pins keeps its wire;    12 violations: 8 between a branch and its own kept
        the branch ends on a port over the middle     wire (a net of its own in the route's session), one
        of the kept segment nearest the new pins;     short at a neighbour, one at a spare NAND2's input
        spares with any covered pin passed over       under ``net6708``'s via (the group's tie net, routed
                                                      again); 281 of 552 cells passed over
m8      the port covers the whole kept wire from      1 violation: the tie net at the NAND2 input, 0.18 um
        Metal2 up; only outputs judged covered        from a held box that ends 0.28 um away in the
                                                      database
m9      held boxes typed as core wiring               route clean in 27 s; the final stage stopped on an
                                                      antenna of ``u_regs.write_data[3]`` (247 against
                                                      200 at an old inverter's input), whose branch
                                                      joined on Metal2
m10     port from Metal3 up; the stall flag's         route clean, 0 antenna violations; stage setup
        crossing behind its group's buffer            +0.380 ns, hold +0.054 ns; slew at the flag's far
                                                      end was 2.77 ns (limit 2.51) before the buffer
r31a    m10 through sign-off (``make metal-layout     ``electrical``: the clear request's NOR2 drove 333
        metal-checks``)                               fF (limit 300), and ``lbl_ready``'s port net met a
                                                      spare NOR2 with no buffer; ``routing``: three
                                                      Metal2 spacing violations between changed nets and
                                                      neighbours' patches; every other check passed
m11     ``lbl_ready`` through a spare buffer beside   route clean, 51 nets, stage setup +0.365 ns
        its port net; both crossings through a
        buffer in their group and one half way
m12     held nets keep the router's patches (RECT),   route clean with 54,062 patches held; 0 antenna
        read from the edited design's DEF             violations
======  ============================================  =====================================================

Two causes lay under r30's four violations. First, the router reads a
special box of shape type NONE as a path that extends half its width past
both ends, so every held wire stood 0.1 um longer at each end than in the
database: the NAND2 input that revision 1's own tie net had reached cleanly
was then closed (m8), and the rerouted nets' accesses to crowded register
file pins failed against neighbours that in truth left room. Second, a net
that gains a pin was rerouted whole, so its accesses to old pins in the
register file's dense rows were drawn again among wires that could not move.
The stage now keeps such a net's wire and draws only a branch from each new
pin, joined on Metal3 or higher, and holds every other box as drawn. The
third gap, patches missing from the held nets, was found by sign-off's
routing check (r31a): the wire path iterator passes over them.

3 Run r31: the stepping on r30's base
=====================================

Run r31 is ``make metal-layout metal-checks THREADS=8`` at commit
``5134137`` on r30's base build (the base and final revision of release 1.2
as recorded in ``aa7a68f``).

==============================  ================================================
Figure                          r31
==============================  ================================================
Changed nets                    51: 11 keep their wires and gain a branch, 40
                                routed in full (new nets and the groups' tie
                                nets)
Routed wire                     9,504 um, 436 vias, 40 s on 4 threads
Spare cells used                25 from 8 groups: ``spare_regs_0`` (5),
                                ``spare_stage1_2`` (4), ``spare_stage1_1`` (2),
                                ``spare_stats_0`` (2), ``spare_out_2`` (6),
                                ``spare_out_1`` (4), ``spare_spine_3`` and
                                ``spare_spine_4`` (a buffer each)
Cells added, moved, resized     0 (``frozen``: base layers, ports, pins, pin
or removed                      order and outline against revision 1)
Masks changed                   9 of 21: Metal1 to Metal5 and Via1 to Via4
                                (``make metal-mask-diff``); Metal1 differs by
                                19 via landings
Scan simulation                 8 chains traced and flushed
Four-state reset check          revision 1, stepping 1: 0 failures
==============================  ================================================

Sign-off of ``signoff/mlseg_metal.toml`` on r31 passed every check but the
record, which had no row for the stepping: ``frozen`` (5 of 5, base layers
included), ``equiv`` and ``rtl`` against the stepping's own RTL, ``bench``
16 of 16, DRC 0 markers, LVS matched, ``routing`` 6 of 6, ``electrical`` 19
of 19, and ``nets_rerouted`` 51, equal to the change's list (``make
metal-checks`` compares the two). Setup at the slow corner is +0.096 ns and
hold at the fast corner +0.061 ns, the base's own paths. The stage's own
timing (the flow's extraction, not sign-off's) gave the worst paths through
the change's new nets +3.121 ns of setup at the slow corner (``lbl_ready``
to the stall flag) and +0.158 ns of hold at the fast corner (a bus address
to ``s_axi_rdata[12]``). ``signoff run --record`` then wrote the
stepping's 16 figures (commit ``679ddee``, ``runs/signoff.csv`` alone), and
``signoff run --release`` at that commit gave SIGNOFF PASS, 31 checks.

.. figure:: r31_stepping_nets.png

   Stepping 1's changed nets on r30's base (run r31), coloured by layer, and
   the spare groups: 8 in use, 38 still full.

4 Release run r32
=================

Run r32 is one ``make signoff THREADS=8`` from a clean clone of ``97acd88``:
both revisions and the stepping, uninterrupted, with the project's checks.
Its final databases of both revisions equal r30's byte for byte, and so do
their figures; the stepping's route on the base equals r31's (51 nets,
9,504 um). It took 107 minutes.

==============================  ================  ================  ================
Check or figure                 Base              Final revision    Stepping 1
==============================  ================  ================  ================
Sign-off in ``make signoff``    SIGNOFF PASS,     SIGNOFF PASS,     30 passed, record
                                30 checks         31 checks         without a row
Setup, slow corner              +0.096 ns         +0.152 ns         +0.096 ns
Hold, fast corner               +0.061 ns         +0.060 ns         +0.061 ns
``nets_rerouted``               --                --                51 (the change)
Masks changed                   --                --                9 of 21
``clk`` skew, slow              0.646 ns          0.485 ns          0.647 ns
Hold cells                      719               671               719
``signoff run --release``       PASS, 30 checks   PASS, 31 checks   PASS, 31 checks
==============================  ================  ================  ================

``make signoff`` exited 1, on the stepping's record alone: the clean clone's
``runs/signoff.csv`` had no row for ``mlseg_metal``, which was recorded from
r31 in ``679ddee`` after r32 had started. ``signoff run --record`` on r32's
builds wrote exactly the values already committed for all three, so r32
needs no record commit of its own, and ``signoff run --release`` ran at
``679ddee``. ``make handoff`` and ``make clock-report`` wrote the views and
clock figures of the three builds.

5 Release run r33
=================

Run r33 is one ``make signoff THREADS=8`` from a clean clone of ``cf7e3de``,
whose ``runs/signoff.csv`` holds the records of all three configurations.
It gave SIGNOFF PASS on the base (30 checks), the final revision (31) and
the stepping (31), every record check passing, and ``make signoff`` exited
0 after 1 hour 40 minutes. Its final databases of both revisions equal
r30's and r32's byte for byte.
