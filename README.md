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

The picture is the routed design of version 1.6 (run release-1.6), drawn by
`flow/layout_image.tcl` and scaled to 900 pixels with ImageMagick: the ten
macros, the keep-out at the northeast corner, the logic in the middle channel
and the channels between the banks, the pins on the west, east and south
edges, and the signal wires on met1 to met4.

## Status

Version 1.6, released from commit af8f5e3
([runs/release-1.6.rst](runs/release-1.6.rst)), is signed off: `make
signoff` gives SIGNOFF PASS at 100 MHz, the 80 MHz checks of the same layout
pass, every check of the project's own passes, and `signoff run --release`
gives SIGNOFF PASS. It is an all-layer revision of version 1.5, which the
chip takes with a full mask set, on the boundary of version 1.2:

- `rtl/` holds the function of 1.5, which 1.5 shipped as a patch applied to
  a copy: the response valids low from the fall of `axil_rst_n`, RESPOND
  left at an edge with neither valid high, HELD set only where CTRL.ENABLE
  was 1 at the edge and the edge before, and ID 0x5AF70103 (design review
  G15, M1, E6, M2),
- a response hold of its own, a third reset synchronizer, clears the two
  valids, so after a pulse too short for the slave's synchronizer they are
  released at an `axil_clk` edge and not with the pin (M5), and a response
  that becomes due during the hold is offered after it (N1, N2),
- sign-off verifies the crossing of `axil_rst_n` into the hold as a reset
  chain, where 1.5 took an entry of scheme other on its reason (N3),
- every stage is built afresh from `rtl/`, with all 490 spare cells free in
  49 groups.

The register map and every behaviour at the ports for a reset of the
specified low time are those of 1.5. Run fold-1 proves every unit of `rtl/`
equal to its 1.5 copy but the AXI4-Lite slave and the top, which differ only
in the response hold. What changed for the chip is in
[doc/integration.rst](doc/integration.rst), and the plan's section Version
1.6 gives the design. The power and the drop rest on the typical view of the
SRAM and on the locked limits' 10 mW a macro added to its Liberty power, so
both are estimates.

Releases are named by their commit, since a copy of the repository may carry
no tags (where it does, they are v1.0 to v1.6):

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

To build an earlier version as it was released, check out its commit in a
clean clone (`git checkout e94f11a` for 1.5, `git checkout 35cb850` for
1.4, `git checkout 9d6191b` for 1.3.1, `git checkout f42010e` for 1.2) and
run `make signoff` and `make views`. Versions 1.2 and 1.5 rebuild the layout
that they change (1.1 and 1.4) from their own tree, check it against the
release run of that layout, and patch it there.

| target | limit | 1.6 at 100 MHz | 1.6 at 80 MHz | 1.5 at 100 MHz (run release-1.5, e94f11a) | run of 1.6 (commit af8f5e3) |
|---|---|---|---|---|---|
| core period | 10 ns (goal), 12.5 ns | 10 ns, `axil_clk` 20 ns | 12.5 ns, `axil_clk` 25 ns | 10 ns | release-1.6 |
| setup at ss_100C_1v60 with OCV | no negative slack | +0.274 ns (func, bist), +1.558 ns (shift) | +2.099 ns (func, bist), +1.558 ns (shift) | +0.257 ns, +0.941 ns | release-1.6 |
| hold at ss_100C_1v60 and ff_n40C_1v95 | no negative slack | +0.534 ns (ss), +0.246 ns (tt), +0.126 ns (ff) | the same | +0.550, +0.261, +0.127 ns | release-1.6 |
| AXI4-Lite reset paths | no negative slack | hold to valids: recovery +17.447 ns (ss), removal +0.412 ns (ff); reset bound to the hold +6.768 ns, through the bypass in shift +7.781 ns (ss) | recovery +22.447 ns, removal +0.412 ns; bound +9.268 ns, shift +7.781 ns | no response hold | release-1.6, `reset_paths` |
| port budgets | 5.0 ns sample, 5.6 ns image, 12.5 ns AXI4-Lite, 6.25 ns self-test status, 20 ns scan in shift | sign-off's sdc and slack checks, all items | all items | all items | release-1.6 |
| setup uncertainty | 3% of the period, at least 0.375 ns (`clk`) and 0.75 ns (`axil_clk`) | 0.375 and 0.75 ns, 0.2 ns more from the falling to the rising edge of `clk` | 0.375 and 0.75 ns, 0.25 ns more | the same | release-1.6 |
| workload power | 200 mW at most at 100 MHz (goal of 1.4, kept) | 190.2 mW | 172.2 mW | 188.8 mW | release-1.6 |
| static IR drop per rail | 2% at most, of which 1.5% for the block, 1.40% (goal of 1.4, kept) | 1.28% (vccd1), 1.25% (vssd1) | 1.21% (vccd1), 1.15% (vssd1) | 1.28%, 1.25% | release-1.6 |
| standard-cell area | at most 2% above 1.3.1 (goal of 1.4, kept) | 456,888 um2 | the same layout | 460,532 um2 | release-1.6 |
| starting utilization | 46% | 46.0% over the core less the keep-out for the synthesized netlist on the frozen outline (47.8% placed) | the same layout | the same | release-1.6 (outline stage, floorplan check on the 1.6 placement) |
| die | 7,222,000 um2 at most, frozen at RTL freeze | 7,221,413 um2 (3,399.40 x 2,124.32 um), pin order and pin shapes those of 1.2 | the same | the same | release-1.6, views |
| placed cells | about 38,000 | 41,656 placed cells, 490 of them spare cells in 49 groups (all free) and 49 spare tie cells; 28,421 synthesized cells | the same | 41,672; 28,218 | release-1.6 |
| clock insertion delay at the slow corner | 3.5 ns at most | 3.04 ns on `clk` (2.60 to 3.04 ns, mean 2.91 ns), 2.43 ns on `axil_clk`; skew 0.21 ns, port skew 0.10 ns, clock slew 111.8 ps (goal 120 ps) | the same tree | 3.18 ns; skew 0.35 ns, port skew 0.16 ns, slew 118.4 ps | clock report, release-1.6 |
| column throughput | 400 cycles at most | 384 cycles, on the RTL and on the routed netlist | 384 cycles, the same | 384 | release-1.6, `test=workload` |
| self-test of all macros, pass/fail per macro over AXI4-Lite | 5,500 cycles at most | 5,129 cycles, on the RTL and on the routed netlist | 5,129 cycles, the same | 5,129 | release-1.6, `test=faults`, `test=bist_traffic`, `test=resets` |
| clock nets above the last buffer level on met3 and met4 only | 0 breaches | 0 breaches on 183 nets | the same layout | 0 on 149 nets | release-1.6 rule report |
| one free site beside cells with six or more signal pins | 0 breaches | 0 breaches on 2,445 cells | the same layout | 0 | release-1.6 rule report |
| every fourth met4 track outside the macros empty | 0 breaches, on the layout and on the abstract | 0 breaches on both | the same layout | 0 on both | release-1.6, views |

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

