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

The picture is the routed design of run route-5, drawn by
`flow/layout_image.tcl` and scaled to 900 pixels with ImageMagick: the ten
macros, the keep-out at the northeast corner, the logic in the middle channel
and the channels between the banks, the pins on the west, east and south
edges, and the signal wires on met1 to met4.

## Status

Version 1.1, released from commit 09e995e
([runs/release-1.1.rst](runs/release-1.1.rst)). The block is signed off: in a
clean-checkout `make signoff` the whole sign-off command gives SIGNOFF PASS,
and the project's own checks (the manufacturability rule report, the clock
report, the scan shift, the four-state check and the self-test select check
with the slack of its paths) pass on the routed layout and netlist. The
release bars pass too, and `signoff/pending` is empty. The RTL is frozen at
commit 5ada6f1 and is unchanged since version 1.0. The figures below come
from the routed layout of run route-5, whose flow scripts are those of commit
4b9c2f2 (the GDS step of commit abc7a2f on drops the placement blockages
from the GDS), and the sign-off run signoff-3 on it
([runs/signoff-3.rst](runs/signoff-3.rst)). The release run
rebuilt that layout byte for byte, held every recorded figure within 2% and
passed the release bars.

Version 1.1 closes three things that stood between version 1.0 and its use
on the chip through late changes:

- a cover abstract of 0.20 MB in place of the 137 MB abstract of every
  drawn shape, read back and checked for pin access and open reserved tracks
  ([doc/integration.rst](doc/integration.rst)),
- 48 groups of spare cells, 432 cells with 48 tie cells, placed over the
  registers for a metal-only change ([doc/plan.rst](doc/plan.rst), Spare
  cells),
- the condition that makes each switch of the self-test select safe, which
  no sign-off mode times, asserted at RTL and on the routed netlist, with the
  flow's slack on those paths (plan, Self-test).

Version 1.0 builds as it was from its tag: `git checkout v1.0`, then
`make signoff` and `make views` in a clean checkout. Its routed layout was
rebuilt byte for byte from the tag in run release-1.1.

| target | limit | measured | run |
|---|---|---|---|
| setup at ss_100C_1v60 with OCV | no negative slack | +1.182 ns (func, bist), +1.497 ns (shift) | signoff-3 |
| hold at ss_100C_1v60 and ff_n40C_1v95 | no negative slack | +0.563 ns (ss), +0.255 ns (tt), +0.127 ns (ff) | signoff-3 |
| port budgets | 5.0 ns sample, 5.6 ns image, 12.5 ns AXI4-Lite, 6.25 ns self-test status, 20 ns scan in shift | sign-off's sdc and slack checks, all items | signoff-3 |
| starting utilization | 46% | 46.0% over the core less the keep-out for the synthesized netlist on the frozen outline (47.1% over the whole core with taps and spares, routed) | route-5, signoff-3 |
| die | 7,222,000 um2 at most, the outline frozen at RTL freeze | 7,221,413 um2 (3,399.40 x 2,124.32 um) | signoff-3 |
| placed cells | about 38,000 | 39,584 placed cells: 39,104 functional (721 of them copies of clock gates), 432 spare and 48 spare tie cells; 26,887 synthesized | signoff-3 (cells), route-5 (split) |
| clock insertion delay at the slow corner | 3.5 ns at most | 3.08 ns on clk (mean 2.90 ns), 2.55 ns on axil_clk, every sink and the macros included; skew 0.33 ns, port skew 0.14 ns | clock report and signoff-3 on route-5 |
| static IR drop per rail, 8 mW per SRAM | 2% at most, of which 1.5% for the block | 1.37% (24.6 mV), estimate | signoff-3 |
| column throughput | 400 cycles at most | 384 cycles, on the RTL and on the routed netlist | signoff-3, bench and gate-level `test=workload` |
| self-test of all macros, pass/fail per macro over AXI4-Lite | 5,500 cycles at most | 5,129 cycles, on the RTL and on the routed netlist | signoff-3, bench and gate-level `test=faults`, `test=bist_traffic`, `test=resets` |
| clock nets above the last buffer level on met3 and met4 only | 0 breaches | 0 breaches on 140 nets | route-5, signoff-3 |
| one free site beside cells with six or more signal pins | 0 breaches | 0 breaches | route-5, signoff-3 |
| every fourth met4 track outside the macros empty | 0 breaches, on the layout and on the abstract | 0 breaches on both | route-5, signoff-3, release-1.1 views |

DRC and LVS are clean, the router reports no violations and no antenna
remains. The macro has only a typical timing and power view, so every figure
that rests on it (SRAM paths, the power of 176 mW, the IR drop, the slack of
the self-test select paths) is an estimate. Nothing is left open. Four margins
of version 1.0 moved, each within its limit: the latest clock sink from 2.97
to 3.08 ns and the clock skew from 0.30 to 0.33 ns, because the tree
builder's tree below the root moved with the registers' positions once the
spares were placed (run route-5), the port skew from 0.13 to 0.14 ns with it,
and hold at the fast corner from +0.129 to +0.127 ns. Setup, hold at the slow
and typical corners, the clock slew and the IR drop held or improved. Three
things are not checked: the metal density, because the block carries no
metal fill ([doc/integration.rst](doc/integration.rst)
names what the chip's fill must leave free), the inside of the SRAM macros,
which DRC and LVS take as black boxes, and glitch power.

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
the floorplan check (spare groups included), the four-state reset check, the
scan shift simulation, the placed rule report and the self-test select check
on the RTL and the placed netlist, in about five minutes. `make signoff`
builds every stage to the GDS and runs the whole sign-off and the project's
own checks (the rule report, the clock report, the scan shift, the
four-state check and the select check on the routed netlist, and the slack
of the select paths), in about 22 minutes on 15 cores (run release-1.1). `make views` writes the hand-off views below and checks the
abstract.

| view | file in `build/views` |
|---|---|
| layout | `saft.gds`, `saft.def` |
| netlist | `saft.v` |
| cover abstract (pins with antenna figures, covers with the reserved met4 tracks open, met5 straps as supply pins, an overlap shape over the block less the keep-out) | `saft.lef` |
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
