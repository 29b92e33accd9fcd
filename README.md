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

The picture is the routed design of version 1.7 (run release-1.7), drawn by
`flow/layout_image.tcl` and scaled to 900 pixels with ImageMagick: the ten
macros, the keep-out at the northeast corner, the logic in the middle channel
and the channels between the banks, the pins on the west, east and south
edges, and the signal wires on met1 to met4.

## Status

Version 1.7, released from commit 9337244
([runs/release-1.7.rst](runs/release-1.7.rst)), is signed off: `make
signoff` gives SIGNOFF PASS at 100 MHz, the 80 MHz checks of the same layout
pass, every check of the project's own passes, and `signoff run --release`
gives SIGNOFF PASS. It is an all-layer revision of version 1.6, which the
chip takes with a full mask set, on the boundary of version 1.2. It mends
three faults of the 1.6 RTL:

- an AXI4-Lite transfer takes place only at an edge where a valid pin and
  its ready are both high, so a write that a master drops in its reset is
  no longer carried out, and the three readies fall as `axil_rst_n` falls
  (design review V1),
- the slave takes the core's answer and read word only from two samples at
  successive `clk` edges that agree, and never at the first edge of a wait
  (V2), so a core reset at any point of the cycle gives an accepted access
  exactly one response, with the word or 0. The response comes one
  `axil_clk` cycle later than in 1.6,
- each A-scan uses TEMPLATE and GATE as they stand after the edge at which
  its first beat is accepted, also when the input holds that beat back,
- ID reads 0x5AF70104.

The interface now requires `axil_rst_n` to stay low for at least two
`axil_clk` periods and gives a shorter pulse no outcome, and it closes eleven
gaps that the measurements of the RTL showed (the update edges of the status
registers, the edges of a self-test start, and others). Run fold-2 proves
every unit of `rtl/` equal to its 1.6 copy but the five that the mends
change. What changed for the chip is in
[doc/integration.rst](doc/integration.rst), and the plan's section Version
1.7 gives the design. The power and the drop rest on the typical view of the
SRAM and on the locked limits' 10 mW a macro added to its Liberty power, so
both are estimates.

Releases are named by their commit, since a copy of the repository may carry
no tags (where it does, they are v1.0 to v1.7):

| version | commit | what it is |
|---|---|---|
| 1.0 | f29561f | the first signed-off layout at 80 MHz (run route-4) |
| 1.1 | 09e995e | 1.0 with the cover abstract, 48 spare groups and the self-test select condition (run route-5) |
| 1.2 | f42010e | 1.1 with HELD and the version in ID, by a metal-only change (run eco-1) |
| 1.3 | 583afc4 | a fresh layout of 1.2 for the 100 and 80 MHz grades (run route-7), not signed off |
| 1.3.1 | 9d6191b | 1.3 with the met4 grid additions that hold the drop, signed off (run signoff-7) |
| 1.4 | 35cb850 | a fresh layout of 1.3.1 with macro port and register clock gates, 188.8 mW at 100 MHz, signed off (run release-1.4) |
| 1.5 | e94f11a | 1.4 with the response valids low in reset and HELD from the enable of two edges, by a metal-only change (run eco-2), signed off (run release-1.5) |
| 1.6 | af8f5e3 | a fresh layout of the 1.5 function in `rtl/` with the response hold, signed off (run release-1.6) |
| 1.7 | 9337244 | a fresh layout with the handshake, the core reset's answer and the configuration point mended, signed off (run release-1.7) |

To build an earlier version as it was released, check out its commit in a
clean clone (`git checkout af8f5e3` for 1.6, `git checkout e94f11a` for 1.5,
`git checkout 35cb850` for 1.4, `git checkout 9d6191b` for 1.3.1,
`git checkout f42010e` for 1.2) and run `make signoff` and `make views`.
Versions 1.2 and 1.5 rebuild the layout that they change (1.1 and 1.4) from
their own tree, check it against the release run of that layout, and patch
it there. The metal-only scripts that they used stay in `flow/`
(`eco_patch.tcl`, `eco_placed.tcl`, `eco_route.tcl`) and run at those
commits, outside the build and CI of 1.7.

