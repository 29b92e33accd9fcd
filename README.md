# Linville-SAFT

Linville-SAFT is the TOFD synthetic-aperture focusing block of a
weld-inspection ASIC. It takes the A-scans of one probe pair on an AXI4-Stream
input, finds each scan's lateral-wave arrival with a 16-tap correlator,
resamples the scan onto 256 depth points, and focuses a sliding window of 32
scans into 256-pixel image columns by delay and sum over an aperture of 16
scans. Columns leave on a 32-bit AXI4-Stream, and configuration arrives over
AXI4-Lite. The block is one flat hard macro on sky130_fd_sc_hd at 80 MHz with
ten 512x32 SRAMs and a March C- self-test of all of them.

![Routed layout](doc/images/routed.png)

The picture is the routed design of run route-1, drawn by
`flow/routed_image.tcl`: the ten macros, the keep-out at the northeast
corner, the logic in the channels between the banks, and the signal wires
on met1 to met4.

## Status

The full-size design is routed to GDS, and the whole sign-off command gives
SIGNOFF PASS on it, but the block is **not signed off**: the project's rule report finds
1,761 breaches of the first manufacturability rule (clock nets above the
last buffer level on met3 and met4 only), listed in `signoff/pending`. The
RTL is frozen at commit 5ada6f1; a later RTL change needs a reason from a
report, a review or a failing test. The figures below come from the layout
built at commit 107cb99 and the sign-off run signoff-1 on it
([runs/signoff-1.rst](runs/signoff-1.rst)).

| target | limit | measured | run |
|---|---|---|---|
| setup at ss_100C_1v60 with OCV | no negative slack | +0.780 ns (func, bist), +2.283 ns (shift); +0.268 ns and +4.649 ns placed | signoff-1, place-3 |
| hold at ss_100C_1v60 and ff_n40C_1v95 | no negative slack | +0.512 ns (ss), +0.122 ns (ff) | signoff-1 |
| port budgets | 5.0 ns sample, 5.6 ns image, 12.5 ns AXI4-Lite | sign-off's sdc check, 30 of 30 | signoff-1 |
| starting utilization | 46% | 46.0% over the core less the keep-out at the floorplan (46.9% over the whole core with taps, routed) | place-3, signoff-1 |
| placed cells | about 38,000 | 38,092 placed and 39,530 routed (26,722 synthesized) | place-3, signoff-1 |
| clock insertion delay | 3.5 ns at most | 3.452 ns on clk (mean 3.219), 3.454 ns on axil_clk, slow corner | route-1 |
| static IR drop per rail, 8 mW per SRAM | 2% at most | 1.36% (24.5 mV), estimate | signoff-1 |
| column throughput | 400 cycles at most | 384 cycles | bench `test=workload`, signoff-1 |
| self-test of all macros, pass/fail per macro over AXI4-Lite | 5,500 cycles at most | 5,129 cycles | bench `test=faults`, signoff-1 |
| clock nets above the last buffer level on met3 and met4 | 0 breaches | **1,761 breaches** (pin-access pieces of met1 and met2) | route-1 |
| one free site beside cells with six or more signal pins | 0 breaches | 0 breaches | route-1 |
| every fourth met4 track outside the macros empty | 0 breaches | 0 breaches | route-1 |

DRC and LVS are clean, the router reports no violations and no antenna
remains. The throughput and self-test figures are those of the testbench,
which also passes on the synthesized and the routed netlist. The macro has
only a typical timing and power view, so every figure that rests on it (SRAM
paths, power of 171 mW, the IR drop) is an estimate. The block carries no
metal fill and metal density is not checked; see
[doc/integration.rst](doc/integration.rst).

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
and the placed rule report. `make signoff` builds every stage to the GDS and
runs the whole sign-off and the project's own checks (about 45 minutes), and
`make views` writes the hand-off views to `build/views`.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `saft` |
| `tb/` | the testbench and its macro model ([tb/README.rst](tb/README.rst)) |
| `model/` | the bit-exact reference model |
| `tests/` | the model's tests and the generated case files |
| `constraints/` | the constraints of each mode |
| `flow/` | the floorplan, grid, placement, scan, clock-tree, routing and view scripts and the flow settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the [plan](doc/plan.rst), the [interface](doc/interface.rst), the [integration notes](doc/integration.rst) and the [design review](doc/design_review.rst) |
| `runs/` | the table of runs and their records ([runs/runs.rst](runs/runs.rst)) |

Build results go to `build/`, which is never committed.
