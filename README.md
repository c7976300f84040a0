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

The design is **not signed off**. The RTL, reference model, testbench and the
flow through placement exist; clock tree, routing, GDS and the full sign-off
run have not been made yet. Open items stand in `signoff/pending`.

## Targets and results

The table below holds each target of the specification against the measured
result, with the run that made it. Figures from placement rest on ideal clocks
and estimated wires, so they are estimates until the routed run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 8.695 ns (115 MHz), slow corner | see runs/ | |
| Field accepted | 129,600 cycles | 129,600 | bench `test=workload` |
| Field period | 129,600 cycles | 129,600 | bench `test=workload` |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated stimulus and expected labels |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis configuration and the Tcl stages of the flow |
| `scripts/` | the project's own checks |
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

`.ci/run` installs what the checks need and runs this command.
