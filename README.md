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

The picture is the routed design of version 1.2 (run eco-1), drawn by
`flow/layout_image.tcl` and scaled to 900 pixels with ImageMagick: the ten
macros, the keep-out at the northeast corner, the logic in the middle channel
and the channels between the banks, the pins on the west, east and south
edges, and the signal wires on met1 to met4.

## Status

Version 1.2, released from commit f42010e
([runs/release-1.2.rst](runs/release-1.2.rst)). It adds the sticky flag ERROR[3] HELD, which tells software that
the block held the sample stream back while it was enabled, and reports its
version in ID (0x5AF70102) ([doc/interface.rst](doc/interface.rst),
Registers). It is made as a change of the metal and via masks alone on the
routed layout of version 1.1, with 15 of its spare cells in 11 groups
([eco/held_flag.txt](eco/held_flag.txt), [doc/plan.rst](doc/plan.rst), Spare
cells, [runs/eco-1.rst](runs/eco-1.rst)). The block is signed off: in a
`make signoff`, which rebuilds the 1.1 layout byte for byte, applies the
patch and routes it, the whole sign-off command gives SIGNOFF PASS, its
frozen check finds no cell added, removed, moved or resized against the 1.1
layout, and the project's own checks pass on the patched layout and netlist
(the rule report, the clock report, the patched paths' slack, the scan shift,
the four-state check and the self-test select check). `signoff/pending` is
empty. The figures below are those of run signoff-4 at commit 43a8c6c
([runs/signoff-4.rst](runs/signoff-4.rst)), on the patched layout of run
eco-1, which the later commits leave byte for byte as it was. The release run,
from a clean clone of f42010e, rebuilt the 1.1 layout and the patched layout
byte for byte, held every recorded figure within 2% and passed the release
bars.

Releases are named by their commit, since a copy of the repository may carry
no tags (where it does, they are v1.0, v1.1 and v1.2):

| version | commit | what it is |
|---|---|---|
| 1.0 | f29561f | the first signed-off layout (run route-4) |
| 1.1 | 09e995e | 1.0 with the cover abstract, 48 spare groups and the self-test select condition (run route-5) |
| 1.2 | f42010e | 1.1 with HELD and the version in ID, by a metal-only change (run eco-1) |

To build 1.0 or 1.1 as it was released, check out its commit in a clean clone
(`git checkout 09e995e`) and run `make signoff` and `make views`. In this
version, `make flow-gds` builds the unchanged 1.1 layout in `build/flow`, from
rtl/ with [eco/rtl-1.2.patch](eco/rtl-1.2.patch) taken back.

| target | limit | measured in version 1.2 | version 1.1 | run |
|---|---|---|---|---|
| setup at ss_100C_1v60 with OCV | no negative slack | +0.983 ns (func, bist, the new path from `s_axis_tvalid` to HELD), +1.496 ns (shift) | +1.182 ns, +1.497 ns | signoff-4 |
| hold at ss_100C_1v60 and ff_n40C_1v95 | no negative slack | +0.563 ns (ss), +0.255 ns (tt), +0.128 ns (ff) | +0.563, +0.255, +0.127 ns | signoff-4 |
| patched paths (flag, chain link, read data bits 1 and 3), every mode | no negative slack | setup +0.983 ns at ss, hold +0.283 ns at ff (the chain link into the flag) | new | signoff-4, `eco_paths` |
| port budgets | 5.0 ns sample, 5.6 ns image, 12.5 ns AXI4-Lite, 6.25 ns self-test status, 20 ns scan in shift | sign-off's sdc and slack checks, all items | all items | signoff-4 |
| starting utilization | 46% | 46.0% over the core less the keep-out for the synthesized 1.1 netlist on the frozen outline, unchanged by the patch | 46.0% | route-5 |
| die | 7,222,000 um2 at most, frozen at RTL freeze | 7,221,413 um2 (3,399.40 x 2,124.32 um) | the same | signoff-4 |
| placed cells | about 38,000 | 39,584 placed cells: 39,104 functional, 432 spare (15 of them used) and 48 spare tie cells; 26,887 synthesized cells in the 1.1 netlist that the layout comes from, 26,940 in the 1.2 netlist that sign-off compares with | 39,584 | signoff-4 |
| metal-only change | no cell added, removed, moved or resized | 0, 0, 0, 0; 45 nets rerouted (39 of the patch, 6 moved by the router), 3,088 um of signal wire added | n/a | signoff-4, eco-1 |
| clock insertion delay at the slow corner | 3.5 ns at most | 3.08 ns on clk (mean 2.90 ns), 2.55 ns on axil_clk; skew 0.33 ns, port skew 0.14 ns, clock slew 118 ps; the flag's flop at 2.86 ns with 84 ps of slew at ss | 3.08 ns, 2.55 ns; 0.33, 0.14 ns, 118 ps | clock report and signoff-4 |
| static IR drop per rail, 8 mW per SRAM | 2% at most, of which 1.5% for the block | 1.37% (24.6 mV), estimate; power 176.0 mW on the workload, estimate | 1.37%, 176.0 mW | signoff-4 |
| column throughput | 400 cycles at most | 384 cycles, on the RTL and on the patched netlist | 384 | signoff-4, `test=workload` |
| self-test of all macros, pass/fail per macro over AXI4-Lite | 5,500 cycles at most | 5,129 cycles, on the RTL and on the patched netlist | 5,129 | signoff-4, `test=faults`, `test=bist_traffic`, `test=resets` |
| clock nets above the last buffer level on met3 and met4 only | 0 breaches | 0 breaches on 140 nets | 0 | eco-1, signoff-4 |
| one free site beside cells with six or more signal pins | 0 breaches | 0 breaches | 0 | eco-1, signoff-4 |
| every fourth met4 track outside the macros empty | 0 breaches, on the layout and on the abstract | 0 breaches on both | 0 on both | eco-1, signoff-4, release-1.2 views |

