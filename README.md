# mlseg: motion-layer segmentation unit

`mlseg` splits each motion-vector field of a 1080p frame-rate converter into a
foreground and a background layer, so that the interpolator can repair
occlusion halos. It takes one 4 x 4 block per cycle from the motion estimator,
relabels every block in a cascade of five identical stages, and sends each
block's class, its region's depth bit and its region's two layer vectors to
the interpolator. It is one flat hardened block in IHP SG13G2 at 115 MHz, with
14 SRAM macros.

![Placed layout](runs/layout.png)

## Status

The design is **not signed off**. It is built at full size from RTL to GDS
(run r04), and the sign-off command has run on it group by group. Function,
logic, placement, grid, power and IR drop pass; hold on five SRAM data pins,
slew and capacitance on a few long nets, clock slew on two pins, one supply
short where two macros meet (which LVS also reports) and one antenna net are
open, DRC shows two markers at the same macro junction, and the outline is
not yet frozen at 51% utilization. Each miss stands in `signoff/pending` with
its figure, and `runs/r04_first_route.rst` gives the causes.

## Targets and results

The table below holds each target of the specification against the measured
result of run r04 (commit `90ea04a` and its stage fixes), read by `signoff`
unless the run names one of the project's own scripts.

| Target | Specification | Measured (r04) | Met |
|---|---|---|---|
| Clock `clk`, slow corner | 8.695 ns (115 MHz) | setup slack +0.374 ns | yes |
| Hold, slow and fast corners | 0 ns or better | -0.165 ns (slow), -0.019 ns (fast), 5 endpoints | no |
| Uncertainty | 260 ps setup, 50 ps hold | as specified in both SDC modes | yes |
| Modes | `func`, `shift` (25 MHz, 8 chains) | both timed; 8 chains of 600 | yes |
| Clock trees within | 200 ps of each other | 69 ps (mean arrival, slow) | yes |
| Field accepted | 129,600 cycles | 129,600 (`test=workload`) | yes |
| Field period | 129,600 cycles | 129,600 (`test=workload`) | yes |
| Utilization (plan's rule) | 51% at RTL freeze | 36% (trial outline) | no |
| Keep-out 200 x 200 um | nothing inside | 18 filler NWell overhangs of 0.24 um (`check_keepout.py`) | no |
| Routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | Metal2 to Metal5; TopMetal2 empty (`check_topmetal2.py`) | yes |
| Static IR drop | 3% per rail | 0.14% (block pins as feeds, estimate) | yes |
| Cells | about 29,000 | 32,314 placed, 1,338 of them antenna diodes | near |
| SRAM macros | 14 | 14 | yes |
| Power (workload, typical) | none | 136.0 mW, 91.0 mW in macros | -- |

## Known weaknesses

The items below were found by the mutant runs or by reasoning, and no test
covers them yet.

| Item | Why it stands |
|---|---|
| Mutant: `u_out.blk_valid` without reset | the register is rewritten in the first cycle of every reset, so no bench run can see it |
| Mutant: `!init_busy` in a stage's table request | the table serves no reader during initialization, so the term is redundant |
| Mutant: bit 10 of the filler word's `x` | filler blocks have confidence 0, so their vector reaches no output |
| Mutant: second entry of the statistics pass queue | legal geometry never queues two passes |
| Region border with swapped layer numbering | covered only by the generated scenes, with no directed case |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated stimulus and expected labels |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis configuration and the Tcl stages of the flow |
| `scripts/` | the project's own checks (floorplan, keep-out, TopMetal2, four-state reset, scan shift) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |

## Tools

The flow needs the tools installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
KLayout, the IHP SG13G2 kit (`$PDK_ROOT`), Python 3 with NumPy and pytest, and
`signoff`, the project's sign-off command, which judges every result. Only
its verdict SIGNOFF PASS counts as signed off.

## Test command

```
make ci
```

`.ci/run` installs what the checks need and runs this command: model tests,
`signoff run --only lock,design,bench,mutants`, the flow through placement
with its floorplan and constraint checks, and `signoff run --early` on the
placed database. `make flow` builds the block to GDS, and `make xcheck`,
`make scan-sim` and `make gds-check` run the project's own checks. The layout
picture above is `runs/layout.png` from run r04.
