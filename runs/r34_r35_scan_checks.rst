.. ==========================================================================
.. r34_r35_scan_checks.rst : release 1.2 rebuilt, scan chains held in CI
.. ==========================================================================

=================================================
r34 and r35 Release 1.2 Rebuilt, Chains in CI
=================================================

1 Chains in CI
==============

The constraint check counted an open ``SCD`` or ``SCE`` pin as awaiting
stitching and passed it. That exemption dated from a flow in which the check
read the database straight after global placement. The check now reads
``place.odb``, which follows the stitch stage, so a flip-flop left off the
chains by a later change would have passed CI and shown only in the scan
simulation of ``make signoff``, and a flip-flop on no chain would not have
shown at all. The floorplan check had no chain rule.

The exemption is gone, and the constraint check fails on any open scan pin.
The floorplan check traces the chains in the netlist from each ``scan_in``
port, through buffers and delay cells only, and holds them to the rules of
the specification, section 8.4. The final revision's comparison at the grid
stage, which comes before stitching, leaves the chain rules out.

``make check-chains-demo`` (part of ``make ci``) writes six copies of the
placed database, each with one fault (``flow/scan_fault.tcl``), and passes
only when each copy fails by its own rule. Its lines on r34's placed base:

::

    open scan pins               1 of 9700                0                  FAIL
    scan chains                  6 of 8 whole             8, in[k] to out[k] FAIL
    flip-flops on one chain      4849 of 4850             every flip-flop    FAIL
    chain lengths                605 to 608               at most 1 apart    FAIL
    lockup latch                 0 on the chains          1, at clock change FAIL
    scan enable from scan_en     1 SCE pins elsewhere     0                  FAIL
    func: 1 open scan pins

The faults are, in that order: one ``SCD`` opened in chain 3, the ends of
chains 0 and 1 swapped, one flip-flop of chain 2 skipped with its ``SCD`` on
its own ``Q``, the last flip-flop of the shortest chain moved to the end of
the longest, the lockup latch removed and one ``SCE`` tied low. The demo
took 2 minutes 23 seconds on 4 threads.

The table below gives the new rules on each delivered database. No rule
failed, so no layout changed.

======================  ===========  ===========  ==========  ===========  =====
Database (run r34)      Open pins    Chains       On a chain  Lengths      Latch
======================  ===========  ===========  ==========  ===========  =====
Base, ``place.odb``     0 of 9,700   8 of 8       4,850       606 to 607   1
Base, ``final.odb``     0 of 9,700   8 of 8       4,850       606 to 607   1
Final, ``place.odb``    0 of 9,956   8 of 8       4,978       622 to 623   1
Final, ``final.odb``    0 of 9,956   8 of 8       4,978       622 to 623   1
Stepping, ``final.odb`` 0 of 9,700   8 of 8       4,850       606 to 607   1
======================  ===========  ===========  ==========  ===========  =====

``.ci/run`` from a clean clone of ``8e536ed`` with an empty ``HOME`` passed
in 12 minutes 8 seconds, beside r34's sign-off.

2 Run r34
=========

Run r34 is one ``make signoff THREADS=8`` from a clean clone of ``a0fb522``
(release 1.2's flow) on a new build machine. It gave SIGNOFF PASS on the
base (30 checks), the final revision (31) and the stepping (31), with every
record check passing, and exited 0 after 2 hours 5 minutes.

::

    SIGNOFF PASS mlseg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mlseg_metal: 31 passed; not applicable: rebuilt, levels, faults
    metal-signoff: sign-off counts 51 nets rerouted, the change 51
    SIGNOFF PASS mlseg_final: 31 passed; not applicable: rebuilt, levels, faults

Every stage database of the base equals r30's byte for byte
(``runs/r30_stages_base.txt``). The final revision's equal r30's through the
clock tree and differ in bytes from global route on, while every figure of
its stage record and of sign-off equals r30's: global route's timing, 5
overflow tracks in 4 places before repair, cells by kind, setup +0.152 ns,
hold +0.060 ns. The base's route took 27 minutes on 8 threads and the final
revision's 72 on 6, beside it.

``make handoff`` and ``make clock-report`` wrote the views and clock
figures of both revisions, in 2 minutes 42 seconds (4 threads) and 2
minutes 52 seconds (8 threads). The table below gives the clock figures.

=========================================  ================  ================
Figure (slow / fast)                       Base              Final revision
=========================================  ================  ================
``clk`` register arrival, mean             3.043 / 1.366 ns  2.900 / 1.287 ns
``clk`` skew                               0.646 / 0.372 ns  0.485 / 0.255 ns
``clk`` SRAM pins, mean                    2.328 / 1.035 ns  2.266 / 1.006 ns
``axi_clk`` register arrival, mean         2.876 / 1.222 ns  2.774 / 1.181 ns
Tree cells, ``clk`` and ``axi_clk``        1,371 and 65      1,393 and 67
Hold cells                                 719               671
Port registers from the mean (sign-off)    0.244 ns          0.309 ns
IR drop (sign-off, estimate)               0.12%             0.13%
=========================================  ================  ================

3 Run r35
=========

Run r35 is ``make signoff THREADS=8`` at ``8e536ed``, which adds the chain
rules, in r34's build folder. Every stage found its inputs unchanged, so the
run repeated the project's checks and the sign-off command on r34's
databases.

It gave SIGNOFF PASS on the base (30 checks), the final revision (31) and the
stepping (31), and exited 0 after 46 minutes. The layout checks ran the
floorplan check with the chain rules on the final databases of the base and
the final revision, the second time against the base, and every rule passed
with the figures of section 1. The stepping's scan simulation, four-state
check and mask difference passed, and sign-off counted 51 nets rerouted,
equal to the change's list.

4 Not run
=========

``make handoff`` was not run on the stepping's r34 build, and the
integration notes give no stepping figures of their own. The chain rules were
run on the stepping's final database by hand (section 1), since its sign-off
target does not run the floorplan check.
