# Linville-SAFT

Linville-SAFT is the TOFD synthetic-aperture focusing block of a
weld-inspection ASIC. It takes the A-scans of one probe pair on an AXI4-Stream
input, finds each scan's lateral-wave arrival with a 16-tap correlator,
resamples the scan onto 256 depth points, and focuses a sliding window of 32
scans into 256-pixel image columns by delay and sum over an aperture of 16
scans. Columns leave on a 32-bit AXI4-Stream, and configuration arrives over
AXI4-Lite. The block is one flat hard macro on sky130_fd_sc_hd with ten
512x32 SRAMs and a March C- self-test of all of them. One layout serves two
speed grades: the core clock runs at 100 MHz, the main grade, or at 80 MHz,
with AXI4-Lite at half the core clock.

![Routed layout](doc/images/routed.png)

The picture is the routed design of version 1.5 (run release-1.5), drawn by
`flow/layout_image.tcl` and scaled to 900 pixels with ImageMagick: the ten
macros, the keep-out at the northeast corner, the logic in the middle channel
and the channels between the banks, the pins on the west, east and south
edges, and the signal wires on met1 to met4.

## Status

Version 1.5, released from commit 74e394a
([runs/release-1.5.rst](runs/release-1.5.rst)), is signed off: `make
signoff` gives SIGNOFF PASS at 100 MHz, the 80 MHz checks of the same layout
pass, and so does every check of the project's own. It is the layout of
version 1.4 with a change of the metal and via masks alone, made on 6 of its
490 spare cells (run eco-2), so the chip can take it with new metal masks
only:

- `s_axil_bvalid` and `s_axil_rvalid` are low from the moment `axil_rst_n`
  falls and while it is low, as the AMBA AXI protocol specification asks of
  a slave in reset, where 1.4 kept them for up to two `axil_clk` edges
  (design review G15). A pulse too short for the synchronizer drops an
  offered response and leaves the slave idle (M1),
- a beat that waits at the edge at which CTRL.ENABLE takes effect no longer
  sets HELD: HELD is set where CTRL.ENABLE is 1 at the edge and was 1 at the
  edge before (E6, M2),
- ID reads 0x5AF70103,
- scan chain 1 is one flop longer (977), for the flop that keeps CTRL.ENABLE
  of the previous edge.

The base layers, the pins, the pin order, the outline, the met5 straps and
the clock tree are those of 1.4, which sign-off's frozen check holds with 0
cells added, removed, moved or resized and 21 nets routed again. `rtl/` and
the flow scripts are those of 1.4, so `make` rebuilds the 1.4 layout and
checks its DEF against run release-1.4. The 1.5 RTL is `eco/rtl-1.5.patch`
applied to a copy, and the change is the table `eco/spares-1.5.txt`
([doc/plan.rst](doc/plan.rst), section Version 1.5). What changed for the
chip is in [doc/integration.rst](doc/integration.rst). The power and the drop
rest on the typical view of the SRAM and on the locked limits' 10 mW a macro
added to its Liberty power, so both are estimates.

Releases are named by their commit, since a copy of the repository may carry
no tags (where it does, they are v1.0 to v1.5):

| version | commit | what it is |
|---|---|---|
| 1.0 | f29561f | the first signed-off layout at 80 MHz (run route-4) |
| 1.1 | 09e995e | 1.0 with the cover abstract, 48 spare groups and the self-test select condition (run route-5) |
| 1.2 | f42010e | 1.1 with HELD and the version in ID, by a metal-only change (run eco-1) |
| 1.3 | 583afc4 | a fresh layout of 1.2 for the 100 and 80 MHz grades (run route-7), not signed off |
| 1.3.1 | 9d6191b | 1.3 with the met4 grid additions that hold the drop, signed off (run signoff-7) |
| 1.4 | 35cb850 | a fresh layout of 1.3.1 with macro port and register clock gates, 188.8 mW at 100 MHz, signed off (run release-1.4) |
| 1.5 | 74e394a | 1.4 with the response valids low in reset and HELD from the enable of two edges, by a metal-only change (run eco-2), signed off (run release-1.5) |

To build an earlier version as it was released, check out its commit in a
clean clone (`git checkout 35cb850` for 1.4, `git checkout 9d6191b` for
1.3.1, `git checkout f42010e` for 1.2) and run `make signoff` and `make
views`. Versions 1.2 and 1.5 rebuild the layout that they change (1.1 and
1.4) from their own tree and patch it there. In this tree `make
flow-route` alone builds the routed layout of 1.4 in `build/flow`.