Known weaknesses of version 1.6:

- the mutant draw of sign-off catches 27 of 30 (bar 26) and 18 of 20 in
  control logic (bar 14), and sign-off still counts the five survivors,
  which `make mutant-proof` proves unobservable at the block's ports (run
  mutant-proof-3, [tb/README.rst](tb/README.rst)): the tracker's flush
  mutant (number 11) by an equivalence at the tracker's ports, and numbers
  20, 22, 92 and 95 by formal jobs on `rtl/`. The proofs rest on facts read
  from the RTL by hand (which unit reads each mutated signal), the one for
  22 also on the macro's rule that it takes write data only at a write
  edge, and the one for 95 holds with `test_mode` at 0. The job of 92 has
  no planted variant that `make` shows failing,
- mutant 9 of the draw (a capture port enable stuck at 1) is caught only
  through the macro model's rule that the design never reads a word that it
  has not written since the reset,
- no simulation can show a rise of `axil_rst_n` inside the recovery window
  of an edge, so the release of the hold at the third edge after the rise
  and the dropped outcome of a response due at the first edge after the
  fall are stated in the interface but never reached (N2). The short-pulse
  tests place the rise at two positions against an edge,
- in the fold, the slave could not be compared with the response hold held
  high only outside reset, because the equivalence checker refuses an input
  that is both held and part of the reset, and the wiring of the three
  synchronizers in the top was read, not proved (run fold-1),
- the lower half of ID is the interface revision (0x0103 from 1.5), not a
  version number, as [doc/interface.rst](doc/interface.rst) explains, so
  1.6 reads as 1.5 does,
- the flow's constraints leave out the path from `test_mode` to
  `scan_out[7]`, which no layout meets there and which steered the repair
  (G16). Sign-off holds `test_mode` in every mode, where the path does not
  exist,
- the spare pool is kept at 49 groups by covering again at a smaller radius
  where the cover needs fewer sites (45 on this placement), and the farthest
  register lies 143.1 um from a group against the cover's 140 um, within the
  check's 150 um,
- setup at ss is +0.274 ns by sign-off, while the flow's own routed figure
  is +0.038 ns,
- the gate check simulates without delays, so it checks each gate's logic
  and connection, and timing covers when its enable settles,
- the layout tool's own power recovery resized no cell on this design (P5),
  so the downsizing of 1.4 is the flow's own step, which sizes by slack and
  not by the workload's activity.

Version 1.6 closes three weaknesses of 1.5: the valids released between
edges after a short pulse (M5), the crossing entry taken on its reason, and
the floorplan check run on the placement of an earlier version. The
clock-pin slew is 111.8 ps, so the 30 ps kept for a spare flop on a gate
copy's group (P2) is met again with 8 ps to spare.

## Using the repository

You need the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros, the
OpenROAD flow scripts, Verilator, Yosys, OpenROAD, KLayout, Python 3, and
the sign-off command `signoff`, which judges every result. The team's own
synthesis, layout, simulation and equivalence tools, their versions and which
step each one runs are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench, coverage, mutants and the fourteen planted faults
(seven of the HELD flag, five that put back the behaviours of 1.4 or break
those of 1.5 and 1.6, two of the macro port clock gates) under sign-off, the
flow through placement with its checks in every mode, the equivalence proof
of the placed netlist against the RTL, sign-off's early check of the
constraints and taps, the floorplan check (spare groups included), the
four-state reset check, the self-test select check and the macro clock gate
check on the RTL and the placed netlist at both periods, the scan shift
simulation and the placed rule report, in eight to ten minutes (8 min 20 s and 9 min 34 s on two clean clones of 1.6). `make
signoff` builds every stage to the GDS and then runs the whole sign-off at
100 MHz, the 80 MHz checks of the same layout, and the project's own checks
(the rule report, the clock report with the spare groups and the macro clock
pins, the scan shift, the four-state check, the select check and the gate
check on the routed netlist, the slack of the select paths and of the
AXI4-Lite reset paths at both periods, and the floorplan check), in about
37 minutes on 15 cores (run release-1.6). `make views` writes
the hand-off views below, checks the abstract and the boundary against
version 1.2, and checks that each timing view is slower at each slower
corner. Outside CI, `make mutant-proof` proves the five surviving mutants
unobservable (run mutant-proof-3), `make fold` proves every unit of `rtl/`
equal to its version 1.5 copy but the AXI4-Lite slave and the top, which it
shows to differ only in the response hold (run fold-1), `make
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
