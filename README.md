# Linville-SAFT

Linville-SAFT is the TOFD synthetic-aperture focusing block of a
weld-inspection ASIC. It takes the A-scans of one probe pair on an AXI4-Stream
input, finds each scan's lateral-wave arrival with a 16-tap correlator,
resamples the scan onto 256 depth points, and focuses a sliding window of 32
scans into 256-pixel image columns by delay and sum over an aperture of 16
scans. Columns leave on a 32-bit AXI4-Stream, and configuration arrives over
AXI4-Lite. The block is one flat hard macro on sky130_fd_sc_hd at 80 MHz with
ten 512x32 SRAMs and a March C- self-test of all of them.

![Placed layout](doc/images/placement.png)

The picture is the placed design of run place-3, drawn by
`flow/placement_image.tcl`: the ten macros, the keep-out at the northeast
corner, and the logic in the channels between the banks.

## Status

The full-size RTL passes its testbench, and the design is placed with setup
met at the slow corner in every mode. Clock tree, routing, GDS and the whole
sign-off have not been run yet, so the block is **not signed off**. The
figures below come from commit eb4d43f.

| target | limit | measured | run |
|---|---|---|---|
| setup at ss_100C_1v60 with OCV | no negative slack | +0.268 ns (func, bist), +4.649 ns (shift), placed | place-3 |
| hold at ss_100C_1v60 and ff_n40C_1v95 | no negative slack | not judged before the clock tree | open |
| port budgets | 5.0 ns sample, 5.6 ns image, 12.5 ns AXI4-Lite | in the constraints, sign-off's sdc check passes | `make early` |
| starting utilization | 46% | 46.0% at the floorplan, 47.7% placed (over the core less the keep-out) | place-3 |
| placed cells | about 38,000 | 38,092 (26,732 synthesized) | place-3 |
| clock insertion delay | 3.5 ns at most | not built yet | open |
| static IR drop per rail, 8 mW per SRAM | 2% at most | not analysed yet | open |
| column throughput | 400 cycles at most | 384 cycles | bench `test=workload` |
| self-test of all macros, pass/fail per macro over AXI4-Lite | 5,500 cycles at most | 5,129 cycles | bench `test=faults` |
| clock nets above the last buffer level on met3 and met4 | 0 breaches | not routed yet | open |
| one free site beside cells with six or more signal pins | 0 breaches | 0 breaches on the placed layout | `make rules-placed` |
| every fourth met4 track outside the macros empty | 0 breaches | obstructions placed, wires not routed yet | open |

The throughput and self-test figures are those of the testbench on the RTL,
with the macro model of the testbench. The macro has only a typical timing
and power view, so every figure that rests on it is an estimate.

## Using the repository

You need the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros, the
OpenROAD flow scripts, Verilator, Yosys, OpenROAD, KLayout, Python 3, and
the sign-off command `signoff`, which judges every result. The team's own
synthesis, layout, simulation and equivalence tools, their versions and which
step each one runs are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench, coverage and mutants under sign-off, the flow through
placement with its checks in every mode, the equivalence proof of the placed
netlist against the RTL, sign-off's early check of the constraints and taps,
the floorplan check, the four-state reset check, the scan shift simulation
and the placed rule report.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `saft` |
| `tb/` | the testbench and its macro model ([tb/README.rst](tb/README.rst)) |
| `model/` | the bit-exact reference model |
| `tests/` | the model's tests and the generated case files |
| `constraints/` | the constraints of each mode |
| `flow/` | the floorplan, grid, placement and scan scripts and the flow settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the [plan](doc/plan.rst), the [interface](doc/interface.rst), the [integration notes](doc/integration.rst) and the [design review](doc/design_review.rst) |
| `runs/` | the table of runs and their records ([runs/runs.rst](runs/runs.rst)) |

Build results go to `build/`, which is never committed.