| target | limit | 1.4 at 100 MHz | 1.4 at 80 MHz | 1.3.1 at 100 MHz (run signoff-7, 9d6191b) | run of 1.4 (commit 35cb850) |
|---|---|---|---|---|---|
| core period | 10 ns (goal), 12.5 ns | 10 ns, `axil_clk` 20 ns | 12.5 ns, `axil_clk` 25 ns | 10 ns | release-1.4 |
| setup at ss_100C_1v60 with OCV | no negative slack | +0.256 ns (func, bist), +0.941 ns (shift) | +1.493 ns (func, bist), +0.941 ns (shift) | +0.261 ns, +1.808 ns | release-1.4 |
| hold at ss_100C_1v60 and ff_n40C_1v95 | no negative slack | +0.550 ns (ss), +0.261 ns (tt), +0.127 ns (ff) | the same | +0.520, +0.239, +0.120 ns | release-1.4 |
| port budgets | 5.0 ns sample, 5.6 ns image, 12.5 ns AXI4-Lite, 6.25 ns self-test status, 20 ns scan in shift | sign-off's sdc and slack checks, all items | all items | all items | release-1.4 |
| setup uncertainty | 3% of the period, at least 0.375 ns (`clk`) and 0.75 ns (`axil_clk`) | 0.375 and 0.75 ns, 0.2 ns more from the falling to the rising edge of `clk` | 0.375 and 0.75 ns, 0.25 ns more | the same | release-1.4 |
| workload power | 200 mW at most at 100 MHz (goal of 1.4) | 188.8 mW | 171.1 mW | 223.6 mW | release-1.4 |
| static IR drop per rail | 2% at most, of which 1.5% for the block, 1.40% (goal of 1.4) | 1.28% (23.1 mV, vccd1), 1.25% (22.5 mV, vssd1) | 1.20% (21.7 mV, vccd1) | 1.46% (26.2 mV, vssd1) | release-1.4 |
| standard-cell area | at most 2% above 1.3.1 (goal of 1.4) | 460,532 um2 | the same layout | 473,500 um2 | release-1.4 |
| starting utilization | 46% | 46.0% over the core less the keep-out for the synthesized netlist on the frozen outline (47.8% placed) | the same layout | 46.1% (47.9%) | release-1.4 |
| die | 7,222,000 um2 at most, frozen at RTL freeze | 7,221,413 um2 (3,399.40 x 2,124.32 um), pin order and pin shapes those of 1.2 | the same | the same | release-1.4, views |
| placed cells | about 38,000 | 41,672 placed cells, 490 of them spare cells in 49 groups and 49 spare tie cells; 28,191 synthesized cells | the same | 41,538; 27,931 | release-1.4 |
| clock insertion delay at the slow corner | 3.5 ns at most | 3.18 ns on `clk` (mean 2.98 ns), 2.90 ns on `axil_clk`; skew 0.35 ns, port skew 0.16 ns, clock slew 118 ps (goal 120 ps) | the same tree | 3.16 ns, 2.66 ns; 0.29, 0.16 ns, 111 ps | clock report, release-1.4 |
| column throughput | 400 cycles at most | 384 cycles, on the RTL and on the routed netlist | 384 cycles, the same | 384 | release-1.4, `test=workload` |
| self-test of all macros, pass/fail per macro over AXI4-Lite | 5,500 cycles at most | 5,129 cycles, on the RTL and on the routed netlist | 5,129 cycles, the same | 5,129 | release-1.4, `test=faults`, `test=bist_traffic`, `test=resets` |
| clock nets above the last buffer level on met3 and met4 only | 0 breaches | 0 breaches on 149 nets | the same layout | 0 | release-1.4 rule report |
| one free site beside cells with six or more signal pins | 0 breaches | 0 breaches | the same layout | 0 | release-1.4 rule report |
| every fourth met4 track outside the macros empty | 0 breaches, on the layout and on the abstract | 0 breaches on both | the same layout | 0 on both | release-1.4, views |

DRC and LVS are clean, the router reports no violations and no antenna
remains. Every macro port access falls in a cycle with that port's clock
edge, and no port is clocked in a workload cycle without an access, on the
RTL and on the placed and routed netlists at both periods (`make
gate-check`). The macro has only a typical timing and power view, so every
figure that rests on it (SRAM paths, power, the IR drop, the slack of the
self-test select paths) is an estimate. Three things are still not checked:
the metal density, because the block carries no metal fill
([doc/integration.rst](doc/integration.rst) names what the chip's fill must
leave free), the inside of the SRAM macros, which DRC and LVS take as black
boxes, and glitch power.

Known weaknesses of version 1.4:

- the clock-pin slew is 118 ps against the 120 ps that keeps 30 ps of the
  150 ps limit for a spare flop on a gate copy's group, so a metal-only
  change has 1.6 ps more than that margin to spend (design review P2),
- setup at ss is +0.256 ns by sign-off on a correlator adder path of the
  tracker, while the flow's own routed figure is +0.066 ns, so a later
  layout may need the flow's repair to find more,
- the mutant draw of sign-off catches exactly 26 of 30, its bar, as in
  1.3.1. The divider's remainder and quotient stay ungated, because gating
  them moved a drawn mutant onto a remainder bit that no run of the locked
  bench reaches,
