.. ==========================================================================
.. r04_first_route.rst : first routed design and first sign-off run
.. ==========================================================================

==========================================
r04 First Routed Design and Sign-Off Run
==========================================

1 Run
=====

The flow ran from synthesis to GDS with 100 um streets and 40 um routing
corridors beside the core (die 2,337.12 x 1,526.08 um, commit ``90ea04a``
with the stage fixes of the following commit). Global routing ended with no
overflow, and detailed routing converged in a few iterations::

    [INFO DRT-0199]   Number of violations = 8901.
    [INFO DRT-0199]   Number of violations = 2316.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Antenna round 1: 14 violating nets
    Antenna round 2: 3 violating nets
    Antenna round 3: 1 violating nets

The sign-off command then ran group by group on the final database, GDS and
netlists (``signoff run signoff/mlseg.toml --only GROUP``).

2 Results
=========

The main figures of the sign-off run are given below.

==================================  ==================  =========================
Figure                              Value               Limit
==================================  ==================  =========================
setup slack, func, slow             +0.374 ns           0
hold slack, func, slow              -0.165 ns           0
hold slack, func, fast              -0.019 ns           0
clock latency / skew (clk, slow)    2.30 ns / 0.60 ns
clock slew, typical                 229 ps              150 ps
router violations                   0                   0
placed cells                        32,314
standard-cell area                  569,725 um2
utilization, plan's rule            36%                 51% at freeze
power, workload                     136.0 mW
power in macros                     91.0 mW
static IR drop                      0.14% (1.7 mV)      3%
line / branch coverage              99.6% / 99.2%       90%
mutants caught                      26 of 30, 20 of 20  85%, 70%
==================================  ==================  =========================

Bench, coverage, mutants, gate-level simulation on both netlists, size,
equivalence, RTL against netlist, crossings, placement, grid, macros, power
and IR drop passed. The IR figure feeds the grid over all its TopMetal1 straps,
which are the block's pins, so it leaves out the chip's own drop.

3 Misses and causes
===================

Hold misses remain on five data pins of ``lt0``. The ECO stage repaired them,
but its reroute cost 0.45 ns of setup (slow corner WNS -0.448 ns) and left one
overlap between a repair buffer and a hold cell, so ``final`` takes the routed
database directly until the ECO stage is fixed.

The line-buffer address nets of two stages are long enough to break the slew
limit, and two drivers carry more than 300 fF; both are repair work for the
ECO stage. Two register clock pins see 229 ps of slew at the typical corner.

One VDD to VSS short on Metal4 lies at (1,621.5, 863.0) um, where the upper
line buffer of tile C2 meets the table macro above it edge to edge. The tile
rows need a gap between them.

The keep-out check of the GDS (``scripts/check_keepout.py``) found 18 NWell
shapes of filler cells 0.24 um inside the keep-out, since the rows beside it
start at its edge.

LVS found VDD shorted to VSS, which the Metal4 short above explains::

    fail shorts: 1 shorts: VDD [_20994_/VDD (831.36, 1113.21)] with VSS [...]

The scan shift simulation of the final netlist passed on all eight chains
(``make scan-sim``), and the routing-layer check of the final DEF found every
signal segment on Metal1 to Metal5.

The kit's DRC deck found two markers at the same junction::

    fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (2207.69, 863.04)
    fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions ...' at (2208.04, 863.04)

4 Not run
=========

No whole sign-off run in one invocation was made; the groups ran side by
side. ``runs/signoff.csv`` was written from the timing and layout groups
(``--record``) and has not yet been compared by a later run.
