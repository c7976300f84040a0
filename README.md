# mlseg: motion-layer segmentation unit

`mlseg` splits each motion-vector field of a 1080p frame-rate converter into a
foreground and a background layer, so that the interpolator can repair
occlusion halos. It takes one 4 x 4 block per cycle from the motion estimator,
relabels every block in a cascade of five identical stages, and sends each
block's class, its region's depth bit and its region's two layer vectors to
the interpolator. It is one flat hardened block in IHP SG13G2 at 115 MHz, with
14 SRAM macros.

![Base revision (run r39): macros, stage regions and cell density](runs/layout.png)

## Status

Every SRAM input and every gate that an SRAM drives has an antenna diode of
its own beside it (specification, section 11.7), 2,283 in the base and
2,277 in the final revision (run r39), placed into strips that global
placement keeps free beside the macro pin edges. The SRAM abstracts
understate the metal on their pins, so the router's antenna check passed
nets that broke the kit's rule in the GDS of release 1.2. `make
antenna-deck` checks each revision's GDS with a copy of the kit's antenna
deck that counts a diode or driver only from the metal that joins it, and
fails on any gate more than 10% over the limit of 200. Each scan chain
begins and ends on a flip-flop of the free clock tree (specification,
section 8.4).

Run r37's base failed that deck on two gates inside stage 1's line buffers
(223.2 and 225.0). The macros' own layouts show why: `ADDR[2]` and
`ADDR[3]` of each port, and their BIST twins, carry 10.7 to 13.1 um2 of
Metal2 that reaches no gate below Metal3, and a tie net that joined such
pins to a neighbour on Metal2 charged all of it to the neighbour's one gate.
Each of these pins now has a tie of its own when it is tied (48 ties), from
a table that `flow/macro_pins.py` reads out of the macros' layouts. Run r38
(`make signoff THREADS=8` at `897e958`) then passed every sign-off check of
the base and the stepping but the record, with no antenna marker at all,
and stopped in the final revision's route stage, where the antenna split
buffer, the last remedy after five diode rounds, found no pin by its
escaped name. That lookup is fixed at `72da5c5`.

Run r39 (`make signoff THREADS=8` at `72da5c5`, in r38's build folder, so
both revisions ran again from the clock stage) passed every sign-off check
of the base (29), the final revision (30) and the stepping (30) but the
record, whose figures the new ties moved, and every project script. The
strict antenna deck passed all three: no gate over 200 in the base and the
stepping, and six gates of the final revision at 200.1 to 201.2, which
stand. `signoff run --record` on the builds of r38 (base, stepping; r39's
figures are equal) and r39 (final revision) wrote the new figures to
`runs/signoff.csv`, and `signoff run` at the record commit on r39's builds
gave SIGNOFF PASS on all three. Run r40, `make signoff THREADS=8` at
`bade1fc` in r39's build folder, found every stage unchanged and gave
SIGNOFF PASS on the base (30 checks), the final revision (31) and the
stepping (31), with every project script and the strict antenna deck
passing, and exited 0 in 34 minutes. The records are in
`runs/r38_r39_tie_pins.rst`. The release 1.2 sections below give that
release as it was signed off.

Release 1.2 adds 46 groups of spare cells to both revisions (598 cells,
8,680 um2), for metal-only fixes once the base layers are committed, and
makes stepping 1 of revision 1, a metal-only change of three registers
(`ID` stepping field, `MIN_RUN` reset 3, `STATUS[3]` `LABEL_STALL`) on 25 of
those cells. Run r32 is one `make signoff THREADS=8` from a clean clone of
commit `97acd88`, which built both revisions, and the stepping on the
base's final database. Both revisions signed off
in it, the base with SIGNOFF PASS (30 checks) and the final revision with
SIGNOFF PASS (31 checks). The stepping passed every sign-off check but the record,
since that checkout's `runs/signoff.csv` had no row for it yet, so `make
signoff` exited 1 on it alone. Its figures had been recorded from run r31
(commit `679ddee`, `runs/signoff.csv` alone), and `signoff run --record` on
r32's three builds wrote the same values again, so no further record commit
was needed: r32's base database equals r30's byte for byte. `signoff run
--release` at `679ddee` on r32's builds then gave SIGNOFF PASS on all three:
30 checks in the base, 31 in the final revision and 31 in the stepping.
Run r33, one `make signoff THREADS=8` from a clean clone
of `cf7e3de` (which holds the stepping's record), gave SIGNOFF PASS on all
three, with every record check passing, and exited 0 in 1 hour 40 minutes;
its final databases of both revisions again equal r30's byte for byte.

Run r34 repeated `make signoff THREADS=8` from a clean clone of `a0fb522` on
a new build machine: SIGNOFF PASS on the base (30 checks), the final
revision (31) and the stepping (31), exit 0 in 2 hours 5 minutes. Its base
equals r30's byte for byte at every stage, and the final revision's figures
equal r30's at every stage. `make handoff` and `make clock-report` wrote the
views and clock figures of both revisions from r34, which the integration
notes give. Since then, CI also holds the placed design's scan chains (see
the test command below). Run r35, `make signoff THREADS=8` at `8e536ed` in
r34's build folder, found every stage's inputs unchanged and repeated the
checks with those rules: SIGNOFF PASS on all three again, every chain rule
passing on the final databases of both revisions, exit 0 in 46 minutes. The
records are in `runs/r34_r35_scan_checks.rst`.

Stepping 1 was first built on r30's base (run r31, `make metal-layout
metal-checks` at commit `5134137`), with the same result as in r32. Its
change uses 25 spare cells from 8 groups and no other cell: 51 nets
changed, of which 11 keep their wires and gain a branch, 9,504 um of new
wire routed with every other net held, 9 of 21 masks changed (Metal1 to
Metal5, Via1 to Via4). Sign-off of `signoff/mlseg_metal.toml` passed
`frozen` with base layers, ports, pins, pin order and outline against
revision 1, 0 cells added, moved, resized or removed, `nets_rerouted` 51,
equal to the change's list, DRC 0 and LVS matched; the scan simulation, the
four-state reset check and the mask difference passed. The route method
that got there, and the trials before it, are in
`runs/r31_r32_stepping.rst`.

Release 1.2 also fixes two findings of the review of 1.1. The antenna and ECO
helpers put back each cell's own placement status, and `make stage-record`
counts the fixed cells moved, freed or removed in every stage and fails
unless each count is 0 (r30: 0 in every stage). The stitch stage writes its
own chain file and the clock stage alone writes `scan_chains.tsv`, and the
scan simulation traces every chain in the netlist against that file.

Release 1.2 is commit `cf7e3de` (record `679ddee`); `git checkout cf7e3de`
and `make signoff THREADS=8` rebuild both revisions and the stepping (run
r33). Release 1.1 is commit `eeb8018` (record `f86a004`); `git checkout eeb8018`
and `make signoff THREADS=8` rebuild it. Release 1.0.1 is commit `f79d95c`
and rebuilds the same way.

The RTL of the base is frozen on the RTL and testbench of commit `3a671c6`;
the testbench has since gained the directed case of a region border with
swapped layer numbering. The final RTL drop is the second revision, kept as
patches in `eco/` (`make final-src`), with its own sign-off configuration
(`signoff/mlseg_final.toml`), and stepping 1 of revision 1 has its own
patches (`eco/metal_rtl.patch`, `eco/metal_tb.patch`, `make metal-src`) and
configuration (`signoff/mlseg_metal.toml`). `mlseg` is the only level and is
judged flat.

## Targets and results

The table below holds each target of the specification against run r39
(`make signoff` at `72da5c5`), for the base and the final revision, read by
`signoff` unless a row names one of the project's own scripts. Stepping 1
keeps the base's cells; its own figures are in the release 1.2 table below
and in `runs/r38_r39_tie_pins.rst`.

| Target | Specification | Base (r39) | Final revision (r39) | Met |
|---|---|---|---|---|
| Clock `clk`, slow corner | 8.695 ns (115 MHz) | setup slack +0.205 ns | +0.185 ns | yes |
| Hold, all corners | 0 ns or better | +0.103 / +0.079 / +0.053 ns (slow, typical, fast) | +0.129 / +0.094 / +0.059 ns | yes |
| Uncertainty | 260 ps setup, 50 ps hold | as specified in both SDC modes | same | yes |
| Modes | `func`, `shift` (25 MHz, 8 chains) | shift setup +18.71 ns; 8 chains flushed | +18.66 ns; 8 chains flushed | yes |
| Clock trees within | 200 ps of each other | 95 ps (slow, sign-off's mean arrivals and `make clock-report`) | 97 ps | yes |
| Port registers | within 0.5 ns of the mean arrival | 0.148 ns | 0.162 ns | yes |
| Clock slew | 150 ps at typical | 58 ps | 96 ps | yes |
| Field accepted | 129,600 cycles | 129,600 (`test=workload`) | 129,600 | yes |
| Field period | 129,600 cycles | 129,600 (`test=workload`) | 129,600 | yes |
| Outline | about 1.4 : 1, at most 3,000,000 um2 | 2,075.04 x 1,444.98 um, 1.436 : 1, 2,998,391 um2 | same, frozen | yes |
| Utilization (plan's rule) | 51% at RTL freeze; near 55% with the drop | 51.4% of the frozen cell area; 53.9% routed (`check_floorplan.tcl`) | 55.8% | yes |
| Stage regions | at most 65% in the final revision | 61.0 to 62.7% with the final revision's share | 56.8 to 58.0% (`make final-regions`) | yes |
| Keep-out 200 x 200 um | nothing inside | no shape (`check_keepout.py`) | no shape | yes |
| Pins | vectors west, labels east, bus, clocks and scan north | as specified (`check_floorplan.tcl`) | frozen, 0 changes | yes |
| Routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | Metal2 to Metal5; TopMetal2 empty | same | yes |
| Antennas (router's check) | none | 0 nets | 0 nets | yes |
| Antennas (kit's deck, strict copy, `make antenna-deck`) | ratio 200, 10% may stand | no gate over 200 | 6 gates standing (200.1 to 201.2), none failing | yes |
| Static IR drop | 3% per rail | 0.09% (block pins as feeds, estimate) | 0.11% (estimate) | yes |
| DRC, LVS | clean | 0 markers; LVS matches | 0 markers; LVS matches | yes |
| Cells | about 29,000 | 34,300 placed (598 spares, 2,658 diodes), 26,303 after synthesis | 35,768 placed (598 spares, 2,632 diodes), 27,578 after synthesis | near |
| SRAM macros | 14 | 14 | 14 | yes |
| Power (workload, typical) | none | 145.2 mW, 91.0 mW in macros | 146.2 mW, 91.0 mW in macros | -- |

The drop's cost, from the same run: 27,578 cells after synthesis against
26,303 (+1,275), 35,768 placed against 34,300, 613,247 um2 of standard cells
against 593,303 (+3.4%; sign-off's drop figure against the freeze's 566,055
um2 is 47,192 um2), 55.8% of the free area by the plan's rule, and the
decision loop's worst slack at the slow corner 5.029 ns against 4.683 ns on
the extracted final databases (`make loop-slack`).

Release 1.2 set targets of its own, against release 1.1 (run r24). Hold
cells are `make clock-report`'s count on the final database, spare figures
`make spare-report`'s, the rest sign-off's.

| Figure | 1.2 target | Base 1.1 | Base 1.2 | Final 1.1 | Final 1.2 | Stepping | Met |
|---|---|---|---|---|---|---|---|
| Spare cells, area | at most 2.5% of cells and 2% of area | none | 598 cells (1.86%), 8,680 um2 (1.49%) | none | 598 cells (1.79%), 8,680 um2 (1.45%) | -- | yes |
| Register to a full group | at most 150 um | none | 133.7 um (95th percentile 103.3) | none | 136.3 um (95th percentile 104.3) | -- | yes |
| Setup, slow corner | at least +0.10 ns | +0.387 ns | +0.096 ns | +0.569 ns | +0.152 ns | +0.096 ns (r31) | base and stepping no |
| Hold, every corner | at least +0.05 ns | +0.060 ns | +0.061 ns | +0.054 ns | +0.060 ns | +0.061 ns (r31) | yes |
| Hold cells | at most 10% above 1.1 | 591 | 719 (+22%) | 485 | 671 (+38%) | -- | no |
| Standard-cell area | 1.1's plus the spares, within 0.5% | 570,966 um2 | 581,466 um2 (+0.31%) | 586,730 um2 | 598,211 um2 (+0.47%) | -- | yes |
| Workload power, typical | at most 1% above 1.1 | 144.55 mW | 145.13 mW (+0.40%) | 144.99 mW | 145.97 mW (+0.67%) | -- | yes |
| Stage regions | at most 65% in both readings | 61.2% | 63.1% | 57.0% | 58.0% | -- | yes |
| Stages with a fixed cell moved | 0 (`make stage-record`) | not counted | 0 | not counted | 0 | -- | yes |
| Masks changed (stepping) | metal and via layers only, counted (`make metal-mask-diff`) | -- | -- | -- | -- | 9 of 21: Metal1 to Metal5, Via1 to Via4 (r31) | yes |
| Nets rerouted (stepping) | only those that the change touches (`nets_rerouted`) | -- | -- | -- | -- | 51, the change's 51 nets (r31) | yes |
| Cells added, moved, resized or removed (stepping) | none (`frozen`) | -- | -- | -- | -- | 0 (r31) | yes |
| Verdict | SIGNOFF PASS with `--release`, `make signoff` exits 0 | PASS | PASS (30 checks, r30 and r32) | PASS | PASS (31 checks, r30 and r32) | PASS (31 checks, r31 and r32); `make signoff` exited 0 in r33 with all three at SIGNOFF PASS (r32 exited 1 on the stepping's record row, which its checkout did not hold yet) | yes |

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
| Final revision's corner at `lt0` and the spine | the final revision's first global route still overflows there, by 5 tracks in 4 places in r30 (8 in 7 in r24), which repair's incremental route clears |
| Clock balance on placement estimates | the delay cells are set before routing; the base's estimate read 0.273 ns and the routed skew 0.455 ns in r24, its routed skew 0.646 ns in r30 and 0.430 ns in r39, and the final revision's 0.613 ns in r39, against the target of 0.35 ns |
| SRAM clock leaves | each SRAM leaf buffer (`sg13g2_buf_16`) is hung on its tap after the balance, which adds its input load to the tap's other branches unbalanced, and its long output wire costs clock power (the base's clock power rose by 0.57 mW) |
| Scan order after the tree | a scan link that setup repair had put behind a buffer is joined to the flip-flop's output again, and its buffer removed (6 in the trials); the cell column of the chain file is written by the clock stage, so a flip-flop resized later (23 in r30's base) keeps its old master there, which the scan simulation counts but does not fail |
| Antenna split buffers | the last antenna remedy, a buffer before a gate, is reached only where five diode rounds leave a net (once, in the final revision of run r38, whose lookup of escaped pin names then failed and stopped the stage; fixed at `72da5c5`); the split buffer shortens the gate's wire but is not checked further than the two diode rounds after it |
| Spare groups and the clock tree | the tree's estimate at global route moved with every placement of the groups (skew 0.57 ns in r24, 1.03 ns with the groups on the channels' centre lines, 0.75 ns 25 um off them, 0.97 ns with the spare flip-flops hung on leaves after the tree), and hold cells and area followed it |
| Stepping's route | the router drops the regular wires of nets that it treats as special, and stopped in its access-point update when it routed in a session read from the database, so the stage routes in a session read from DEF, with every other net copied into special wiring, and writes the routed nets' wires into revision 1's database itself; the copy must keep each box's shape type (type NONE is read 0.1 um longer at both ends) and the router's patches, which the wire iterator passes over, so a wire kind that the copy misses would again show first at sign-off's routing check (runs/r31_r32_stepping.rst) |
| Stepping's branches | a net that only gains pins keeps its wire and is joined by a branch on Metal3 or higher; a net that loses a pin (the groups' tie nets, the rewired read data) is routed again whole, and in crowded rows such a net may find no clean access among wires that may not move |
| `LABEL_STALL` clear | the clear request is decoded from register-file flip-flops without a register and crosses to the `clk` flip-flop at the output port over about 2 mm of spare gates, two spare buffers and wire; it is timed as a synchronous path of one `clk` period (stage timing: +3.1 ns or more on the change's paths, r31) |
| Stepping's testbench | a read of `STATUS` within two `clk` edges of a change of `LABEL_STALL` accepts either value of bit 3; the sweep of one stall edge round the clearing write checks every edge exactly |
| Repeatability | two builds on one machine at one thread count (r18, r21) differed by 52 bytes in the global-route database, with equal logs and figures; r30 and r32, from commits whose flow files are equal, gave final databases of both revisions equal byte for byte; r34, on another machine, rebuilt the base byte for byte, and the final revision with other bytes from global route on but equal figures, so a rebuild is judged by its figures and checks, not by database sums |
| Diodes at turned line buffers | a diode beside a pin on a turned line buffer is joined through Metal3, since Metal2 runs along that edge, so at Metal2 the macro's own metal on a pin is weighed against that pin's gates alone; that holds within the limit for every macro input that reaches a gate on Metal2 (at most 81), and the 16 kinds of input that do not (`ADDR[2]`, `ADDR[3]` and their BIST twins) get a tie of their own when tied; a functional net that joined such a pin on Metal2 to another gate, with its diode joined higher, would again charge that gate with the pin's metal, which only the strict deck would show |
| Strict antenna allowance | the deck and the router's check measure wire area differently (199.4 against 200.1 on one net), so a gate up to 10% over the limit stands in `make antenna-deck` and is listed |
| Diode strips | the strips take about 40,000 um2 from global placement until the diodes go in, and where a spare group stands in a strip's row the next row is kept free round it |
| Hold repair on routed nets | repair reads a net that it has touched on estimated wires and can call an endpoint fixed without keeping a cell; the ECO stage pads such endpoints with a delay cell (one in the base in r24) |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `eco/` | the final revision's and stepping 1's RTL and testbench patches and design files |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated stimulus and expected labels |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis configuration, the Tcl stages of the flow and the hand-off views |
| `scripts/` | the project's own checks and reports (floorplan, keep-out, routing layers, TopMetal2, four-state reset, scan shift, spare cells, mask difference, clock trees) |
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
and the generated cases of both revisions and the stepping,
`signoff run --only lock,design,bench,coverage,mutants` on the base and
`--only lock,design,bench` on the final revision and on the stepping, the
flow of each revision through global placement with the floorplan and
constraint checks (the final revision's compared with the base's), and
`signoff run --early` on the base's placed database. On the base's placed
database the floorplan check also traces the scan chains: eight chains from
`scan_in[k]` to `scan_out[k]`, every scan flip-flop on exactly one chain,
lengths at most one apart, one lockup latch at the change of clock, every
scan enable from `scan_en` and no open scan pin, which also fails the
constraint check. `make check-chains-demo`, part of `make ci`, shows each of
these rules failing on a copy of that database with one known fault.
`make antenna-deck-demo`, also part of `make ci`, shows the strict antenna
deck failing an inverter input under a bare Metal2 plate and under a plate
whose diode is joined only through Metal3, and passing one whose diode is
joined through Via1 (14 seconds). CI passed in 11 minutes 40 seconds on
commit `911d2a1`, and in 19 minutes 41 seconds on `f6297e9` at a lower
priority beside three sign-off runs.

`make signoff` rebuilds every stage from synthesis to GDS, the ECO stage
included, for the base and for the final revision, whose flow runs beside
the base's from its floorplan at 6 threads (`FINAL=0` for the base alone),
then runs the project's layout checks (`scripts/check_topmetal2.py`,
`scripts/check_keepout.py`, `scripts/check_route_layers.py`,
`scripts/check_floorplan.tcl`), beside them the strict antenna deck on the
GDS (`make antenna-deck`, about 20 minutes on 2 threads, also for the final
revision and the stepping), the scan shift simulation (`make scan-sim`),
the four-state reset check (`make xcheck`, `make final-xcheck`) and the whole
sign-off command, and for each revision `make stage-record` (every stage's
database sum, figures and fixed cells moved, in `reports/stages.txt`), `make
spare-report` and `make acceptance-demo`. Beside the base's sign-off it
builds stepping 1 from the base's final database (`make metal-signoff`,
`METAL=0` to leave it out): the change on spare cells, its route, the layout
checks, `make mask-diff` against the base's GDS, the scan simulation, the
four-state check and sign-off, which also compares its count of rerouted nets
with the change's list (`make metal-layout metal-checks` builds and checks
the stepping on a base that is already built). In r30 the base took 73
minutes to the end of its sign-off on 8 threads (`THREADS=8`), and both
revisions 1 hour 51 minutes; r32 and r33, with the stepping, 1 hour 47 and
1 hour 40 minutes, and r34, on another machine, 2 hours 5 minutes.
`make handoff` then writes the GDS, LEF, Liberty and SPEF of each corner
from its own extraction, netlists and SDC of both modes (with `BUILD=` the
folder of each revision or of the stepping, `build/metal`), and `make clock-report` the insertion delay, skew,
tree cells and hold cells (`make clock-report-demo` shows the report failing
on a tree with one leaf buffer cut off). `make spare-report-demo` and `make
mask-diff-demo` show those reports failing on a database with one spare
group removed and on a GDS with one cell moved. `make pictures`, `make
spare-picture` and `make nets-picture` draw a build's layout picture, clock
tree, spare groups and listed nets. The pictures in `runs/` from this
release are `layout.png` (base of r39, above), `spare_groups.png` (base of
r30), `r31_stepping_nets.png` (stepping 1's changed nets and the spare
groups in use, run r31) and `r26_m4_stepping_nets.png` (the changed nets on
trial r26's base).