| target | limit | 1.7 at 100 MHz | 1.7 at 80 MHz | 1.6 at 100 MHz (run release-1.6, af8f5e3) | run of 1.7 (commit 9337244) |
|---|---|---|---|---|---|
| core period | 10 ns (goal), 12.5 ns | 10 ns, `axil_clk` 20 ns | 12.5 ns, `axil_clk` 25 ns | 10 ns | release-1.7 |
| setup at ss_100C_1v60 with OCV | no negative slack | +0.281 ns (func, bist), +3.425 ns (shift) | +2.111 ns (func, bist), +3.425 ns (shift) | +0.274 ns, +1.558 ns | release-1.7 |
| hold at ss_100C_1v60 and ff_n40C_1v95 | no negative slack | +0.502 ns (ss), +0.237 ns (tt), +0.131 ns (ff) | the same | +0.534, +0.246, +0.126 ns | release-1.7 |
| AXI4-Lite reset paths | no negative slack | hold to valids: recovery +17.278 ns (ss), removal +0.461 ns (ff); reset bound to the hold +6.702 ns, through the bypass in shift +7.402 ns (ss) | recovery +22.278 ns, removal +0.461 ns; bound +9.202 ns, shift +7.402 ns | +17.447, +0.412, +6.768, +7.781 ns | release-1.7, `reset_paths` |
| port budgets | 5.0 ns sample, 5.6 ns image, 12.5 ns AXI4-Lite, 6.25 ns self-test status, 20 ns scan in shift | sign-off's sdc and slack checks, all items | all items | all items | release-1.7 |
| setup uncertainty | 3% of the period, at least 0.375 ns (`clk`) and 0.75 ns (`axil_clk`) | 0.375 and 0.75 ns, 0.2 ns more from the falling to the rising edge of `clk` | 0.375 and 0.75 ns, 0.25 ns more | the same | release-1.7 |
| workload power | 200 mW at most at 100 MHz (goal of 1.4, kept) | 190.9 mW | 172.8 mW | 190.2 mW | release-1.7 |
| static IR drop per rail | 2% at most, of which 1.5% for the block, 1.40% (goal of 1.4, kept) | 1.28% (vccd1), 1.24% (vssd1) | 1.20% (vccd1), 1.14% (vssd1) | 1.28%, 1.25% | release-1.7 |
| standard-cell area | at most 2% above 1.3.1 (goal of 1.4, kept) | 473,410 um2 | the same layout | 456,888 um2 | release-1.7 |
| starting utilization | 46% | 46% over the core less the keep-out for the synthesized netlist on the frozen outline (47.97% placed) | the same layout | 47.83% placed | release-1.7 (floorplan check on the 1.7 placement) |
| die | 7,222,000 um2 at most, frozen at RTL freeze | 7,221,413 um2 (3,399.40 x 2,124.32 um), pin order and pin shapes those of 1.2 | the same | the same | release-1.7, views |
| placed cells | about 38,000 | 43,178 placed cells, 500 of them spare cells in 50 groups (all free) and 50 spare tie cells; 28,776 synthesized cells | the same | 41,656; 28,421 | release-1.7 |
| clock insertion delay at the slow corner | 3.5 ns at most | 3.20 ns on `clk` (2.85 to 3.20 ns, mean 3.09 ns), 3.03 ns on `axil_clk`; skew 0.27 ns, port skew 0.13 ns, clock slew 109.5 ps (goal 120 ps) | the same tree | 3.04 ns; skew 0.21 ns, port skew 0.10 ns, slew 111.8 ps | clock report, release-1.7 |
| column throughput | 400 cycles at most | 384 cycles, on the RTL and on the routed netlist | 384 cycles, the same | 384 | release-1.7, `test=workload` |
| self-test of all macros, pass/fail per macro over AXI4-Lite | 5,500 cycles at most | 5,129 cycles, on the RTL and on the routed netlist | 5,129 cycles, the same | 5,129 | release-1.7, `test=faults`, `test=bist_traffic`, `test=resets` |
| clock nets above the last buffer level on met3 and met4 only | 0 breaches | 0 breaches on 214 nets | the same layout | 0 on 183 nets | release-1.7 rule report |
| one free site beside cells with six or more signal pins | 0 breaches | 0 breaches on 2,411 cells | the same layout | 0 on 2,445 | release-1.7 rule report |
| every fourth met4 track outside the macros empty | 0 breaches, on the layout and on the abstract | 0 breaches on both | the same layout | 0 on both | release-1.7, views |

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

Known weaknesses of version 1.7:

- the mutant draw of sign-off catches 28 of 30 (bar 26), proves one more
  equivalent itself, and catches 18 of 20 in control logic (bar 14). Its four
  survivors (21, 23, 92 and 95) are proved unobservable at the block's ports
  by `make mutant-proof` (run mutant-proof-4, [tb/README.rst](tb/README.rst)),
  by formal jobs on `rtl/` that rest on facts read from the RTL by hand
  (which unit reads each mutated signal), the one for 23 also on the macro's
  rule that it takes write data only at a write edge, and the one for 95
  with `test_mode` at 0. The job of 92 has no planted variant that `make`
  shows failing,
- mutant 9 of the draw (a capture port enable stuck at 1) is caught only
  through the macro model's rule that the design never reads a word that it
  has not written since the reset,
- the crossing check (`make crossing-check`) models the core reset's clears
  arriving at different times, bit by bit, but not the clock arriving at each
  flop at a time of its own, so a term of the slave seen differently by two of
  its flops is never simulated. That case is argued in the plan, from the
  slave taking every decision from registers,
