.. ==========================================================================
.. r38_r39_tie_pins.rst : ties of their own for floating SRAM inputs
.. ==========================================================================

==============================================
r38 and r39 Ties of Their Own for SRAM Inputs
==============================================

1 Cause
=======

The strict antenna deck (``make antenna-deck``) failed run r37's base, and
so its stepping, on two gates inside stage 1's line buffers:

::

      168.06    1124.20  Ant.b_Metal2       223.2  FAIL
      169.87    1124.20  Ant.b_Metal2       223.2  FAIL
      438.77    1076.26  Ant.b_Metal2       225.0  FAIL
      440.58    1076.26  Ant.b_Metal2       225.0  FAIL

The deck run on a 90 x 40 um clip of r37's base GDS round the first pair
gives the same two markers in 8 s. A
netlist extraction of that clip with KLayout, with the deck's connections
up to Metal2, puts both markers on one net of 44.64 um2 of Metal2 and a
single gate of 0.201 um2. The route of ``tie_split_net_884`` joins three
``A_BIST_ADDR`` pins by Metal2 stubs beside the macro and reaches its diode
and its tie through Metal3.

The same extraction of the macros' own layouts gives each input pin's
Metal2 and the gate area that this Metal2 reaches. Every input reaches one
gate of 0.201 um2 (0.337 um2 for ``DLY``) on Metal2, except ``ADDR[2]`` and
``ADDR[3]`` of each port and their BIST twins, whose Metal2 reaches its
gates only through Metal3:

=========================  =====================  ============  ==========
Macro                      Pin                    Metal2 (um2)  Gate (um2)
=========================  =====================  ============  ==========
RM_IHPSG13_2P_512x32       ``A_BIST_ADDR[7]``     16.18         0.201
RM_IHPSG13_2P_512x32       ``A_BIST_ADDR[2]``     13.15         none
RM_IHPSG13_2P_512x32       ``A_BIST_ADDR[3]``     13.15         none
RM_IHPSG13_2P_512x32       ``A_BIST_DIN[0]``      4.20          0.201
RM_IHPSG13_1P_256x48/x64   ``A_BIST_ADDR[2]``     10.70         none
=========================  =====================  ============  ==========

Joined on Metal2, pins 7, 2 and 3 give 16.18 + 13.15 + 13.15 + 2.2 um2 of
wire, 44.6 um2 on the one gate of pin 7, which the deck reads as 223.2. A group of pins that
each reach a gate of their own on Metal2 stays near the highest single
pin's ratio (81 for ``BIST_ADDR[7]``), so only the floating pins matter.

2 Fix
=====

``flow/macro_pins.py`` reads every input pin's Metal2 and gate area from the
macros' layouts at build time into ``macro_pins.tsv`` (812 inputs, 16
floating ones), and the place stage gives each tied floating pin a tie of
its own (``flow/place.tcl``, specification section 11.7). In the base the
low ties rose from 343 to 391 and the macro diodes from 2,242 to 2,283.

3 Run r38
=========

Run r38 is ``make signoff THREADS=8`` at ``897e958`` in a build folder whose
stages up to the stitch were r37's. The base's and the stepping's strict
deck found no marker at all:

::

    Antenna markers: 0 in 31 rules, 0 gates, 0 standing, 0 failing

Every sign-off check of the base and of the stepping passed but the record,
whose figures the new ties moved, and ``signoff run --record`` on r38's
builds then gave SIGNOFF PASS on both. The final revision's route stage
stopped. One net, ``_01270_`` into ``g_stage[4].u_stage.s1_s3[0]``, kept a
Metal2 ratio of 213.2 through five diode rounds, and the split buffer that
follows them was never inserted:

::

    Nets left by the diode rounds: 1
    [WARNING STA-0363] pin 'g_stage\\[4\\].u_stage.s1_s3\\[0\\]$_SDFF_PP1_/D' not found.
    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified

