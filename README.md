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

The picture is the routed design of run route-4, drawn by
`flow/layout_image.tcl` and scaled to 900 pixels: the ten macros, the
keep-out at the northeast corner, the logic in the middle channel and the
channels between the banks, the pins on the west, east and south edges, and
the signal wires on met1 to met4.

## Status

Version 1.0, released from commit f29561f
([runs/release-1.0.rst](runs/release-1.0.rst)). The block is signed off:
in a clean-checkout `make signoff` the whole sign-off command gives SIGNOFF
PASS, and the project's own checks (the manufacturability rule report, the
clock report, the scan shift and the four-state check) pass on the routed
layout and netlist. The release bars pass too, and `signoff/pending` is empty.
The RTL is frozen at commit 5ada6f1; a later RTL change needs a reason from a
report, a review or a failing test. The figures below come from the layout
built at commit 465a2ff and the sign-off run signoff-2 on it
([runs/signoff-2.rst](runs/signoff-2.rst)). The release run rebuilt that
layout byte for byte and held every recorded figure within 2%.

| target | limit | measured | run |
|---|---|---|---|
| setup at ss_100C_1v60 with OCV | no negative slack | +1.086 ns (func, bist), +1.466 ns (shift) | signoff-2 |
| hold at ss_100C_1v60 and ff_n40C_1v95 | no negative slack | +0.524 ns (ss), +0.243 ns (tt), +0.129 ns (ff) | signoff-2 |
| port budgets | 5.0 ns sample, 5.6 ns image, 12.5 ns AXI4-Lite, 6.25 ns self-test status, 20 ns scan in shift | sign-off's sdc and slack checks, all items | signoff-2 |
| starting utilization | 46% | 46.0% over the core less the keep-out for the synthesized netlist on the frozen outline (47.0% over the whole core with taps, routed) | route-4, signoff-2 |
| die | 7,222,000 um2 at most, the outline frozen at RTL freeze | 7,221,413 um2 (3,399.40 x 2,124.32 um) | signoff-2 |
| placed cells | about 38,000 | 39,295 placed cells (26,887 synthesized), 725 of them copies of clock gates | signoff-2 (cells), route-4 (copies) |
| clock insertion delay at the slow corner | 3.5 ns at most | 2.97 ns on clk (mean 2.81 ns), 2.51 ns on axil_clk, every sink and the macros included; skew 0.30 ns, port skew 0.13 ns | clock report and signoff-2 on route-4 |
| static IR drop per rail, 8 mW per SRAM | 2% at most | 1.37% (24.6 mV), estimate | signoff-2 |
| column throughput | 400 cycles at most | 384 cycles, on the RTL and on the routed netlist | signoff-2, bench and gate-level `test=workload` |
| self-test of all macros, pass/fail per macro over AXI4-Lite | 5,500 cycles at most | 5,129 cycles, on the RTL and on the routed netlist | signoff-2, bench and gate-level `test=faults`, `test=bist_traffic`, `test=resets` |
| clock nets above the last buffer level on met3 and met4 only | 0 breaches | 0 breaches on 165 nets | route-4, signoff-2 |
| one free site beside cells with six or more signal pins | 0 breaches | 0 breaches | route-4, signoff-2 |
| every fourth met4 track outside the macros empty | 0 breaches, on the layout and on the abstract | 0 breaches on both | route-4, signoff-2 |

DRC and LVS are clean, the router reports no violations and no antenna
remains. The macro has only a typical timing and power view, so every figure
that rests on it (SRAM paths, the power of 177 mW, the IR drop) is an
estimate. Nothing is left open. Three things are not checked: the metal
density, because the block carries no metal fill
([doc/integration.rst](doc/integration.rst) names what the chip's fill must
leave free), the inside of the SRAM macros, which DRC and LVS take as black
boxes, and glitch power.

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
and the placed rule report, in about five minutes. `make signoff` builds
every stage to the GDS and runs the whole sign-off and the project's own
checks (the rule report, the clock report, the scan shift and the four-state
check on the routed netlist), in about 25 minutes on 15 cores (run release-1.0). `make views` writes the
hand-off views below.

| view | file in `build/views` |
|---|---|
| layout | `saft.gds`, `saft.def` |
| netlist | `saft.v` |
| LEF abstract, with an overlap shape over the block less the keep-out | `saft.lef` |
| pin order (edge, name, direction, layer, position) | `saft_pins.txt` |
| parasitics at ss_100C_1v60, ff_n40C_1v95 and tt_025C_1v80 | `saft_slow.spef`, `saft_fast.spef`, `saft_typical.spef` |
| timing views at the same corners, SRAM arcs estimated | `saft_slow.lib`, `saft_fast.lib`, `saft_typical.lib` |
| constraints of each mode | `saft_func.sdc`, `saft_bist.sdc`, `saft_shift.sdc` |
| manufacturability rule report, on the layout and the abstract | `rules.rpt` |

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `saft` |
| `tb/` | the testbench and its macro model ([tb/README.rst](tb/README.rst)) |
| `model/` | the bit-exact reference model |
| `tests/` | the model's tests and the generated case files |
| `constraints/` | the constraints of each mode |
| `flow/` | the floorplan, grid, placement, scan, clock-tree, routing and view scripts and the flow settings |
| `scripts/` | the project's own checks |
| `tools/` | the tool settings and the synthesis script ([tools/README.rst](tools/README.rst)) |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | the [plan](doc/plan.rst), the [interface](doc/interface.rst), the [integration notes](doc/integration.rst) and the [design review](doc/design_review.rst) |
| `runs/` | the table of runs and their records ([runs/runs.rst](runs/runs.rst)) |

Build results go to `build/`, which is never committed.
