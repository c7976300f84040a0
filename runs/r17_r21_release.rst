.. ==========================================================================
.. r17_r21_release.rst : rebuild of release 1.0 and release 1.0.1
.. ==========================================================================

==================================================
r17 to r21 Rebuild of Release 1.0, Release 1.0.1
==================================================

1 Rebuild of Release 1.0
========================

Release 1.0 (commit ``f394210``) was rebuilt with ``make signoff THREADS=8``
from a clean checkout on another machine of the same kind. The final
revision repeated r16 exactly, but the base did not, and it failed sign-off
on one antenna net::

    FAIL  antenna     net _10115_, Metal2 at _42320_/A (sg13g2_inv_1),
                      cumulative area ratio 243.58 (at most 200)

Its detailed-route stage had run five antenna rounds (215, 16, 4, 2 and 1
violating nets) and only reported the last net. The ECO stage's rounds did
not remove it either, and the stage kept its result, because its acceptance
counted setup, hold and slew but not antennas. The rebuild's fast-corner
hold was +0.019 ns against r16's +0.052 ns, with every other check passed.

Run r17 repeated that rebuild on this machine, from a clean clone of
``f394210`` at 8 threads, and compared each stage's database with r16's
(``scripts/stage_record.py``, which now makes this comparison)::

    synth ... place    same database as r16
    cts                DIFFERENT (31ba5378... in r16, f2e3e291... in r17)

The CTS logs differ in one place only. The 14 SRAM leaf buffers went to the
same parents at the same distances, but their nets were numbered in another
order::

    r16   g_stage[2].u_stage.u_lb2.u_macro   on clknet_sram_0   parent  68.6 um away
    r17   u_stats.u_st1.u_macro              on clknet_sram_0   parent  29.4 um away

``flow/cts.tcl`` took the macros from ``lsort -unique`` over their odb
object handles, which are strings that hold memory addresses, so the order
followed where the allocator had put the instances. Every timing figure of
CTS and global route was equal to r16's (global route after repair: setup
+0.101 ns, hold +0.029 / -0.095 ns, as in the rebuild), but the router saw
other net names and numbers, and the rebuild's router took other paths (215
nets in its first antenna round against r16's 211). r17 was stopped in its
detailed-route stage.

The detailed router itself repeated exactly. Started from r16's global-route
database at 8 threads in a new process, it wrote a database with the same
sum as r16's (``130e9669...``), through the same antenna rounds (211, 13
and 0 nets). After the fix, two CTS runs from r16's placed database at 4
threads wrote the same database (``d6a86c9b...``). These trials repeated
byte for byte, but two whole builds still differed in a few bytes from
global routing on (section 5), and across machines and thread counts
nothing is promised, so every routed stage now ends clean by its own checks
or stops.

2 Antenna Closure
=================

In r16 the net ``_10115_`` is a two-pin net from ``_42319_`` (nand2) at
(573.9, 652.5) um to ``_42320_/A`` (inv_1) at (612.0, 1,199.9) um, with its
diode 15 um from the gate. r16 carried the run on Metal4, and the gate's
cumulative ratio on Metal2 was 0.61. The checker raised the gate's limit to
40,308 on Metal3 and above but kept 200 on Metal2, so the diode joins the
gate only from Metal3 up. In the rebuild the long run lay on Metal2, where
the diode beside it does not count.

``flow/antenna.tcl`` now serves both routed stages. A net that violates
again after it received diodes loses its whole wire and is routed from
scratch, and rounds after the first place diodes with a 20% ratio margin.
A net that the rounds leave gets a buffer (``antenna_split_*``) half-way
between its driver and its violating gate, which halves the run, and two
more rounds follow. The stage stops if any violation remains. The ECO
stage's acceptance (``flow/acceptance.tcl``) counts antenna and fanout
violations as misses and stops rather than keeping such a result.

The split step was run on r16's routed base with the diode of ``_00862_``
taken out (Metal2 at ``scan_out_buffer_5/A``, ratio 340.64)::

      _00862_                  split at (1536.4, 1175.6) for scan_out_buffer_5/A
    [INFO DRT-0199]   Number of violations = 0.
    Antenna check: no violation

