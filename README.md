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

Release 1.0.1 holds both revisions, each signed off with `signoff run
--release` on the builds of run r21, which is one `make signoff THREADS=8`
from a clean clone of commit `5e4aa1c`, both revisions, uninterrupted. The
one open item is a row of the project's own floorplan check (stage 2's
region on the base with the final revision's share), described below.

Release 1.0 (commit `f394210`, run r16) did not rebuild. A clean rebuild at
the same thread count departed from r16 at the clock tree, whose script
numbered the SRAM leaf nets in an order that followed memory addresses, and
it then failed sign-off on one antenna net that the routed stages only
reported. Its figures, which the README of 1.0 gave, came from r16 alone.
The tree script now takes the macros in database order, every routed stage
ends clean by its own checks or stops, and the ECO stage ends with hold at
its 0.05 ns margin at every corner (`runs/r17_r21_release.rst`). On one
machine at one thread count, r18 and r21 (whose flows differ only in the ECO
stage and in one naming rule of the cell report) repeated every log line and
figure up to detailed routing, but their global-route and detailed-route
databases differed in 52 and 44 bytes. No build is therefore promised to
repeat another byte for byte, and `scripts/stage_record.py` compares two
builds stage by stage.

The base revision is **signed off** at the outline fixed at RTL freeze, a die
of 2,075.04 x 1,444.98 um (2,998,391 um2, 1.436 : 1). In r21 it passed every
sign-off check except the record, whose figures had moved from r16's
(excepted endpoints 2,288 against 2,290). `runs/signoff.csv` was recorded
from that build (commit `4a9d5f4`), and `signoff run --release` on it then
gave SIGNOFF PASS with 30 checks. The scan shift of the eight chains, the four-state reset
check, the keep-out, routing-layer and TopMetal2 checks and the check that
the antenna check and ECO acceptance fail on a routed design with one diode
taken out (`make acceptance-demo`) passed.

The project's floorplan check of the base fails on one row: stage 2's
placement region reads 67.4% with the final revision's 7,600 um2 added,
against 65%. Cells of stage 3, the output port and the tables spill into
that channel, since placement has no fences. The final revision's own
reading of that region is 63.4%, which is the plan's measure, and the
row stands in `signoff/pending` as a project row, so `make signoff` exits 1.

The final revision is **signed off** in the same outline, keep-out and pins.
In r21 its flow ran beside the base's from the base's floorplan at 6
threads. Global routing left 16 tracks of overflow at the corner of `lt0`
and the spine to the detailed router, which cleared it, and the route stage
took 46 minutes with four antenna rounds (243, 22, 1 and 0 nets). Its ECO
stage showed the hold fault of r18 again and closed it with a delay cell,
and `make final-signoff` ended with 30 checks passed (frozen ports, pins, pin
order and outline among them) and only the record open, whose figures had
moved from r16's (drop cell area 42,326 um2 against 41,080, excepted
endpoints 2,442 against 2,440). `runs/signoff.csv` was recorded from that
build in the same commit as the base's, and `signoff run --release` on it
then gave SIGNOFF PASS with 31 checks. Its own stage regions read 55.7 to 63.4%, its
floorplan compares equal to the base's, and its scan shift, four-state reset
check and `make acceptance-demo` passed. The whole of r21 took 1 hour 29
minutes to its last sign-off check.

The clock trees were restructured for the re-cut floorplan (specification,
section 8.1; `runs/r14_clock_tree.rst`): a buffer beside a clock gate with
distant loads, the strongest buffer on every trunk, and delay cells that
balance the branches. The skew of `clk` at the slow corner is 0.507 ns in
r21 (1.974 ns in r13).

The RTL of the base is frozen on the RTL and testbench of commit `3a671c6`;
the testbench has since gained the directed case of a region border with
swapped layer numbering. The final RTL drop is the second revision, kept as
patches in `eco/` (`make final-src`), with its own sign-off configuration
(`signoff/mlseg_final.toml`). `mlseg` is the only level and is judged flat.

The drop's cost, from the same run (r21): 27,578 cells after synthesis
against 26,303 (+1,275), 34,002 placed against 32,210, 608,381 um2 of
standard cells against 584,266 (+4.1%), so 55.3% against 53.1% of the free
area by the plan's rule, and the decision loop's worst slack at the slow
corner 5.341 ns against 5.084 ns on the extracted final databases (`make
loop-slack`).

## Targets and results

