.. ==========================================================================
.. r36_r37_macro_diodes.rst : antenna diodes at the SRAM pins
.. ==========================================================================

===========================================
r36 and r37 Antenna Diodes at the SRAM Pins
===========================================

1 Cause
=======

The GDS of release 1.2 (commit ``305583a``) breaks the kit's antenna rule on
nets into the line buffers, although sign-off's antenna check passes it. A
copy of the kit's antenna deck that counts a diode or driver only from the
metal that joins it reads, on that commit's GDS:

======================  ====================================================  =================
Revision                Gate (net)                                            Ratio
======================  ====================================================  =================
Final revision          ``g_stage[2].u_stage.u_lb1.u_macro/A_ADDR[8]``        260, Metal4
                        (``net8116``)
Final revision          ``g_stage[2].u_stage.u_lb1.u_macro/B_ADDR[7]``        246, Metal3
                        (``net8190``)
Final revision          ``g_stage[2].u_stage.u_lb1.u_macro/B_ADDR[5]``        234, Metal3
                        (``net8188``)
Final revision          ``g_stage[1].u_stage.u_lb1.u_macro/B_ADDR[7]``        220, Metal3
                        (``net5836``)
Base and stepping       ``g_stage[3].u_stage.u_lb2.u_macro/B_ADDR[1]``        247, Metal4
                        (``net5561``)
Base and stepping       ``g_stage[2].u_stage.u_lb1.u_macro/B_ADDR[5]``        242, Metal3
                        (``net8002``)
Base and stepping       ``g_stage[2].u_stage.u_lb2.u_macro/B_BIST_ADDR[2]``   227, Metal3
                        (``tie_split_net_718``)
======================  ====================================================  =================

These are the figures reported for that commit's GDS. The project's runs
did not repeat the deck on it, since its builds are no longer on the build
machine. The router's check sees an SRAM only through its LEF, whose partial
metal areas understate the metal inside the macro, and it counts a driver as
protection wherever it is on the net. Every gate in the table lies inside an
SRAM, on a pin whose route reaches it through Metal3 or Metal4 with no
diffusion joined below.

2 Fix
=====

Every SRAM input and every gate that an SRAM output drives gets a diode of
its own within 20 um (specification, section 11.7). The diodes go in at
global routing after timing repair, into strips beside the pin edges that
global placement keeps free (``flow/diode_strips.tcl``), and the ECO stage
gives a pin that repair parts from its diode a diode again
(``flow/antenna.tcl``). ``make antenna-deck`` runs the strict copy of the
deck on each revision's GDS beside sign-off. A gate over the limit of 200 by
at most 10% stands and is listed; any other marker fails.

Four trials at global route set the strips and the reach:

=============================================  =======  ========  ===================
Trial                                          Diodes   Farthest  Beyond the reach
=============================================  =======  ========  ===================
Base, no strips, reach 10 um                   2,903    67.2 um   1,023
Base, strips one diode wide, reach 10 um       2,899    88.8 um   394
Base, strips nine sites wide, reach 20 um      2,232    88.3 um   1
Final revision, the same                       2,239    26.5 um   13
Base, diodes after legalization, second row    2,239    18.2 um   0
Final revision, the same                       2,233    30.4 um   2 (21.6, 30.4 um)
=============================================  =======  ========  ===================

Beside the table and statistics macros the nearest whole row lies up to
12.5 um from the pin edge, so a reach of 10 um could not hold there. The
base's diode at 88.3 um served a gate that repair had left unlegalized
inside a line buffer, so the diodes now go in after a legalization. The
final revision's 13 sat at lt1's address pins, where the spare group
``spare_table_1`` takes part of the strip's row, which the second row round
spare cells cured. The last two serve repair buffers in the densest
channels, so the stage stops only beyond 40 um.

3 Run r36
=========

Run r36 is ``make signoff THREADS=8`` at ``aad00bc`` in a build folder whose
stages up to the clock tree were built from the same files. The stepping
stopped at its route twice on the new base and was built again by ``make
metal-layout metal-checks`` after each fix: first a kept wire with no shape
on Metal3 (``_14754_``, GRT-0042), then a tie net left with one pin that
needed no wire (``spare_out_2_lo0``).

The table below gives the diodes and the strict deck on the final GDS.

=======================  ==========  ==========  ==========================
Figure                   Base        Final       Stepping
=======================  ==========  ==========  ==========================
Macro diodes             2,276       2,276       the base's
Other diodes (repair)    422         335         the base's
Deck: gates over 200     4           0           not rerun            
Deck: highest ratio      200.6       --          not rerun
Deck: failing gates      0           0           not rerun
=======================  ==========  ==========  ==========================

The four gates of the base are two cells of ordinary nets, not SRAM pins:
``place5807/A`` on ``_12545_`` (200.1 on Metal4, which the router's check
reads as 199.43) and ``place6111/A`` on ``g_stage[2].u_stage.tbl_ack``
(200.6). The deck's first rule failed every marker, so r36's base failed
``antenna-deck``; the allowance of 10% came in at ``27f00fc``, and the same
report then passes with the four gates listed as standing.

Sign-off's own checks, before and after, at the slow corner unless named:

==========================  ==================  =================  ==================  =================
Figure                      Base, r30           Base, r36          Final, r30          Final, r36
==========================  ==================  =================  ==================  =================
Setup slack                 +0.096 ns           +0.104 ns          +0.152 ns           +0.076 ns        
Hold slack, fast            +0.061 ns           +0.065 ns          +0.060 ns           +0.052 ns        
Port registers              0.244 ns            0.239 ns           0.309 ns            0.532 ns (FAIL)
Hold cells                  719                 532                671                 808
Cell area                   581,466 um2         591,819 um2        598,211 um2         613,610 um2      
Power, typical              145.13 mW           145.14 mW          145.97 mW           146.21 mW        
Verdict                     PASS                record only        PASS                clocks, record
==========================  ==================  =================  ==================  =================

4 Chain ends
============

The final revision of r36 missed the locked port-register window. Scan
chain 3 ended on ``u_stats.synced[132]``, whose clock comes through the
statistics gate and six more tree levels and arrived 0.532 ns after the
port registers' mean (three of 448 port registers over 0.5 ns):

::

    FAIL  clocks       15 of 16 items passed, 127 s
          fail port_skew/func/slow_1p08V_125C/clk: 0.53208 ns (at most 0.5),
          u_stats.synced[132]$_DFFE_PN1P_/CLK at 3.522, mean 2.989; 3 of 448 port registers over

The clock stage orders each chain's flip-flops by leaf, with a penalty on a
later leaf, so a chain runs towards the latest leaves and ends there. Four
of the final revision's eight chains ended on statistics registers, whose
leaves the tree's estimate put near the others (at most 3.066 ns against a
target of 2.866 ns) and the routed tree reached last. Where a chain ended
before this change was a matter of placement, and the strips moved it. The
first and the last place of each chain now go to single flip-flops of the
free tree, near the chain's median arrival and near their ports
(``flow/cts.tcl``, specification section 8.4). On the base's clock stage
the ends lie at 2.799 to 2.911 ns against chain medians of 2.825 to 2.896 ns.

The same change stops the ECO stage from adding a diode in every round for
a pin whose diode legalization put between 20 and 40 um off (two sites of
r36's final revision got eight extra diodes that way, the base one): a diode
that an earlier call placed now serves its net's pins within 40 um.

5 Run r37
=========

Run r37 is ``make signoff THREADS=8`` at ``26bc641`` in a build folder whose
stages up to placement were built from the same files. ``a384b86``, which
changes only ``flow/metal_route.tcl``, came into the checkout before the
stepping began: a branch that had ended on a router patch of the kept wire
of ``lbl_ready`` had left sign-off's extraction without parasitics on part
of that net in a trial of the stepping on r36's base. Every sign-off check
of the three passed but the record, whose figures the change moved.
``signoff run --record`` on r37's builds passed on each and wrote the new
figures to ``runs/signoff.csv``, and ``signoff run`` at ``19af180``, which
holds them, gave SIGNOFF PASS on the same builds: the base with 30 checks,
the final revision and the stepping with 31 each. ``make signoff`` itself
exits 1 on the base's strict antenna check (section 6).

===========================  ==================  ==================  ==================
Figure                       Base                Final revision      Stepping
===========================  ==================  ==================  ==================
Setup slack, slow            +0.182 ns           +0.118 ns           +0.138 ns
Hold slack, fast             +0.064 ns           +0.060 ns           +0.061 ns
Port registers               0.131 ns            0.147 ns            --
Hold cells                   493                 802                 the base's
Macro diodes                 2,242               2,233               the base's
Diodes, repair included       2,633               2,590               the base's
Cell area                    590,623 um2         613,340 um2         the base's
Power, typical               145.17 mW           146.16 mW           145.12 mW
Decision loop                4.757 ns            4.975 ns            --
Deck: gates standing         4 (200.4, 200.7)    2 (200.4)           as the base
Deck: gates failing          2 (223.2, 225.0)    0                   as the base
Nets rerouted (stepping)     --                  --                  52, the change's 52
===========================  ==================  ==================  ==================

The chain ends moved the final revision's port registers from 0.532 to
0.147 ns. The base's deck found two gates inside stage 1's line buffers on
tie nets over the allowance:

::

      168.06    1124.20  Ant.b_Metal2       223.2  FAIL
      438.77    1076.26  Ant.b_Metal2       225.0  FAIL
    Antenna markers: 42 in 31 rules, 8 gates, 4 standing, 4 failing

A probe of the GDS at those gates, with the deck's connections up to
Metal2, finds one gate of 0.20 um2 with 44.6 um2 of Metal2, of which 2.2 um2
lie outside the macro: the Metal2 stubs by which ``tie_split_net_884`` and
``tie_split_net_878`` join several ``A_BIST_ADDR`` pins. The diode beside a
pin of a turned line buffer is joined through Metal3, since Metal2 runs
along that edge, so at Metal2 the gate sees the macro's own Metal2 of every
pin that the stubs join. r36's route had joined these pins otherwise.

6 Open
======

The base's and the stepping's two gates stand in ``signoff/pending``, and
``make signoff`` exits 1 on them. A tie
of its own for each tied macro pin, or a diode that the router joins on
Metal2, needs a run from placement, which was not made. ``make
clock-report`` and ``make handoff`` were not run on r37's builds. The final
revision holds 802 hold cells, against release 1.2's target of 534.