``make acceptance-demo`` takes the same kind of database and shows that the
antenna check and the ECO acceptance fail on it::

    Diode taken out: ANTENNA_4 on _00862_
    antenna check failed, as it must: antenna violations remain on 1 net(s): _00862_
    Figures missed: hold slow, hold fast, electrical, antenna

3 Hold Margin
=============

The ECO stage repaired hold to 0.05 ns and then buffered weak drivers. In
r16's final revision one such buffer (``eco_load_9723``, buf_8) took the
worst fast-corner path, ``g_stage[1].u_stage.word_s3[24]`` to stage 2's
``incoming[24]``, down to +0.029 ns, and later rounds repaired hold only
below zero. The flow's figures agreed with sign-off's to 0.1 ps (+0.029 and
+0.0287 ns), so neither extraction nor corner scaling lost the margin.

The stage now buffers weak drivers before hold repair, repairs to 0.06 ns,
repairs again in each of up to four routed rounds wherever hold is below
0.05 ns, and stops unless every corner ends at 0.05 ns or better. On r16's
routed databases this gave:

.. list-table::
   :header-rows: 1

   * - Revision
     - Figure
     - r16's ECO stage
     - Present ECO stage
   * - Base
     - setup, slow (ns)
     - +0.156
     - +0.157
   * - Base
     - hold, slow / fast (ns)
     - +0.115 / +0.052
     - +0.111 / +0.056
   * - Final
     - setup, slow (ns)
     - +0.100
     - +0.288
   * - Final
     - hold, slow / fast (ns)
     - +0.099 / +0.029
     - +0.099 / +0.051

4 r18
=====

Run r18 is ``make signoff THREADS=8`` from a clean clone of ``8bf5772``,
which held the three changes above. Both revisions departed from r16 at the
tree, as expected, and the base met every figure. Its detailed-route stage
showed the antenna case of the rebuild again, on the same net, and closed
it::

    Antenna round 1: 211 violating nets
    Antenna round 2: 17 violating nets
      nets routed again from scratch: 15
    ...
    Antenna round 5: 1 violating nets
    Nets left by the diode rounds: 1
      _10115_                  split at (592.9, 926.2) for _42320_/A
    Antenna round 1: 0 violating nets
    Antenna check: no violation

Its ECO stage needed a second round for the margin (fast hold +0.034 ns
after the first, +0.061 ns after the second), and sign-off then failed only
the record, whose figures had moved (excepted endpoints 2,288 against
2,290). ``signoff run --record`` on that build gave SIGNOFF PASS. Sign-off's
worst setup path was the input ``lbl_ready`` to ``u_out.store[1][22]``, at
+0.089 ns against the +0.129 ns that the ECO stage read; the difference was
not examined further, since the path met.

The final revision's ECO stage stopped::

    Timing after ECO round 2
      slow        0.080      0.000      0.155      0.000
      fast        2.981      0.000      0.045      0.000
    Timing after ECO
      slow        0.080      0.000     -0.130     -0.130
      fast        2.981      0.000     -0.047     -0.047
    Error: eco.tcl, 399 the ECO result misses hold slow, hold fast (hold required 0.05 ns)

In the third round hold repair kept no cell, so the round counted no change
and skipped routing, yet extraction then read hold 0.285 ns worse at the
slow corner. The same stage run again on r18's routed database, with the
cell check widened to connections and removed cells, showed the cause:
incremental global routing had left two nets that repair had tried
(``cascade_word[105]`` and ``[149]``) without their wires, and extraction
read them as bare pins. The stage now routes any such net again before
extracting.

That run showed a second fault. Repair judged the nets it had touched on
estimated wires, took the line-buffer input ``g_stage[2].u_stage.u_lb2``
``A_DIN[9]`` from +0.047 ns to +0.061 ns that way in rounds 2, 3 and 4
without keeping a cell, and routing then gave back +0.047 ns each time.
The stage now lists the endpoints below 0.05 ns on extracted parasitics
before repair, and puts a delay cell (``hold_pad_*``, dlygate4sd1) at the
pin of each that repair left without a new cell in front of it, provided
its setup slack is at least 1 ns. All 26 such endpoints of r18's routed
final revision (at nominal parasitics) had 3.7 ns of setup slack or more.