The table below holds each target against run r21 (`make signoff` from a
clean clone of `5e4aa1c`), for the base and the final revision, read by
`signoff` unless a row names one of the project's own scripts.

| Target | Specification | Base (r21) | Final revision (r21) | Met |
|---|---|---|---|---|
| Clock `clk`, slow corner | 8.695 ns (115 MHz) | setup slack +0.089 ns | +0.078 ns | yes |
| Hold, all corners | 0 ns or better | +0.146 / +0.101 / +0.061 ns | +0.158 / +0.097 / +0.059 ns | yes |
| Uncertainty | 260 ps setup, 50 ps hold | as specified in both SDC modes | same | yes |
| Modes | `func`, `shift` (25 MHz, 8 chains) | shift setup +18.51 ns; 8 chains flushed | +18.40 ns; 8 chains flushed | yes |
| Clock trees within | 200 ps of each other | 36 ps (slow) | 51 ps (slow) | yes |
| Port registers | within 0.5 ns of the mean arrival | 0.258 / 0.121 ns (`clk` / `axi_clk`) | 0.277 / 0.101 ns | yes |
| Clock slew | 150 ps at typical | 113 ps | 75 ps | yes |
| Field accepted | 129,600 cycles | 129,600 (`test=workload`) | 129,600 | yes |
| Field period | 129,600 cycles | 129,600 (`test=workload`) | 129,600 | yes |
| Outline | about 1.4 : 1, at most 3,000,000 um2 | 2,075.04 x 1,444.98 um, 1.436 : 1, 2,998,391 um2 | same, frozen | yes |
| Utilization (plan's rule) | 51% at RTL freeze; near 55% with the drop | 51.4% of the frozen cell area; 53.1% routed (`check_floorplan.tcl`) | 55.3% | yes |
| Stage regions | at most 65% in the final revision | 59.1 to 62.4%, stage 2 67.4% with the final revision's share | 55.7 to 63.4% (`make final-regions`) | yes |
| Keep-out 200 x 200 um | nothing inside | no shape (`check_keepout.py`) | no shape | yes |
| Pins | vectors west, labels east, bus, clocks and scan north | as specified (`check_floorplan.tcl`) | frozen, 0 changes | yes |
| Routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | Metal2 to Metal5; TopMetal2 empty | same | yes |
| Antennas | none | 0 nets (sign-off); the routed stages stop on any | 0 nets | yes |
| Static IR drop | 3% per rail | 0.11% (block pins as feeds, estimate) | 0.11% (estimate) | yes |
| DRC, LVS | clean | 0 markers; LVS matches | 0 markers; LVS matches | yes |
| Cells | about 29,000 | 32,210 placed, 26,303 after synthesis | 34,002 placed, 27,578 after synthesis | near |
| SRAM macros | 14 | 14 | 14 | yes |
| Power (workload, typical) | none | 144.3 mW, 91.0 mW in macros | 145.4 mW, 91.0 mW in macros | -- |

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
| Final revision's corner at `lt0` and the spine | global route leaves 16 tracks of overflow there to the detailed router (allowance of 24 tracks), and the final revision's route stage takes 46 minutes against the base's 25 (r21) |
| Stage 2's placement region | 67.4% on the base with the final revision's share, because other units' cells fill its channel; 63.4% in the final revision itself (r21) |
| Clock balance on placement estimates | the delay cells are set before routing; routed skew was 0.507 ns against 0.33 ns estimated in the base, 0.754 ns in the final revision (r21) |
| Repeatability | two builds on one machine at one thread count (r18, r21) differed by 52 bytes in the global-route database, with equal logs and figures, so a rebuild is judged by its figures and checks, not by database sums |
| Hold repair on routed nets | repair reads a net that it has touched on estimated wires and can call an endpoint fixed without keeping a cell; the ECO stage pads such endpoints with a delay cell (one in each revision in r21) |
| Input-port setup at sign-off | sign-off read the base's `lbl_ready` path at +0.089 ns where the ECO stage read +0.129 ns (r18 and r21); the path meets and the difference was not examined |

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
acceptance-demo`. In r21 the base took 65 minutes to the end of its sign-off
on 8 threads (`THREADS=8`), and the whole run 1 hour 29 minutes. `make
handoff` then
writes the GDS, LEF, Liberty and SPEF of each corner from its own
extraction, netlists and SDC of both modes, and `make clock-report` the
insertion delay, skew and hold cells. The layout picture above is
`runs/layout.png` from run r21.
