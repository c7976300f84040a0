# mlseg: motion-layer segmentation unit

`mlseg` splits each motion-vector field of a 1080p frame-rate converter into a
foreground and a background layer, so that the interpolator can repair
occlusion halos. It takes one 4 x 4 block per cycle from the motion estimator,
relabels every block in a cascade of five identical stages, and sends each
block's class, its region's depth bit and its region's two layer vectors to
the interpolator. It is one flat hardened block in IHP SG13G2 at 115 MHz, with
14 SRAM macros.

![Base revision of release 1.1: macros, stage regions and cell density](runs/layout.png)

## Status

Release 1.1 holds both revisions, each signed off with `signoff run
--release` on the builds of run r24, which is one `make signoff THREADS=8`
from a clean clone of commit `8298464`, both revisions, uninterrupted (1 hour
26 minutes). Every check of both revisions passed except the record, whose
figures had moved from release 1.0.1's; `runs/signoff.csv` was recorded from
those builds in a commit of its own (`f86a004`), and `signoff run --release`
then gave SIGNOFF PASS on each, with 30 checks in the base and 31 in the
final revision. The project's floorplan check of the base now passes, with every
stage region at or below 65% in both readings, so r24's `make signoff` failed
on the record alone. Run r25, one `make signoff THREADS=8` from a clean clone
of the record commit `f86a004`, gave SIGNOFF PASS for both revisions with the
record passing (30 and 31 checks), repeated r24's figures, and exited 0. The outline, keep-out, pins and pin order are
those of 1.0.1, and the RTL and testbench are unchanged.

Release 1.1 changed the clock stage and placement only
(`runs/r22_r23_clock_trials.rst`):

- Each SRAM is clocked about 0.6 ns ahead of the registers, because its
  inputs need about 1 ns of hold at the slow corner. Half of 1.0.1's hold
  cells sat on SRAM inputs.
- The scan chains are stitched again by clock leaf once the tree exists,
  since over half of their links had joined flip-flops on different leaves.
- The tree is legalized before it is balanced and is then locked. The wire
  repair had left repeaters on the macros, and their later legalization
  moved them up to 262 um.
- Global placement sees a partial blockage over stage 2's region, which
  stage 1's registers had filled.
- Global route, detailed route and the ECO stage read the constraints once
  the clock arrivals have wires, since the port budgets take their reference
  register when the constraints are read. This was the 40 ps by which the ECO
  stage had read `lbl_ready` better than sign-off in 1.0.1.

Release 1.0.1 is commit `f79d95c` (tag `v1.0.1`, run r21). `git checkout
f79d95c` and `make signoff THREADS=8` rebuild it.