The pins came to ``get_pins`` as one Tcl list, whose string form doubles the
escaping backslashes of the names, so it matched no pin and only warned.
Each pin is now looked up alone, and one that is not found stops the stage
(``72da5c5``). The clock stage's split of an over-full clock net had the
same fault; no net of either revision has needed that split so far. A
session on r37's final database shows the fixed procedure inserting the
buffer before that pin.

4 Run r39
=========

Run r39 is ``make signoff THREADS=8`` at ``72da5c5`` in r38's build folder,
so both revisions ran again from the clock stage.
The base's stages from the clock stage on gave r38's figures again (its
databases differ in bytes from global route on, as on earlier reruns), and
so did the stepping's. The final revision's route stage again left
``_01270_`` after five diode rounds, and the split buffer now went in:

::

    Nets left by the diode rounds: 1
      _01270_                  split at (1804.2, 1228.6) for g_stage\[4\].u_stage.s1_s3\[0\]$_SDFF_PP1_/D
    Antenna round 1: 0 violating nets
    Antenna check: no violation

Every sign-off check of the base, the final revision and the stepping
passed but the record, and every project script passed. ``signoff run
--record`` on r38's base and stepping (whose figures r39 repeats) and on
r39's final revision wrote ``runs/signoff.csv`` (``f6297e9``), and
``signoff run`` at that commit on r39's builds gave SIGNOFF PASS on the base
(30 checks), the final revision (31) and the stepping (31). The strict deck
found no gate over 200 in the base and the stepping, and six in the final
revision, all within the allowance:

::

      356.57    1295.58  Ant.b_Metal4       201.2  stands (at most 220)
     1707.60      39.02  Ant.b_Metal4       200.1  stands (at most 220)
     1758.48      31.46  Ant.b_Metal2       200.5  stands (at most 220)
    Antenna markers: 28 in 31 rules, 6 gates, 6 standing, 0 failing

The table below compares r37 with r39. Clock figures come from ``make
clock-report`` on r39's hand-off SPEF, the rest from sign-off and the stage
record.

==========================  ==================  ==================  ==================  ==================
Figure                      Base, r37           Base, r39           Final, r37          Final, r39
==========================  ==================  ==================  ==================  ==================
Setup slack, slow           +0.182 ns           +0.205 ns           +0.118 ns           +0.185 ns
Hold slack, fast            +0.064 ns           +0.053 ns           +0.060 ns           +0.059 ns
Port registers              0.131 ns            0.148 ns            0.147 ns            0.162 ns
``clk`` skew, slow          not measured        0.430 ns            not measured        0.613 ns
Hold cells                  493                 620                 802                 772
Tie cells                   978                 1,026               978                 1,026
Macro diodes                2,242               2,283               2,233               2,277
Cell area                   590,623 um2         593,303 um2         613,340 um2         613,247 um2
Power, typical              145.17 mW           145.20 mW           146.16 mW           146.20 mW
Deck: gates over 200        8                   0                   2                   6
Deck: failing gates         4                   0                   0                   0
==========================  ==================  ==================  ==================  ==================

The stepping of r39 gave setup +0.131 ns, hold +0.053 ns and 50 nets
rerouted, which are the change's nets. The final revision's hold cells
remain over the target of 534 and the clock skew over 0.35 ns in both
revisions (``signoff/pending``). The pictures ``layout.png``,
``layout_final.png``, ``clock_base.png`` and ``clock_final.png`` in
``runs/`` come from r39.

5 Run r40
=========

Run r40 is ``make signoff THREADS=8`` at ``bade1fc``, which holds the new
record, in r39's build folder. Every stage of both revisions and the
stepping found its inputs unchanged, and the checks ran again: SIGNOFF PASS
on the base (30 checks), the final revision (31) and the stepping (31),
every project script and the strict antenna deck passing on all three, and
``make signoff`` exited 0 after 34 minutes.