Runs r19 and r20 (commits ``4cc2662`` and ``ae1d9ae``) were stopped before
their ECO stages, once each of these two faults had been found.

5 r21, Release 1.0.1
====================

Run r21 is ``make signoff THREADS=8`` from a clean clone of ``5e4aa1c``,
both revisions, uninterrupted, 1 hour 29 minutes to the last sign-off
check. ``runs/r21_stages_base.txt`` and ``runs/r21_stages_final.txt`` hold
each stage's database sum and figures (``scripts/stage_record.py``). The
base's stages up to detailed routing repeated r18's figures and log lines,
and its CTS database had r18's sum, but its global-route database differed
from r18's in 52 bytes (values exchanged in pairs) and its routed database
in 44, with the same antenna rounds and timing.

Both ECO stages used both new rules. Each found nets without a wire that no
kept cell explained (base 1 and 6, final revision 1 and 37) and routed them
again, and each padded one hold endpoint::

    base   Timing after ECO round 1   fast hold +0.034 ns
           Hold endpoints padded: 1 of 1
           Timing after ECO           slow +0.129 / +0.146 ns, fast hold +0.061 ns
    final  Timing after ECO round 1   slow -0.453 / +0.166 ns, fast hold +0.040 ns
           Hold endpoints padded: 1 of 3
           Timing after ECO           slow +0.078 / +0.158 ns, fast hold +0.061 ns

The final revision's ECO stage gave the same figures as the trial on r18's
routed database, since its routed database carried the same figures.

Sign-off, with the project's checks, gave the following.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
   * - ``make signoff``
     - SIGNOFF FAIL, 29 passed, record only
     - SIGNOFF FAIL, 30 passed, record only
   * - Record misses
     - excepted endpoints 2,288 (2,290 recorded)
     - drop cell area 42,326 um2 (41,080), excepted endpoints 2,442 (2,440)
   * - Setup, slow (ns)
     - +0.089 (``lbl_ready`` to ``u_out.store[1][22]``)
     - +0.078 (``u_flow.cfg_conf_min[1]`` to ``u_stats.pending_sx[22]``)
   * - Hold, slow / typical / fast (ns)
     - +0.146 / +0.101 / +0.061
     - +0.158 / +0.097 / +0.059
   * - Shift setup (ns)
     - +18.51
     - +18.40
   * - Antenna, DRC, LVS
     - 0 nets, 0 markers, match
     - 0 nets, 0 markers, match
   * - Port registers from the mean, ``clk`` / ``axi_clk`` (ns)
     - 0.258 / 0.121
     - 0.277 / 0.101
   * - Clock slew, typical (ps)
     - 113
     - 75
   * - Placed cells, cell area (um2)
     - 32,210, 584,266
     - 34,002, 608,381
   * - Power, typical (mW)
     - 144.3
     - 145.4
   * - Floorplan check
     - FAIL on stage 2's region, 67.4% with the final revision's share
     - pass, regions 55.7 to 63.4%, compare equal
   * - Scan shift, four-state reset, ``make acceptance-demo``
     - pass
     - pass
   * - Decision loop, slow (ns)
     - 5.084
     - 5.341

``signoff run --record`` on each build wrote ``runs/signoff.csv`` (commit
``4a9d5f4``, which changes that file alone), and ``signoff run --release`` on the
same builds at that commit then gave SIGNOFF PASS for both::

    SIGNOFF PASS mlseg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mlseg_final: 31 passed; not applicable: rebuilt, levels, faults

``make handoff`` and ``make clock-report`` wrote both revisions' views and
clock figures from these builds.

The final revision's fast-corner hold at sign-off is +0.059 ns, at the input
``s_axi_wdata[11]``, against the +0.061 ns that its ECO stage read. Stage 2's
region stays the one open row of the project's floorplan check. CI
(``.ci/run`` with an empty HOME) passed in 8 minutes 39 seconds on
``4a9d5f4``, beside the release runs.