- a beat that is already offered when software sets CTRL.ENABLE sets HELD,
  because `s_axis_tready` follows ENABLE a cycle later. The interface says
  so ([doc/design_review.rst](doc/design_review.rst), E6), and no run of the
  bench reads ERROR between such an edge and the next hold, so the bench
  does not show this case apart,
- `s_axil_bvalid` and `s_axil_rvalid` may stay high for up to two
  `axil_clk` edges after `axil_rst_n` falls (G15), kept from 1.2,
- the flow's constraints leave out the path from `test_mode` to
  `scan_out[7]`, which no layout meets there and which steered the repair
  (G16). Sign-off holds `test_mode` in every mode, where the path does not
  exist,
- spare groups are kept within 100 um of an ungated `clk` leaf, which can
  leave registers beyond the 140 um of the cover (one register 145 um away
  on the released layout, G7 and G13),
- the gate check simulates without delays, so it checks each gate's logic
  and connection, and timing covers when its enable settles,
- the layout tool's own power recovery resized no cell on this design (P5),
  so the downsizing is the flow's own step, which sizes by slack and not by
  the workload's activity,
- the mutant at `lateral_tracker.sv:229` (line 223 before 1.4) is proved
  unobservable at the block's ports (`make mutant-proof`, which passed on the
  files of 35cb850), but the sign-off's mutant check counts it as one of the four
  survivors of its draw.

## Using the repository

You need the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros, the
OpenROAD flow scripts, Verilator, Yosys, OpenROAD, KLayout, Python 3, and
the sign-off command `signoff`, which judges every result. The team's own
synthesis, layout, simulation and equivalence tools, their versions and which
step each one runs are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench, coverage, mutants and the nine planted faults (seven
of the HELD flag, two of the macro port clock gates) under sign-off, the flow
through placement with its checks in every mode, the equivalence proof of
the placed netlist against the RTL, sign-off's early check of the
constraints and taps, the floorplan check (spare groups included), the
four-state reset check, the self-test select check and the macro clock gate
check on the RTL and the placed netlist at both periods, the scan shift
simulation and the placed rule report, in about eight minutes.
`make signoff` builds every stage to the GDS and runs the whole sign-off at
100 MHz, the 80 MHz checks of the same layout, and the project's own checks
(the rule report, the clock report with the spare groups and the macro
clock pins, the scan shift, the four-state check, the select check and the
gate check on the routed netlist, the slack of the select paths at both
periods, and the floorplan check), in about 40 minutes on 15 cores (run
release-1.4). `make views` writes the hand-off views below, checks the
abstract and the boundary against version 1.2, and checks that each timing
view is slower at each slower corner. Outside CI, `make mutant-proof` proves
the tracker mutant above unobservable, `make power-estimate` estimates the
workload power and the drop from the clock-tree database, `make
ir-estimate` estimates the drop of the placed layout, `make
ir-requirements` the drop of the routed layout at the requirements' macro
power, and `make power-breakdown` sums the last sign-off's power by unit and
class.

| view | file in `build/views` |
|---|---|
| layout | `saft.gds`, `saft.def` |
| netlist | `saft.v` |
| cover abstract (pins with antenna figures, covers with the reserved met4 tracks open, met5 straps as supply pins, an overlap shape over the block less the keep-out) | `saft.lef` |
| pin order (edge, name, direction, layer, position), that of version 1.2 | `saft_pins.txt` |
| parasitics at ss_100C_1v60, ff_n40C_1v95 and tt_025C_1v80 | `saft_slow.spef`, `saft_fast.spef`, `saft_typical.spef` |
| timing views at the same corners for each grade, SRAM arcs estimated | `saft_100mhz_slow.lib` and so on, `saft_80mhz_slow.lib` and so on |
| constraints of each mode for each grade | `saft_100mhz_func.sdc`, `saft_100mhz_bist.sdc`, `saft_100mhz_shift.sdc`, and the same for `80mhz` |
| manufacturability rule report, on the layout and the abstract | `rules.rpt` |

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `saft` |
| `tb/` | the testbench and its macro model ([tb/README.rst](tb/README.rst)) |
| `model/` | the bit-exact reference model |
| `tests/` | the model's tests, the generated case files, the planted faults, the mutant proof's cases and the boundary of version 1.2 |
| `constraints/` | the constraints of each mode |
| `flow/` | the floorplan, grid, placement, scan, clock-tree, routing and view scripts and the flow settings |
| `scripts/` | the project's own checks |
| `tools/` | the tool settings and the synthesis script ([tools/README.rst](tools/README.rst)) |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `design.json`, `design_80mhz.json` | the design description of each grade, which sign-off reads |
| `doc/` | the [plan](doc/plan.rst), the [interface](doc/interface.rst), the [integration notes](doc/integration.rst) and the [design review](doc/design_review.rst) |
| `runs/` | the table of runs and their records ([runs/runs.rst](runs/runs.rst)) |

Build results go to `build/`, which is never committed.
