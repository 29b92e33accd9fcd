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

Version 1.5, released from commit e94f11a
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
| 1.5 | e94f11a | 1.4 with the response valids low in reset and HELD from the enable of two edges, by a metal-only change (run eco-2), signed off (run release-1.5) |

To build an earlier version as it was released, check out its commit in a
clean clone (`git checkout 35cb850` for 1.4, `git checkout 9d6191b` for
1.3.1, `git checkout f42010e` for 1.2) and run `make signoff` and `make
views`. Versions 1.2 and 1.5 rebuild the layout that they change (1.1 and
1.4) from their own tree and patch it there. In this tree `make
flow-route` alone builds the routed layout of 1.4 in `build/flow`.

| target | limit | 1.5 at 100 MHz | 1.5 at 80 MHz | 1.4 at 100 MHz (run release-1.4, 35cb850) | run of 1.5 (commit e94f11a) |
|---|---|---|---|---|---|
| core period | 10 ns (goal), 12.5 ns | 10 ns, `axil_clk` 20 ns | 12.5 ns, `axil_clk` 25 ns | 10 ns | release-1.5 |
| setup at ss_100C_1v60 with OCV | no negative slack | +0.257 ns (func, bist), +0.941 ns (shift) | +1.493 ns (func, bist), +0.941 ns (shift) | +0.256 ns, +0.941 ns | release-1.5 |
| hold at ss_100C_1v60 and ff_n40C_1v95 | no negative slack | +0.550 ns (ss), +0.261 ns (tt), +0.127 ns (ff) | the same | +0.550, +0.261, +0.127 ns | release-1.5 |
| new paths of 1.5 (all modes and corners) | no negative slack | worst setup +1.131 ns (read data bit 0, ss), worst hold +0.219 ns (the new flop's scan input, ff) | worst setup +1.457 ns (the new flop's reset in shift, ss), worst hold +0.219 ns (the same flop's scan input, ff) | none, new in 1.5 | release-1.5, `eco_paths` |
| port budgets | 5.0 ns sample, 5.6 ns image, 12.5 ns AXI4-Lite, 6.25 ns self-test status, 20 ns scan in shift | sign-off's sdc and slack checks, all items | all items | all items | release-1.5 |
| setup uncertainty | 3% of the period, at least 0.375 ns (`clk`) and 0.75 ns (`axil_clk`) | 0.375 and 0.75 ns, 0.2 ns more from the falling to the rising edge of `clk` | 0.375 and 0.75 ns, 0.25 ns more | the same | release-1.5 |
| workload power | 200 mW at most at 100 MHz (goal of 1.4, kept) | 188.8 mW | 171.1 mW | 188.8 mW | release-1.5 |
| static IR drop per rail | 2% at most, of which 1.5% for the block, 1.40% (goal of 1.4, kept) | 1.28% (vccd1), 1.25% (vssd1) | 1.20% (vccd1), 1.15% (vssd1) | 1.28%, 1.25% | release-1.5 |
| metal-only change | 0 cells added, removed, moved or resized (goals of 1.5) | 0, 0, 0, 0; 21 nets routed again, base layers, pins, pin order, outline and clock tree kept | the same layout | n/a, a fresh layout | release-1.5 `frozen` |
| standard-cell area | at most 2% above 1.3.1 (goal of 1.4, kept) | 460,532 um2 | the same layout | 460,532 um2 | release-1.5 |
| starting utilization | 46% | 46.0% over the core less the keep-out for the synthesized netlist on the frozen outline (47.8% placed) | the same layout | the same | release-1.5 (outline stage of the rebuilt 1.4 layout, floorplan check) |
| die | 7,222,000 um2 at most, frozen at RTL freeze | 7,221,413 um2 (3,399.40 x 2,124.32 um), pin order and pin shapes those of 1.2 | the same | the same | release-1.5, views |
| placed cells | about 38,000 | 41,672 placed cells, 490 of them spare cells in 49 groups (6 used) and 49 spare tie cells; 28,218 synthesized cells of the 1.5 RTL | the same | 41,672; 28,191 | release-1.5 |
| clock insertion delay at the slow corner | 3.5 ns at most | 3.18 ns on `clk` (mean 2.98 ns), 2.90 ns on `axil_clk`; skew 0.35 ns, port skew 0.16 ns, clock slew 118 ps (goal 120 ps); the new flop 3.04 ns with 93 ps of slew | the same tree | the same, without the new flop | clock report, release-1.5 |
| column throughput | 400 cycles at most | 384 cycles, on the RTL and on the routed netlist | 384 cycles, the same | 384 | release-1.5, `test=workload` |
| self-test of all macros, pass/fail per macro over AXI4-Lite | 5,500 cycles at most | 5,129 cycles, on the RTL and on the routed netlist | 5,129 cycles, the same | 5,129 | release-1.5, `test=faults`, `test=bist_traffic`, `test=resets` |
| clock nets above the last buffer level on met3 and met4 only | 0 breaches | 0 breaches on 149 nets | the same layout | 0 | release-1.5 rule report |
| one free site beside cells with six or more signal pins | 0 breaches | 0 breaches | the same layout | 0 | release-1.5 rule report |
| every fourth met4 track outside the macros empty | 0 breaches, on the layout and on the abstract | 0 breaches on both | the same layout | 0 on both | release-1.5, views |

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

Known weaknesses of version 1.5:

- the clock-pin slew is 118 ps against the 120 ps that keeps 30 ps of the
  150 ps limit for a spare flop on a gate copy's group (design review P2).
  The flop of 1.5 hangs on an ungated leaf, where its pin sees 60 ps at the
  typical corner, so a further change still has 1.6 ps beyond that margin,
- setup at ss is +0.257 ns by sign-off on a correlator adder path of the
  tracker, while the flow's own routed figure is +0.066 ns,
- the mutant draw of sign-off catches 27 of 30 (bar 26) and 18 of 20 in
  control logic (bar 14), and sign-off still counts the five survivors,
  which `make mutant-proof` proves unobservable at the block's ports: the
  tracker's flush mutant (number 11 of the 1.5 draw) by an equivalence at
  the tracker's ports, and numbers 20, 22, 92 and 95 by formal jobs on the
  1.5 RTL (run mutant-proof-2, [tb/README.rst](tb/README.rst)). The proofs
  rest on facts read from the RTL by hand (which unit reads each mutated
  signal), the one for 22 also on the macro's rule that it takes write data
  only at a write edge, and the one for 95 holds with `test_mode` at 0. The
  job of 92 has no planted variant that `make` shows failing,
- mutant 9 of the draw (a capture port enable stuck at 1) is caught only
  through the macro model's rule that the design never reads a word that it
  has not written since the reset,
- a pulse on `axil_rst_n` shorter than the synchronizer's sampling is tested
  at one position only, and a pulse whose rise meets the edge at which the
  core answers an access may let the valid of that response settle late
  (M5). The integration notes ask for two `axil_clk` periods of low time,
- the crossing entry that lets `axil_rst_n` clear the two valids is taken by
  sign-off on its reason and not verified. The timing of the pin's path to
  them is checked under the reset bound,
- the lower half of ID is the interface revision (0x0103 from 1.5), not a
  version number, as [doc/interface.rst](doc/interface.rst) explains,
- the flow's constraints leave out the path from `test_mode` to
  `scan_out[7]`, which no layout meets there and which steered the repair
  (G16). Sign-off holds `test_mode` in every mode, where the path does not
  exist,
- spare groups are kept within 100 um of an ungated `clk` leaf, which can
  leave registers beyond the 140 um of the cover (one register 145 um away,
  G7 and G13),
- the gate check simulates without delays, so it checks each gate's logic
  and connection, and timing covers when its enable settles,
- the layout tool's own power recovery resized no cell on this design (P5),
  so the downsizing of 1.4 is the flow's own step, which sizes by slack and
  not by the workload's activity,
- the floorplan check runs on the placement of 1.4, which the frozen check
  shows the patched layout keeps cell for cell.

Version 1.5 closes two weaknesses of 1.4: the valids that stayed high for two
edges after `axil_rst_n` fell (G15) and the HELD set by a beat waiting at
the enabling edge (E6).

## Using the repository

You need the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros, the
OpenROAD flow scripts, Verilator, Yosys, OpenROAD, KLayout, Python 3, and
the sign-off command `signoff`, which judges every result. The team's own
synthesis, layout, simulation and equivalence tools, their versions and which
step each one runs are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench, coverage, mutants and the thirteen planted faults
(seven of the HELD flag, four that put back the behaviours of 1.4 or break
those of 1.5, two of the macro port clock gates) under sign-off on the 1.5
RTL, the flow of 1.4 through placement with the spare cell patch of 1.5
applied to it and its checks in every mode, the equivalence proof of the
patched placed netlist against the 1.5 RTL, sign-off's early check of the
constraints and taps, the floorplan check (spare groups included), the
four-state reset check, the self-test select check and the macro clock gate
check on the RTL and the patched placed netlist at both periods, the scan
shift simulation and the placed rule report, in nine to eleven minutes.
`make signoff` rebuilds the 1.4 layout, checks its placed and routed DEF
against run release-1.4, applies the spare cell patch to the routed database
and routes the changed nets, and then runs the whole sign-off at 100 MHz, the
80 MHz checks of the same layout, and the project's own checks (the rule
report, the clock report with the spare groups and the macro clock pins, the
scan shift, the four-state check, the select check and the gate check on the
routed netlist, the slack of the select paths at both periods, the slack of
the patched paths at both grades, and the floorplan check), in about 39
minutes on 15 cores (run release-1.5). `make views` writes the hand-off
views below, checks the abstract and the boundary against version 1.2, and
checks that each timing view is slower at each slower corner. Outside CI,
`make mutant-proof` proves the five surviving mutants unobservable, `make
fold` proves every unit of `rtl/` equal to its version 1.5 copy but the
AXI4-Lite slave and the top, which it shows to differ only in the response
hold (run fold-1), `make
power-estimate` estimates the workload power and the drop from the
clock-tree database of 1.4, `make ir-estimate` estimates the drop of the
placed layout, `make ir-requirements` the drop of the routed layout at the
requirements' macro power, and `make power-breakdown` sums the last
sign-off's power by unit and class.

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
| `rtl/` | the RTL of version 1.4, one module per file, top `saft`, from which the layout is rebuilt |
| `eco/` | the RTL patch of version 1.5 with the sums of its copy, and the spare cell table |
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