Some targets of release 1.1 were missed and stand in `signoff/pending`:
the skew of `clk` (0.455 ns in the base and 0.478 ns in the final revision
at the slow corner, against 0.35 ns, and the base's 0.272 ns at the fast
corner, against 1.0.1's 0.262 ns), the count and area of the base's clock
tree and its clock and total power, which came out 2% or less above 1.0.1's,
and the final revision's port registers, 0.333 ns from the mean arrival
against 0.30 ns. Three different trees were tried for the skew. The balance
works on placement estimates, and branches whose nets join the channels of
neighbouring line buffers are routed round them and come late. Hold cells
fell to 40% and 27% of 1.0.1's, setup slack rose to +0.387 and +0.569 ns,
and standard-cell area fell by 2.3% and 3.6%.

The RTL of the base is frozen on the RTL and testbench of commit `3a671c6`;
the testbench has since gained the directed case of a region border with
swapped layer numbering. The final RTL drop is the second revision, kept as
patches in `eco/` (`make final-src`), with its own sign-off configuration
(`signoff/mlseg_final.toml`). `mlseg` is the only level and is judged flat.

The drop's cost, from the same run (r24): 27,578 cells after synthesis
against 26,303 (+1,275), 32,647 placed against 31,375, 586,730 um2 of
standard cells against 570,966 (+2.8%; sign-off's drop figure is 20,675 um2),
53.4% of the free area by the plan's rule, and the decision loop's worst
slack at the slow corner 5.247 ns against 4.386 ns on the extracted final
databases (`make loop-slack`).

## Targets and results

The table below holds each target against run r24 (`make signoff` from a
clean clone of `8298464`), for the base and the final revision, read by
`signoff` unless a row names one of the project's own scripts.

| Target | Specification | Base (r24) | Final revision (r24) | Met |
|---|---|---|---|---|
| Clock `clk`, slow corner | 8.695 ns (115 MHz) | setup slack +0.387 ns | +0.569 ns | yes |
| Hold, all corners | 0 ns or better | +0.113 / +0.099 / +0.060 ns (slow, typical, fast) | +0.079 / +0.071 / +0.054 ns | yes |
| Uncertainty | 260 ps setup, 50 ps hold | as specified in both SDC modes | same | yes |
| Modes | `func`, `shift` (25 MHz, 8 chains) | shift setup +18.62 ns; 8 chains flushed | +18.68 ns; 8 chains flushed | yes |
| Clock trees within | 200 ps of each other | 98 ps (slow) | 40 ps (slow) | yes |
| Port registers | within 0.5 ns of the mean arrival | 0.121 ns | 0.333 ns | yes |
| Clock slew | 150 ps at typical | 70 ps | 56 ps | yes |
| Field accepted | 129,600 cycles | 129,600 (`test=workload`) | 129,600 | yes |
| Field period | 129,600 cycles | 129,600 (`test=workload`) | 129,600 | yes |
| Outline | about 1.4 : 1, at most 3,000,000 um2 | 2,075.04 x 1,444.98 um, 1.436 : 1, 2,998,391 um2 | same, frozen | yes |
| Utilization (plan's rule) | 51% at RTL freeze; near 55% with the drop | 51.4% of the frozen cell area; 51.9% routed (`check_floorplan.tcl`) | 53.4% | yes |
| Stage regions | at most 65% in the final revision | 59.5 to 61.2% with the final revision's share | at most 65% (`make final-regions`) | yes |
| Keep-out 200 x 200 um | nothing inside | no shape (`check_keepout.py`) | no shape | yes |
| Pins | vectors west, labels east, bus, clocks and scan north | as specified (`check_floorplan.tcl`) | frozen, 0 changes | yes |
| Routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | Metal2 to Metal5; TopMetal2 empty | same | yes |
| Antennas | none | 0 nets | 0 nets | yes |
| Static IR drop | 3% per rail | 0.11% (block pins as feeds, estimate) | 0.09% (estimate) | yes |
| DRC, LVS | clean | 0 markers; LVS matches | 0 markers; LVS matches | yes |
| Cells | about 29,000 | 31,375 placed, 26,303 after synthesis | 32,647 placed, 27,578 after synthesis | near |
| SRAM macros | 14 | 14 | 14 | yes |
| Power (workload, typical) | none | 144.6 mW, 91.0 mW in macros | 145.0 mW, 91.0 mW in macros | -- |

Release 1.1 also set targets of its own on the clock trees and their cost.
The table below compares them with release 1.0.1 (run r21). Skew, tree cells
and hold cells are `make clock-report`'s on each revision's hand-off SPEF; the
rest are sign-off's.

| Figure | 1.1 target | Base 1.0.1 | Base 1.1 | Final 1.0.1 | Final 1.1 | Met |
|---|---|---|---|---|---|---|
| `clk` skew, slow corner | at most 0.35 ns | 0.507 ns | 0.455 ns | 0.754 ns | 0.478 ns | no |
| `clk` skew, fast corner | no worse than 1.0.1 | 0.262 ns | 0.272 ns | 0.425 ns | 0.254 ns | base no, final yes |
| Hold cells | at most 60% of 1.0.1 | 1,478 | 591 | 1,815 | 485 | yes |
| Clock tree cells (count, area) | lower than 1.0.1 | 1,401, 38,999 um2 | 1,428, 39,761 um2 | 1,457, 39,786 um2 | 1,429, 39,186 um2 | base no, final yes |
| Clock power, workload at typical | lower than 1.0.1 | 22.86 mW | 23.43 mW | 23.22 mW | 23.14 mW | base no, final yes |
| Setup, slow corner | at least +0.10 ns | +0.089 ns | +0.387 ns | +0.078 ns | +0.569 ns | yes |
| Hold, every corner | at least +0.05 ns | +0.061 ns | +0.060 ns | +0.059 ns | +0.054 ns | yes |
| Port registers, `clk` | at most 0.30 ns | 0.258 ns | 0.121 ns | 0.277 ns | 0.333 ns | base yes, final no |
| Standard-cell area | lower than 1.0.1 | 584,266 um2 | 570,966 um2 | 608,381 um2 | 586,730 um2 | yes |
| Workload power, typical | no higher than 1.0.1 | 144.27 mW | 144.55 mW | 145.36 mW | 144.99 mW | base no, final yes |
| Stage regions | at most 65% in both readings | 67.4% (stage 2) | 61.2% (stage 4) with the final share | 63.4% | 57.0% (stage 5) | yes |
| Verdict | SIGNOFF PASS with `--release`, `make signoff` exits 0 | PASS; exit 1 (floorplan row) | PASS (30 checks); `make signoff` of `f86a004` exits 0 (r25) | PASS | PASS (31 checks) | yes |

## Known weaknesses

The items below were found by the mutant runs, a review or reasoning.

| Item | Why it stands |
|---|---|
| Mutant: `u_out.blk_valid` without reset | it differs only in the cycle after the core reset asserts, when `u_stats` is already in reset, and the flip-flops it could load then are loaded again before they are read |
| Mutant: `!init_busy` in stage 1's table request | the table grants no reader while `init_busy` is high, so the request is granted 8 cycles earlier and returns the same initial entry, long before a centre row uses it |
| Mutant: bit 10 of the filler word's `x` | a filler block has confidence 0, so both weighted distances are 0, the statistics skip it, and a label carries its region's vectors, not the block's |
| Mutant: `u_stats.event_head[0]` stuck at 1 in `pass_last` | every pass then also copies the later region rows, which the later passes write again with the same entries before the next field reads them |
| Revision 2: a region beyond `DIST_MAX` | unreliable blocks never enter the statistics, so such a region never learns its motion; software keeps the limit at 4,095 until the table has settled (specification, section 5.1) |
| Global router and turned line buffers | its overflow over those macros is counted apart, and its detours for rerouted nets lengthen them (r13's ECO); the ECO stage now sizes before it buffers |
| Final revision's corner at `lt0` and the spine | the final revision's first global route still overflows there by 8 tracks in 7 places, which repair's incremental route clears; its route stage took 35 minutes against the base's 24 (r24; 46 minutes in r21) |
| Clock balance on placement estimates | the delay cells are set before routing; the base's estimate read 0.273 ns and the routed skew 0.455 ns, the final revision's 0.478 ns (r24), against the target of 0.35 ns |
| SRAM clock leaves | each SRAM leaf buffer (`sg13g2_buf_16`) is hung on its tap after the balance, which adds its input load to the tap's other branches unbalanced, and its long output wire costs clock power (the base's clock power rose by 0.57 mW) |
| Scan order after the tree | a scan link that setup repair had put behind a buffer is joined to the flip-flop's output again, and its buffer removed (6 in the trials); the cell column of the chain file is written by the clock stage, so a flip-flop resized later (8 in r24) keeps its old master there, which the scan simulation counts but does not fail |
| Antenna split buffers | the last antenna remedy, a buffer before a gate, finds its pin through timing queries, which miss a pin whose name holds escaped brackets; the route stage then stops on the violation left (never reached in a release run) |
| Spare groups and the clock tree | the tree's estimate at global route moved with every placement of the groups (skew 0.57 ns in r24, 1.03 ns with the groups on the channels' centre lines, 0.75 ns 25 um off them, 0.97 ns with the spare flip-flops hung on leaves after the tree), and hold cells and area followed it |
| Stepping's route | the router drops the regular wires of nets that it treats as special, and stopped in its access-point update when it routed in a session read from the database, so the stage routes in a session read from DEF and writes the routed nets' wires into revision 1's database itself (runs/r26_r30_spare_cells.rst) |
| `LABEL_STALL` clear | the clear request is decoded from register-file flip-flops without a register and crosses to the `clk` flip-flop at the output port over about 1.7 mm of spare gates and wire; it is timed as a synchronous path of one `clk` period |
| Stepping's testbench | a read of `STATUS` within two `clk` edges of a change of `LABEL_STALL` accepts either value of bit 3; the sweep of one stall edge round the clearing write checks every edge exactly |
| Repeatability | two builds on one machine at one thread count (r18, r21) differed by 52 bytes in the global-route database, with equal logs and figures, so a rebuild is judged by its figures and checks, not by database sums |
| Hold repair on routed nets | repair reads a net that it has touched on estimated wires and can call an endpoint fixed without keeping a cell; the ECO stage pads such endpoints with a delay cell (one in the base in r24) |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated stimulus and expected labels |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis configuration, the Tcl stages of the flow and the hand-off views |
| `scripts/` | the project's own checks (floorplan, keep-out, routing layers, TopMetal2, four-state reset, scan shift) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |

## Tools

The flow needs the tools installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, GNU make 4.4, the IHP SG13G2 kit (`$PDK_ROOT`),
Python 3 with NumPy and pytest, and `signoff`, the project's sign-off
command, which judges every result. Only its verdict SIGNOFF PASS counts as
signed off.

## Test command

```
make ci
```

`.ci/run` installs what the checks need and runs this command: model tests
and the generated cases of both revisions,
`signoff run --only lock,design,bench,coverage,mutants` on the base and
`--only lock,design,bench` on the final revision, the flow of each through
global placement with the floorplan and constraint checks (the final
revision's compared with the base's), and `signoff run --early` on the
base's placed database.

`make signoff` rebuilds every stage from synthesis to GDS, the ECO stage
included, for the base and for the final revision, whose flow runs beside
the base's from its floorplan at 6 threads (`FINAL=0` for the base alone),
then runs the project's
layout checks (`scripts/check_topmetal2.py`,
`scripts/check_keepout.py`, `scripts/check_route_layers.py`,
`scripts/check_floorplan.tcl`), the scan shift simulation (`make scan-sim`),
the four-state reset check (`make xcheck`, `make final-xcheck`) and the whole
sign-off command, and for each revision `make stage-record` (every stage's
database sum and figures, in `reports/stages.txt`) and `make
acceptance-demo`. In r24 the base took 73 minutes to the end of its sign-off
on 8 threads (`THREADS=8`), and the whole run 1 hour 26 minutes. `make
handoff` then writes the GDS, LEF, Liberty and SPEF of each corner from its
own extraction, netlists and SDC of both modes, and `make clock-report` the
insertion delay, skew, tree cells and hold cells (`make clock-report-demo`
shows the report failing on a tree with one leaf buffer cut off). `make
pictures` draws a build's layout picture (macros, stage regions, cell
density) and its clock tree. The pictures in `runs/` come from run r24:
`layout.png` (base, above), `layout_final.png`, `clock_base.png` and
`clock_final.png`.
