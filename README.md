# mlseg: motion-layer segmentation unit

`mlseg` splits each motion-vector field of a 1080p frame-rate converter into a
foreground and a background layer, so that the interpolator can repair
occlusion halos. It takes one 4 x 4 block per cycle from the motion estimator,
relabels every block in a cascade of five identical stages, and sends each
block's class, its region's depth bit and its region's two layer vectors to
the interpolator. It is one flat hardened block in IHP SG13G2 at 115 MHz, with
14 SRAM macros.

![Routed layout at the freeze outline](runs/layout.png)

## Status

The outline is fixed at RTL freeze: a die of 2,075.04 x 1,444.98 um
(2,998,391 um2, 1.436 : 1), 51% of the frozen cell area by the plan's rule.
The floorplan is re-cut to it in upright stage tiles (specification,
section 11). Neither revision is **signed off**. `make signoff` from a clean
checkout (run r12) built the base from RTL to GDS; after a fix to the ECO
stage's extraction, the same build from the ECO stage on (run r13) ended in
SIGNOFF FAIL with 26 checks passed, DRC and LVS clean, and these misses
(`runs/r12_r13_signoff.rst`):

- setup -0.333 ns at the slow corner on four line-buffer reads of stage 5,
  after the ECO stage rerouted 123 nets through the global router's detours
  (+0.264 ns before it);
- clock skew 1.97 ns on `clk` at the slow corner, which puts 372 of 440 port
  registers outside the 0.5 ns window, and 685 ps of clock slew on 57 pins
  at the typical corner;
- two pins of one net 2% over their slew limit;
- stage 2's placement region at 67.6% with the final revision's share
  (limit 65%).

The final revision, built beside it from the base's floorplan, ended in
SIGNOFF FAIL with 27 checks passed (frozen outline, pins and ports among
them) and misses of the same kinds. Each item stands in `signoff/pending`
with its figure and cause. The project's scan shift (both revisions), the
base's four-state reset check, keep-out, routing-layer and TopMetal2 checks
passed, and the floorplan check finds the final revision's keep-out, macros
and grid equal to the base's.

The global router models Metal5 over a turned line buffer as a sixth of its
tracks, with no capacity at all in one column per macro, although the macro
has nothing on Metal5. Copies of the macro's abstract showed the cause (its
Metal4 obstruction under the router's transition-layer rule). The flow
counts that overflow apart and lets the detailed router, which reads the
shapes, route Metal5 across (`flow/global_route.tcl`, `runs/r09_r11_recut.rst`).

The RTL of the base is frozen on the RTL and testbench of commit `3a671c6`;
the testbench has since gained the directed case of a region border with
swapped layer numbering. The final RTL drop is the second revision, kept as
patches in `eco/` (`make final-src`), with its own sign-off configuration
(`signoff/mlseg_final.toml`). `mlseg` is the only level and is judged flat.

The drop's cost, from the same build (r13): 27,693 cells after synthesis
against 26,303 (+1,390), 34,083 placed against 32,432, 604,041 um2 of
standard cells against 583,522 (+3.5%), so 54.9% against 53.0% of the free
area by the plan's rule, and the decision loop's worst slack at the slow
corner 4.305 ns against 5.349 ns (`make loop-slack`).

## Targets and results

The table below holds each target of the base against run r13 (run r12's
clean checkout of `fe12a79`, its ECO stage and sign-off again at `ddfdbfb`),
read by `signoff` unless a row names one of the project's own scripts.

| Target | Specification | Measured (r13) | Met |
|---|---|---|---|
| Clock `clk`, slow corner | 8.695 ns (115 MHz) | setup slack -0.333 ns (4 endpoints) | no |
| Hold, slow and fast corners | 0 ns or better | +0.041 ns (slow), +0.039 ns (fast) | yes |
| Uncertainty | 260 ps setup, 50 ps hold | as specified in both SDC modes | yes |
| Modes | `func`, `shift` (25 MHz, 8 chains) | shift setup +18.01 ns; 8 chains of 600 flushed (`make scan-sim`) | yes |
| Clock trees within | 200 ps of each other | 151 ps (mean arrival at registers, slow, `make clock-report`) | yes |
| Port registers | within 0.5 ns of the mean arrival | 0.945 ns | no |
| Clock slew | 150 ps at typical | 685 ps on 57 pins | no |
| Field accepted | 129,600 cycles | 129,600 (`test=workload`) | yes |
| Field period | 129,600 cycles | 129,600 (`test=workload`) | yes |
| Outline | about 1.4 : 1, at most 3,000,000 um2 | 2,075.04 x 1,444.98 um, 1.436 : 1, 2,998,391 um2 | yes |
| Utilization (plan's rule) | 51% at RTL freeze | 51.4% of the frozen cell area; 53.0% of r13's routed cells (`check_floorplan.tcl`) | yes |
| Stage regions | at most 65% with the final revision's share | 58.4 to 61.5%, stage 2 67.6% | no |
| Keep-out 200 x 200 um | nothing inside | no shape (`check_keepout.py`) | yes |
| Pins | vectors west, labels east, bus, clocks and scan north | as specified (`check_floorplan.tcl`) | yes |
| Routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | Metal2 to Metal5; TopMetal2 empty (`check_topmetal2.py`) | yes |
| Static IR drop | 3% per rail | 0.10% (block pins as feeds, estimate) | yes |
| DRC, LVS | clean | 0 markers; LVS matches (r12: 29,761 minimum-area markers from the ECO extraction) | yes |
| Cells | about 29,000 | 32,432 placed, 26,303 after synthesis | near |
| SRAM macros | 14 | 14 | yes |
| Power (workload, typical) | none | 141.1 mW, 91.0 mW in macros | -- |

## Known weaknesses

The items below were found by the mutant runs, a review or reasoning.

| Item | Why it stands |
|---|---|
| Mutant: `u_out.blk_valid` without reset | it differs only in the cycle after the core reset asserts, when `u_stats` is already in reset, and the flip-flops it could load then are loaded again before they are read |
| Mutant: `!init_busy` in stage 1's table request | the table grants no reader while `init_busy` is high, so the request is granted 8 cycles earlier and returns the same initial entry, long before a centre row uses it |
| Mutant: bit 10 of the filler word's `x` | a filler block has confidence 0, so both weighted distances are 0, the statistics skip it, and a label carries its region's vectors, not the block's |
| Mutant: `u_stats.event_head[0]` stuck at 1 in `pass_last` | every pass then also copies the later region rows, which the later passes write again with the same entries before the next field reads them |
| Revision 2: a region beyond `DIST_MAX` | unreliable blocks never enter the statistics, so such a region never learns its motion; software keeps the limit at 4,095 until the table has settled (specification, section 5.1) |
| Global router and turned line buffers | its overflow over those macros is counted apart, and its detours for rerouted nets lengthen them (r12's ECO) |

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
included, for the base and then for the final revision (`FINAL=0` for the
base alone, while `make final-flow` runs beside it), then runs the project's
layout checks (`scripts/check_topmetal2.py`,
`scripts/check_keepout.py`, `scripts/check_route_layers.py`,
`scripts/check_floorplan.tcl`), the scan shift simulation (`make scan-sim`),
the four-state reset check (`make xcheck`) and the whole sign-off command. The
base takes about two hours on 8 threads (`THREADS=8`). `make handoff` then
writes the GDS, LEF, Liberty and SPEF of each corner from its own
extraction, netlists and SDC of both modes, and `make clock-report` the
insertion delay, skew and hold cells. The layout picture above is
`runs/layout.png` from run r13.