DRC and LVS are clean, the router reports no violations and no antenna
remains. The macro has only a typical timing and power view, so every figure
that rests on it (SRAM paths, power, the IR drop, the slack of the self-test
select paths) is an estimate. Nothing is left open.

Version 1.2 moves one margin of version 1.1, within its limit: the worst
setup slack at the slow corner falls from +1.182 to +0.983 ns, because the
new path from `s_axis_tvalid`, with its input delay of 5.0 ns, crosses
1,000 um through six spare buffers to the flag. Hold, the clock figures, the
power and the drop move by no more than 3 ps, 0.01 mW and 0.1 mV. Three things are still not checked: the metal density, because
the block carries no metal fill ([doc/integration.rst](doc/integration.rst)
names what the chip's fill must leave free), the inside of the SRAM macros,
which DRC and LVS take as black boxes, and glitch power.

Known weaknesses of version 1.2:

- a beat that is already offered when software sets CTRL.ENABLE sets HELD,
  because `s_axis_tready` follows ENABLE a cycle later. The interface says
  so and tells software to clear HELD once the stream runs
  ([doc/design_review.rst](doc/design_review.rst), E6). No run of the bench
  reads ERROR between such an edge and the next hold, so the bench does not
  show this case apart,
- the clock leaf that the flag takes and the 42 leaf nets of `clk` that
  also drive clock gates come from a one-off query of the route-5 layout,
  as do the spare flop distances of version 1.1,
- the path from `s_axis_tvalid` to the flag is the worst setup path, and
  every one of its stages lies near the slew limit of 0.5 ns,
- the 1.1 layout is rebuilt only while the tools give the same netlist and
  layout byte for byte: the patch stages refuse any other 1.1 layout, so a
  new tool release needs a new patch table.

## Using the repository

You need the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros, the
OpenROAD flow scripts, Verilator, Yosys, OpenROAD, KLayout, Python 3, and
the sign-off command `signoff`, which judges every result. The team's own
synthesis, layout, simulation and equivalence tools, their versions and which
step each one runs are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench, coverage, mutants and the seven planted faults of
the HELD flag under sign-off, the flow through placement of the 1.1 layout
and the spare cell patch on it, with its checks in every mode, the
equivalence proof of the patched placed netlist against the RTL, sign-off's
early check of the constraints and taps, the floorplan check (spare groups
included), the four-state reset check, the scan shift simulation with the
patched chains, the placed rule report and the self-test select check on the
RTL and the patched placed netlist, in about six minutes. `make signoff`
builds every stage to the GDS (the 1.1 layout, then the patch and its route)
and runs the whole sign-off and the project's own checks (the rule report,
the clock report, the patched paths' slack, the scan shift, the four-state
check and the select check on the patched routed netlist, and the slack of
the select paths), in about 25 minutes on 15 cores (run
release-1.2). `make views` writes the hand-off views below and checks the
abstract.

`make mutant-proof` proves that the tracker mutant which no testbench run
catches (the flush value of `previous_searched`) cannot change any port of
the block, and shows with a planted mutant that the same proof finds a
difference where there is one. It takes about four to five minutes, outside CI
(run mutant-proof-1).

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
| `flow/` | the floorplan, grid, placement, scan, clock-tree, routing, patch and view scripts and the flow settings |
| `eco/` | the RTL change from version 1.1 to 1.2, the sums of the 1.1 RTL files and the spare cell patch table |
| `scripts/` | the project's own checks |
| `tools/` | the tool settings and the synthesis script ([tools/README.rst](tools/README.rst)) |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | the [plan](doc/plan.rst), the [interface](doc/interface.rst), the [integration notes](doc/integration.rst) and the [design review](doc/design_review.rst) |
| `runs/` | the table of runs and their records ([runs/runs.rst](runs/runs.rst)) |

Build results go to `build/`, which is never committed.
