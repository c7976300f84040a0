.. ==========================================================================
.. runs.rst : table of flow runs
.. ==========================================================================

====
Runs
====

Each run that decided something is listed below with the stage it reached.
Slacks are at the slow corner in mode ``func`` with 5% derates and 260 ps of
setup uncertainty. Area is standard-cell area. A dash marks a figure that the
stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - Outline (um)
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router DRC
     - Area (um2)
   * - r01
     - ``4eed1ad``
     - placed
     - 2,136 x 1,526
     - +0.018
     - 0
     - --
     - --
     - --
     - 503,133
   * - r02
     - ``705b9f4``
     - global route
     - 2,136 x 1,526
     - +0.090 (tree)
     - 0
     - +0.065
     - about 7,200
     - --
     - --
   * - r03
     - ``4a4d443``
     - global route
     - 2,256 x 1,526
     - +0.149
     - 0
     - -0.165 (before repair)
     - 420
     - --
     - --
   * - r04
     - ``90ea04a``
     - routed, GDS
     - 2,337 x 1,526 die
     - +0.374
     - 0
     - -0.165
     - 0
     - 0
     - 569,725
   * - r05
     - ``309b219`` + flow
     - routed, GDS
     - 2,337 x 1,536 die
     - +0.482
     - 0
     - -0.003
     - 0
     - 0
     - 574,949
   * - r06
     - ``b6c4858``
     - ECO, GDS
     - 2,337 x 1,538 die
     - +0.395
     - 0
     - +0.017
     - 0
     - 0
     - 565,740
   * - r07
     - separate build
     - global route
     - 2,063 x 1,460 die
     - -0.264 (before repair)
     - -0.617
     - -0.219 (before repair)
     - 722
     - --
     - 561,500 (tree)
   * - r08
     - ``cb3fdeb``
     - make signoff
     - 2,337 x 1,538 die
     - +0.390
     - 0
     - +0.010
     - 0
     - 0
     - 566,055
   * - r09
     - working tree on ``fbb6748``
     - global route
     - 2,084 x 1,439 die
     - -0.566 (before repair)
     - -15.7
     - -0.550 (before repair)
     - 313 (283 over line buffers)
     - --
     - --
   * - r10
     - working tree on ``78d9144``
     - global route
     - 2,084 x 1,439 die
     - --
     - --
     - --
     - 1,540
     - --
     - --
   * - r11
     - working tree on ``78d9144``
     - global route
     - 2,084 x 1,439 die
     - -0.503 (before repair)
     - -5.0
     - -1.626 (before repair)
     - 12 places outside line buffers
     - --
     - --
   * - r12
     - ``fe12a79``
     - sign-off (FAIL)
     - 2,075 x 1,445 die
     - -0.333
     - -0.861
     - +0.039
     - 106 (all over line buffers)
     - 0 (29,761 at sign-off)
     - 583,522
   * - r13
     - ``ddfdbfb`` (r12's clone, ECO onward)
     - sign-off (FAIL)
     - 2,075 x 1,445 die
     - -0.333
     - -0.861
     - +0.039
     - 106 (all over line buffers)
     - 0
     - 583,522
   * - r14
     - ``ad6a965``
     - detailed route (stopped); final revision: global route (overflow)
     - 2,075 x 1,445 die
     - +0.338
     - 0
     - -0.076
     - 93 over line buffers; final revision 11 elsewhere (19 tracks)
     - 0
     - 583,052
   * - r15
     - ``243d967``
     - sign-off (FAIL: hold, electrical); final revision: detailed route (stopped)
     - 2,075 x 1,445 die
     - +0.154
     - 0
     - -0.089
     - 93 over line buffers; final revision 11 elsewhere (19 tracks)
     - 0
     - 582,867
   * - r16
     - ``0938b1f``
     - both revisions signed off (record, then release)
     - 2,075 x 1,445 die
     - +0.154
     - 0
     - +0.052
     - 93 over line buffers; final revision 11 elsewhere (19 tracks)
     - 0 (both revisions)
     - 583,689
   * - r17
     - ``f394210``
     - rebuild of release 1.0, compared with r16 stage by stage; detailed route (stopped)
     - 2,075 x 1,445 die
     - +0.101 (global route)
     - 0
     - +0.029 (global route)
     - 93 over line buffers
     - --
     - --
   * - r18
     - ``8bf5772``
     - base: sign-off (FAIL: record only; PASS after ``--record``); final revision: ECO (stopped on hold)
     - 2,075 x 1,445 die
     - +0.089
     - 0
     - +0.061
     - 93 over line buffers; final revision 11 elsewhere (16 tracks)
     - 0
     - 584,250
   * - r19, r20
     - ``4cc2662``, ``ae1d9ae``
     - stopped before the ECO stage
     - 2,075 x 1,445 die
     - --
     - --
     - --
     - --
     - --
     - --
   * - r21
     - ``5e4aa1c``
     - both revisions signed off (record, then release): release 1.0.1
     - 2,075 x 1,445 die
     - +0.089
     - 0
     - +0.061
     - 93 over line buffers; final revision 11 elsewhere (16 tracks)
     - 0 (both revisions)
     - 584,266
   * - r22
     - ``f9d412d`` and its work tree
     - clock and global-route stages only, trials T1 to T5
     - 2,075 x 1,445 die
     - +0.212 (T4, after repair)
     - 0
     - -0.166 (T4, fast, before the ECO stage)
     - 99 over line buffers, 0 elsewhere (T4)
     - --
     - --
   * - r23
     - ``8298464`` and its work tree
     - routed and ECO stage: T4, T5, T6 (base), F4 (final revision)
     - 2,075 x 1,445 die
     - +0.387 (T6)
     - 0
     - +0.063 (T6)
     - 104 over line buffers, 0 elsewhere (T6)
     - 0
     - 570,966 (T6)
   * - r24
     - ``8298464``
     - both revisions signed off (record, then release): release 1.1
     - 2,075 x 1,445 die
     - +0.387
     - 0
     - +0.060
     - 104 over line buffers; final revision 7 elsewhere (8 tracks)
     - 0 (both revisions)
     - 570,966
   * - r25
     - ``f86a004``
     - both revisions signed off by ``make signoff`` alone (exit 0)
     - 2,075 x 1,445 die
     - +0.387
     - 0
     - +0.060
     - as r24
     - 0 (both revisions)
     - 570,966
   * - r26
     - ``12e40c2``
     - both revisions signed off but the record (trial t1, spare groups on the channels' centre lines)
     - 2,075 x 1,445 die
     - +0.196
     - 0
     - +0.061
     - 105 over line buffers, 0 elsewhere
     - 0 (both revisions)
     - 584,779
   * - r27
     - ``fc20509``
     - detailed route, stopped (trial t2, groups 25 um off the centre lines)
     - 2,075 x 1,445 die
     - +0.084 (global route)
     - 0
     - +0.166 (global route)
     - 105 over line buffers, 0 elsewhere
     - --
     - --
   * - r28
     - ``0de2934``
     - detailed route, stopped (Metal2 obstructions over spare outputs shorted the tie nets)
     - 2,075 x 1,445 die
     - +0.084 (global route)
     - 0
     - +0.166 (global route)
     - 105 over line buffers, 0 elsewhere
     - 515 after five passes
     - --
   * - r29
     - r28's placement
     - global route (spare flip-flops hung on leaves after the tree)
     - 2,075 x 1,445 die
     - --
     - --
     - --
     - --
     - --
     - --
   * - r30
     - ``7021e72``
     - both revisions signed off but the record; stepping's stage stopped (no free inverter)
     - 2,075 x 1,445 die
     - +0.096
     - 0
     - +0.061
     - 115 over line buffers, 0 elsewhere; final revision 4 elsewhere (5 tracks)
     - 0 (both revisions)
     - 581,466
   * - r31
     - ``5134137``
     - stepping 1 on r30's base, routed, GDS, sign-off (trials m7 to m12 and r31a before it)
     - 2,075 x 1,445 die
     - +0.096
     - 0
     - +0.061
     - --
     - 0 (51 changed nets)
     - 581,466
   * - r32
     - ``97acd88``
     - release run: both revisions signed off, databases equal to r30's; stepping signed off but its record row, which the checkout lacked
     - 2,075 x 1,445 die
     - +0.096
     - 0
     - +0.061
     - as r30
     - 0 (both revisions, stepping 51 changed nets)
     - 581,466
   * - r33
     - ``cf7e3de``
     - release run: SIGNOFF PASS on both revisions and the stepping, ``make signoff`` exit 0
     - 2,075 x 1,445 die
     - +0.096
     - 0
     - +0.061
     - as r30
     - 0 (both revisions, stepping 51 changed nets)
     - 581,466
   * - r34
     - ``a0fb522``
     - release run on a new machine: SIGNOFF PASS on both revisions and the stepping, ``make signoff`` exit 0
     - 2,075 x 1,445 die
     - +0.096
     - 0
     - +0.061
     - as r30
     - 0 (both revisions, stepping 51 changed nets)
     - 581,466
   * - r35
     - ``8e536ed``
     - checks and sign-off with the chain rules on r34's databases
     - 2,075 x 1,445 die
     - +0.096
     - 0
     - +0.061
     - as r30
     - 0
     - 581,466
   * - r36
     - ``aad00bc``
     - sign-off of both revisions with the macro diodes; base failed only its record, final revision the port-register window (0.532 ns)
     - 2,075 x 1,445 die
     - +0.104
     - 0
     - +0.065
     - 0
     - 0
     - 591,819
   * - r37
     - ``26bc641``
     - sign-off of both revisions and the stepping, chain ends on the free tree; every check passed but the record (renewed with ``--record``); the base's strict antenna deck failed on two gates (223.2, 225.0)
     - 2,075 x 1,445 die
     - +0.182
     - 0
     - +0.064
     - 0
     - 0
     - 590,623
   * - r38
     - ``897e958``
     - sign-off with a tie of its own for each floating SRAM input; base and stepping passed every check but the record, no strict antenna marker; the final revision's route stage stopped on an antenna split buffer that found no pin
     - 2,075 x 1,445 die
     - +0.205
     - 0
     - +0.053
     - 0
     - 0
     - 593,303
   * - r39
     - ``72da5c5``
     - sign-off of both revisions and the stepping from the clock stage; every check passed but the record (renewed with ``--record``); strict antenna deck passed all three
     - 2,075 x 1,445 die
     - +0.205
     - 0
     - +0.053
     - 0
     - 0
     - 593,303
   * - r40
     - ``bade1fc``
     - ``make signoff`` in r39's build folder with the new record, every stage unchanged; SIGNOFF PASS on both revisions and the stepping, exit 0
     - 2,075 x 1,445 die
     - +0.205
     - 0
     - +0.053
     - 0
     - 0
     - 593,303

Records:

* ``r01_trial_place.rst``: first synthesis and placement on the trial core
* ``r02_r03_route_walls.rst``: global-route overflow at the line-buffer walls
* ``r04_first_route.rst``: first routed design and first sign-off run
* ``r05_tile_gap.rst``: tile gap, macro diodes and the ECO stage
* ``r06_clock_leaves.rst``: SRAM clock leaves and the ECO stage on a full run
* ``r07_freeze_outline.rst``: re-cut grid at the freeze outline
* ``r08_signoff.rst``: ``make signoff`` from a clean checkout
* ``r09_r11_recut.rst``: re-cut grid at the freeze outline, three attempts
* ``r12_r13_signoff.rst``: ``make signoff`` at the freeze outline
* ``r14_clock_tree.rst``: clock tree restructure, final revision's route
* ``r15_r16_signoff.rst``: ``make signoff`` of both revisions, base signed off
* ``r17_r21_release.rst``: rebuild of release 1.0, antenna and hold closure, release 1.0.1
* ``r22_r23_clock_trials.rst``: clock tree trials, stage 2's density guide, release 1.1 (r24)
* ``r26_r30_spare_cells.rst``: spare cells, the metal-only stepping and release 1.2
* ``r31_r32_stepping.rst``: stepping 1 on release 1.2's base and the release runs r32 and r33
* ``r34_r35_scan_checks.rst``: release 1.2 rebuilt on a new machine, scan chains held in CI
* ``r36_r37_macro_diodes.rst``: antenna diodes at the SRAM pins, strict antenna deck, chain ends on the free tree
* ``r38_r39_tie_pins.rst``: ties of their own for floating SRAM inputs, antenna split buffer lookup