- a handshake that meets the fall of `rst_n` alone can be seen differently
  by the master and the slave (V3), because the readies are cleared at once.
  The interface gives both outcomes and the integration notes exclude the
  case, and no simulation without delays shows it,
- the two planted faults of 1.6 in the response hold's short-pulse rules
  (`respond_waits_for_ready`, `wait_ack_leaves_in_hold`) act only after an
  `axil_rst_n` pulse that the interface now excludes, so they left the
  faults check with the bench's short-pulse tests. The RTL keeps both rules,
  and no test checks them,
- sign-off's rtl check compares 220 of its 22,154 points (the linearizer's
  `scaled_product`) by 20,000 random cycles and not by proof, while the
  equivalence proof of `make equiv` covers the whole placed netlist,
- the fold refuses the four units whose ports changed instead of comparing
  them, and shows only that the top differs (run fold-2),
- the flow's constraints leave out the path from `test_mode` to
  `scan_out[7]`, which no layout meets there and which steered the repair
  (G16). Sign-off holds `test_mode` in every mode, where the path does not
  exist,
- the spare pool takes 50 groups on this placement, and the farthest
  register lies 146.0 um from a group against the cover's 140 um, within the
  check's 150 um,
- the gate check simulates without delays, so it checks each gate's logic
  and connection, and timing covers when its enable settles,
- the layout tool's own power recovery resized no cell on this design (P5),
  so the downsizing of 1.4 is the flow's own step, which sizes by slack and
  not by the workload's activity.

Version 1.7 closes the weakness of 1.6 that the flow's own routed setup
figure lay far under sign-off's (+0.133 ns against +0.281 ns, where 1.6 had
+0.038 against +0.274 ns), because the flow now repairs to a setup margin of
0.1 ns (review V5).

## Using the repository

You need the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros, the
OpenROAD flow scripts, Verilator, Yosys, OpenROAD, KLayout, Python 3, and
the sign-off command `signoff`, which judges every result. The team's own
synthesis, layout, simulation and equivalence tools, their versions and which
step each one runs are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench, coverage, mutants and the seventeen planted faults
(seven of the HELD flag, three that put back the behaviours of 1.4 or break
those of 1.5, five that put back the faults of 1.6 and of the first 1.7
slave, two of the macro port clock gates) under sign-off, the core reset
crossing check on the RTL at both periods, the flow through placement with
its checks in every mode, the equivalence proof of the placed netlist
against the RTL, sign-off's early check of the constraints and taps, the
floorplan check (spare groups included), the four-state reset check, the
self-test select check and the macro clock gate check on the RTL and the
placed netlist at both periods, the scan shift simulation and the placed
rule report, in about twelve minutes (11 min 39 s on a clean clone of 1.7,
beside a release run). `make signoff` builds every stage to the GDS and
then runs the whole sign-off at 100 MHz, the 80 MHz checks of the same
layout, and the project's own checks (the rule report, the clock report with
the spare groups and the macro clock pins, the scan shift, the four-state
check, the select check and the gate check on the routed netlist, the slack
of the select paths and of the AXI4-Lite reset paths at both periods, and
the floorplan check), in about 40 to 50 minutes on 15 cores (48 min 30 s in
run release-1.7, beside CI). `make views` writes
the hand-off views below, checks the abstract and the boundary against
version 1.2, and checks that each timing view is slower at each slower
corner. Outside CI, `make mutant-proof` proves the four surviving mutants
and the tracker mutant unobservable (run mutant-proof-4), `make fold` proves every unit of `rtl/`
equal to its version 1.6 copy but the five that version 1.7 changes (run
fold-2), `make
power-estimate` estimates the workload power and the drop from the
clock-tree database, `make ir-estimate` estimates the drop of the placed
layout, `make ir-requirements` the drop of the routed layout at the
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
| `rtl/` | the RTL, one module per file, top `saft` |
| `tb/` | the testbench and its macro model ([tb/README.rst](tb/README.rst)) |
| `model/` | the bit-exact reference model |
| `tests/` | the model's tests, the generated case files, the planted faults, the cases of the mutant proofs and of the fold, and the boundary of version 1.2 |
| `constraints/` | the constraints of each mode |
| `flow/` | the floorplan, grid, placement, scan, clock-tree, routing and view scripts and the flow settings |
| `scripts/` | the project's own checks |
| `tools/` | the tool settings and the synthesis script ([tools/README.rst](tools/README.rst)) |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `design.json`, `design_80mhz.json` | the design description of each grade, which sign-off reads |
| `doc/` | the [plan](doc/plan.rst), the [interface](doc/interface.rst), the [integration notes](doc/integration.rst) and the [design review](doc/design_review.rst) |
| `runs/` | the table of runs and their records ([runs/runs.rst](runs/runs.rst)) |

Build results go to `build/`, which is never committed.
