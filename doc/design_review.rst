Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. A second reading of the plan added the cases S1 to
S5. The frozen outline, the move of ``clk`` to the south edge, the moved met3
tracks and the designed clock tree were reviewed the same way from the
requirements and the plan alone, which gave the cases C1 to C10. Case C11
covers the self-test select, which no sign-off mode times. The spare cells,
the cover abstract and the stated condition of the select switch were
reviewed the same way from the requirements and the plan alone, which gave
the cases D1 to D7. The change of version 1.2 on the spare cells adds the
cases E1 to E4, the risks that any such change carries, and a review of that
change from the requirements, the interface, the plan and the patch table
alone gave the cases E5 to E9. Their patch and its checks belong to version
1.2 (commit f42010e), because version 1.3 is a fresh layout of the same
function. The 100 MHz grade of version 1.3 was reviewed from the
requirements and the plan for what breaks when the core period moves from
12.5 to 10 ns, which gave the cases G1 to G5, and the work on it found G6
to G9. A further review of the grade from the requirements and the plan alone
gave G10 to G15. The work that brought the drop within the block's share
found G16, and the timing views gave G17. The plan of version 1.4, which
gates the clock of each macro port and more registers, was reviewed from the
requirements and the 1.3.1 repository, which gave P1 and P2, and the work on
it found P3 to P5. The plan of version 1.5, which clears the response valids
as ``axil_rst_n`` falls and sets HELD from the enable of two edges on spare
cells of the 1.4 layout, was reviewed from the requirements and the 1.4
repository, which gave M1 to M4, the work on it found M5, and it closes E6
and G15. The plan of version 1.6, which writes the 1.5 function into ``rtl/``
with a response hold for the two valids and builds a fresh layout on the
boundary of 1.2, was reviewed from the requirements, the 1.5 repository and
the sign-off command's help, which gave N1 to N5, and it closes M5. The plan
of version 1.7, which mends three faults of the 1.6 RTL (a ready pulse taken
as a transfer, the core reset's clears sampled at the response edge, and
TEMPLATE and GATE taken when the first beat leaves the input stage), was
reviewed from the requirements and the plan alone, which gave V1 to V4, and
the work on it found V5. Each row gives the
failing case, its severity, the fix that is now in the plan and the test or
run that covers it. Test names are runs of the testbench (``tb/saft_tb.sv``,
listed in ``design.json``), the project's own checks or steps of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 320-sample A-scans back to back, a linearizer still building its 16-scan lead writes 128 words every 320 cycles, and each write stalls all 16 reads, so columns take about 427 cycles against 400.
     - high
     - At most 128 writes are granted while a column issues, and the writer then waits until the column has issued its last pixel. Surplus input is held back through ``s_axis_tready``.
     - run ``test=workload`` (``column_cycles``), run ``test=lines`` (the quota holding the input back)
   * - R2
     - A registered ``m_axis_tready`` loses one pixel and repeats the next when the sink drops TREADY for one edge, and TLAST can move. ``s_axil_bready`` and ``s_axil_rready`` repeat responses the same way.
     - high
     - The three ready inputs drive the load enable of a two-entry output buffer directly. ``s_axis_tready`` leaves from a register with a two-entry skid buffer.
     - run ``test=stalls``
   * - R3
     - A weight kept in the lane ring shifts when the next column starts issuing, two cycles before the multiply, so the last pixels of a column get the neighbouring lane's weight.
     - medium
     - The weight travels down the pipeline with the pixel.
     - run ``test=workload`` (tapered asymmetric weights, write stalls on column boundaries, bit-exact)
   * - R4
     - After an odd number of writes, a reset of either domain alone makes the core see a toggle difference and replay the last write, which can start a self-test by itself.
     - high
     - The toggles and their copies are cleared by the core reset alone, and the AXI4-Lite reset reaches the slave only through a two-stage synchronizer clocked by ``axil_clk``.
     - run ``test=resets``
   * - R5
     - With reads alternating between ports, one port reads only zeros in the whole self-test, so a stuck-at-0 on its read path passes.
     - high
     - Every read is made on both ports at the same address, and both words are compared.
     - runs ``test=faults`` (read-path faults on each port, on capture macros and banks)
   * - R6
     - The captured length is not passed on: a read past the end wraps or reads an older scan, a scan that ends before the gate leaves no time origin, a peak on the gate's first sample is interpolated by an upward parabola, and a flat correlation divides 0 by 0.
     - medium
     - Each buffer keeps its length, the gate closes at it, only an interior maximum with a negative second difference is interpolated, an empty gate keeps the previous origin and is flagged, depths beyond the scan give 0, and beats past 1,024 are dropped and flagged.
     - run ``test=limits``
   * - R7
     - The macro's supply bars run horizontally in a turned bank, parallel to the met5 straps, and no regular strap pitch lands on both ends of every bank, so the macros stay unconnected.
     - high
     - A macro grid lays met5 straps across the bars of every macro at positions taken from its pin shapes.
     - the flow's unconnected-supply check in CI, sign-off's grid, macros and ir checks
   * - R8
     - A bank flush with the north core edge, or a capture macro flush with the west edge, loses access to one side's signal pins.
     - medium
     - Every macro stands at least 20 um inside the core edge.
     - the floorplan check in CI
   * - S1
     - A second line of scans either hangs the block (the writer is held by the quota while the next column waits for scans that cannot be written) or mixes with the first line's columns.
     - high
     - LINE_LENGTH ends a line, numbering restarts at scan 0 after the old line's columns finish, and the quota holds the writer only while a column issues.
     - run ``test=lines``
   * - S2
     - An asynchronous AXI4-Lite reset can clear the toggle before the core's copy and replay the last write, and an edge closer still can load only part of a register.
     - high
     - Only the core reset clears the toggle and its copy, and the AXI4-Lite reset reaches the slave through two ``axil_clk`` stages, so the slave's clears change only just after an ``axil_clk`` edge and are timed.
     - run ``test=resets``
   * - S3
     - A self-test started in mid-traffic either corrupts the framing (the rest of a cut A-scan becomes a new scan, a cut column has no TLAST) or starts late and misses 5,500 cycles.
     - medium
     - The test starts at once. The cut column is completed with zero pixels and TLAST, and the rest of the cut A-scan is discarded through TLAST.
     - run ``test=bist_traffic``
   * - S4
     - The time origin is not tied to a position in the template, and the first 15 correlator outputs of a scan mix in the previous scan's tail.
     - medium
     - c[n] is defined with the template's first tap at sample n, gate and t0 use n, and only positions whose 16 samples all belong to the scan are searched.
     - run ``test=limits`` (template copied from the scan, gate at sample 0)
   * - S5
     - The crossing has no allowance for skew between the two clock ports, so a late ``axil_clk`` from the chip's divider breaks hold on the crossing.
     - medium
     - The chip must hold the two clock ports within 0.25 ns, and that skew is added to the uncertainty between the clocks in the constraints of every mode.
     - sign-off's sdc and slack checks on the constraints
   * - C1
     - The tree below the two trunk inverters is of inverters, 6 to 9 levels deep, so a branch of odd depth would clock its registers on the falling edge.
     - high
     - None needed in the design: the tree builder keeps every path below the root at an even number of inverters. The plan now says so and gives the depth of the latest path.
     - the scan shift through every chain of the routed netlist (no flop on the falling edge), the testbench on the routed netlist, sign-off's slack check
   * - C2
     - A macro clock buffer hung on the tree net whose arrival comes nearest would give the macro an inverted clock if that net lay at an odd level.
     - high
     - The hang script counts inversions from the port and takes only nets that carry the clock unturned. The plan now says so.
     - the testbench on the routed netlist (every macro read and write), sign-off's slack check on the macro paths
   * - C3
     - The insertion-delay table gave ranges whose sums did not match its total, and with the 0.5 ns swing its upper end passed 3.5 ns.
     - medium
     - The table now lists the stages of the latest path of run route-4, 2.97 ns in all.
     - the clock report of ``make signoff``
   * - C4
     - Gated and ungated registers differ by the gate's 0.4 ns, outside the tree builder's 0.3 ns aim on skew, and hold across that difference needs buffers.
     - medium
     - The builder counts each gate's delay and delays the ungated branches; the sinks of ``clk`` spread over 0.42 ns in run route-4, and hold repair covers the rest.
     - sign-off's clocks check (port registers within 300 ps of the mean) and hold slack at every corner
   * - C5
     - The ``axil_clk`` tree is matched to the mean of ``clk``, which leaves the crossing registers up to 0.75 ns of hold to cover at the slow corner.
     - medium
     - The crossing is timed with 0.30 ns of hold uncertainty and repaired at both corners, and the delay cells stop one cell short of the mean of ``clk``, which also keeps ``axil_clk`` below the latest sink of ``clk`` (2.51 against 2.97 ns in run route-4).
     - sign-off's slack check (hold at ss, tt and ff in every mode) and crossings check
   * - C6
     - The clock pins on met2 leave the nets from the pins to their first cells with met2 wire, which the first manufacturability rule forbids, and the list of fixed cells left out the delay cells of ``axil_clk``.
     - medium
     - Both clock pins stand on met4, halfway between two reserved tracks. The fixed cells are every cell with a pin on an upper clock net, the delay cells included, and the plan now says so.
     - the rule report (no breach on the port nets from run route-3 on), the floorplan check in CI (pin layers)
   * - C7
     - With the block's met3 tracks moved by 0.17 um, a pin placed on the block's tracks would stand off the chip's grid.
     - low
     - The pins are placed at coordinates on the kit's grid, not on the block's tracks, and the router enters them off its own tracks.
     - the floorplan check in CI (every pin on the kit's grid), sign-off's DRC, router violations
   * - C8
     - The plan quoted 46.0% utilization for a routed run, which its added cells must exceed.
     - low
     - The figure is that of the synthesized netlist on the frozen outline, and the plan now says so.
     - the floorplan's outline report, the floorplan check in CI
   * - C9
     - The met5 straps in the band beside the keep-out stop at it, so they would be fed from one end only.
     - low
     - Those straps have their east pins at the keep-out's west edge, where the chip's grid runs round the monitor, so every strap is fed at both ends.
     - sign-off's grid and drop checks, with every supply pin as a source
   * - C10
     - The clock slew was reported at the typical corner only, while the tree's aim is set at the slow corner.
     - low
     - The plan gives both (0.22 ns at ss by the flow's timer in run route-4, 121 ps at tt by sign-off in run signoff-2); the limit is sign-off's 150 ps at the typical corner.
     - sign-off's clocks check
   * - C11
     - Both sign-off modes hold the self-test select ``u_mbist.bist_sel_q`` by case analysis, so its paths through the multiplexers in front of all twenty macro ports are untimed, and at the first edge after a self-test starts or ends each macro pin may take its value under either select.
     - medium
     - The plan states the exact condition under which a switch is safe. When a test ends, every port is deselected in the next cycle under both values of the select. When one starts, every port is deselected in the next cycle under the new value. The stronger condition, no port enable active in the cycle after the switch, does not hold at a start in mid-traffic, because the bank reads and writes that the engine issues in the start cycle are registered before it halts a cycle later and reach B0 to B7 without a busy gate, so they still reach the macros in the next cycle under the old value (16 reads at one start, one write at another). Those accesses are harmless, because the test writes every word before reading it, ``bist_check`` is low in the following cycle, the flush in the switch cycle empties the engine's pixel pipeline, which stays empty until the test ends, and the test passes. The flow, which leaves the select free, times it with 5.097 ns of setup and 1.975 ns of hold slack at ss, and 9.662 and 0.683 ns at ff, over 530 macro pins on the layout of run route-5.
     - ``select_check`` on the RTL and the placed and routed netlists, each with five planted breaches, ``select_paths`` on the routed layout at ss and ff
   * - D1
     - The plan clocked a spare flop from the nearest leaf net. The nearest is often a clock gate copy, whose enable belongs to other registers, so a new pipeline stage would hold its value whenever that gate is off, and a net that feeds ungated registers often drives gate inputs too, which rule 1 bars.
     - medium
     - A leaf net is chosen by its gating before its distance: a last-level tree inverter that drives registers only for a flop that must see every edge, or a gate copy with the needed enable. The plan and the integration notes give the distances from every spare flop to the nearest ungated leaf in run route-5 (half within 15 um, all but two within 125 um, the two in the gated east region 251 and 327 um).
     - the rule report and the clock checks on a changed layout, as the integration notes require; the distances come from a one-off query of the route-5 layout that is not kept as a check
   * - D2
     - The block took the whole 2% of the drop limit, while the chip's grid up to the block's pins adds its own drop, so a chip drop above 0.63% would take cells of the block past 2%.
     - medium
     - The 2% is shared out: 1.5% (27 mV) for the block from its pins, held by a goal of the sign-off configuration, and 0.5% (9 mV) for the chip's grid up to those pins, stated in the integration notes.
     - sign-off's ir check (2%) and goals check (1.5%), 1.37% in run signoff-3
   * - D3
     - The PDK's technology LEF defines no OVERLAP layer, so the overlap shape is dropped by a reader with that LEF, and the notes said that the access check reads the abstract with the PDK's LEF alone.
     - medium
     - The integration notes give the layer statement that the chip's technology LEF must carry, and say that the check defines that layer before it reads the abstract.
     - ``check_abstract`` in ``make views`` (every shape of the file read back)
   * - D4
     - The n-well of the cells at a row end reaches 0.19 um past the cell, so a monitor placed against the keep-out could break the n-well spacing if the rows ran up to the keep-out.
     - low
     - Not a fault of this layout: the rows stop short of the keep-out, and in the GDS of run route-5 no shape of the block lies within 5.33 um of its west edge or 6.74 um of its south edge, apart from the met5 strap ends 1.60 um from it. The integration notes now give these clearances. The GDS also no longer carries the placement blockages, which the stream-out wrote on a layer that the PDK does not have.
     - sign-off's DRC on the route-5 GDS; the clearances come from a one-off query of that GDS that is not kept as a check
   * - D5
     - A gate copy that drives 8 registers cannot take a spare flop 140 um away within the clock slew limit of 150 ps at the typical corner.
     - low
     - A new branch on a gate copy is kept to about 50 um (about 10 fF at 2.7 ps per fF), and the clock checks are run again after any change.
     - sign-off's clocks check on a changed layout
   * - D6
     - The notes offered all 2,052 open stretches for routing, but the stretches in the middle channel have no way out and those that end at a macro lead nowhere, so only the tracks that cross the block serve the chip's nets.
     - low
     - The integration notes and the plan give the 357 tracks that cross from edge to edge and their x ranges.
     - ``check_abstract`` (every stretch open), the rule report
   * - D7
     - The spare share of 1.10% left out the tie cells, 1.23% with them.
     - low
     - The plan gives both and says that the floorplan check holds the spares alone to 0.8 to 1.5%.
     - the floorplan check in CI
   * - E1
     - A spare flop clocked from the nearest ``clk`` net can take a net above the last buffer level: 42 of the leaf nets of ``clk`` also drive clock gates, and the new met1 and met2 wire to the flop would then breach rule 1.
     - high
     - The flag's flop takes the clock of ``u_csr.column_count_q[15]``, whose leaf net drives registers only and has a sink 12 um from the flop, so its new wire is leaf wire.
     - the rule report on the patched layout (rule 1 on 140 nets), sign-off's frozen check (the clock tree of version 1.1 with the one new sink) and clocks check
   * - E2
     - The event that sets HELD starts at the ingest and ends 1,000 um away at the register file. Driven by one spare gate it reached 1.06 ns of slew against the limit of 0.5 ns, and a long new wire moves the setup and hold of the paths that end at the flag.
     - high
     - Six spare buffers repeat the event, no stage longer than about 280 um, and the slack of every patched path is listed at each corner and mode.
     - run eco-1 (21, 8, 2 and then 0 slew misses), sign-off's electrical and slack checks, ``eco_paths`` on the sign-off timing
   * - E3
     - Taking the flag into a chain makes the chain one flop longer, so a pattern or a shift check of the old length would compare every bit one cycle off, and the new link from an ungated register into a gated one can miss hold in shift.
     - medium
     - The flag joins chain 3 on the link that passes nearest, the patch script traces the chains and writes their report again, and the integration notes give 963 flops for chain 3.
     - ``scan_shift`` on the patched placed netlist in CI and on the patched routed netlist in ``make signoff``, sign-off's hold slack in shift, ``eco_paths`` (hold at both ends of the new link)
   * - E4
     - The router that routes the changed nets again can put met4 on a reserved track, because the DEF of version 1.1 no longer carries the routing obstructions.
     - medium
     - The patch starts from the routed database of version 1.1, which still holds the obstructions on every fourth met4 track, and not from its DEF.
     - the rule report on the patched layout (rule 3 on 922 tracks), ``check_abstract`` in ``make views`` (every stretch open)
   * - E5
     - The layout of version 1.1 is rebuilt from rtl/ with the patch taken back. An edit of rtl/ outside the patch's lines passes into that copy unseen (and with fuzz, one beside them too), so the base netlist and the cell names that the table uses would no longer be those of run route-5, and the table would wire other cells.
     - high
     - The patch is taken back at fuzz 0, the copy must match the sums of the RTL files of commit 09e995e in ``eco/rtl-1.1.sha256`` file for file, and the patch stages refuse a placed or routed layout whose DEF differs from that of run route-5.
     - ``make`` (the copy's sums), the patch on the placed layout in CI (the placed DEF's sum), the release run (the routed DEF's sum)
   * - E6
     - ``s_axis_tready`` rises one cycle after CTRL.ENABLE, so when software enables the block while the front end already offers a beat, that first edge sets HELD, and a later check of HELD cannot tell it from a real hold.
     - medium
     - Fixed in version 1.5 on a spare flop, and in version 1.6 by a register of the ingest that keeps CTRL.ENABLE of the previous edge. HELD is set only where CTRL.ENABLE is 1 at the edge and was 1 at the edge before (see M2). Until 1.5 the interface stated the behaviour, and no bench run told the case apart.
     - ``test=stalls`` and ``test=lines``, which set CTRL.ENABLE with a beat waiting at the enabling edge and read ERROR right after the write and a few cycles later, on the RTL and the routed netlist (runs release-1.5 and release-1.6), and the planted fault ``held_from_enable_alone``
   * - E7
     - The interface said that a self-test leaves the error flags as they were, while HELD is set by every beat that the test holds back with CTRL.ENABLE at 1.
     - medium
     - The interface now says that a self-test leaves ERROR bits 2:0 as they were and sets HELD if a beat is offered while CTRL.ENABLE is 1.
     - ``test=bist_traffic`` (the self-test must set HELD)
   * - E8
     - The interface said that HELD reads 1 in every read from the event on, which a clearing write in between contradicts.
     - low
     - The interface now says until a write clears it. The point at which a read samples the registers is given from its own AR handshake, which comes after any write served ahead of it.
     - ``test=resets`` (a read one ``axil_clk`` edge before the held beat returns 0, at the beat's edge 1)
   * - E9
     - The documents said that two gates lie between ``s_axis_tvalid`` and the flag, where the table has three gates and six buffers, the plan still said that every valid input is registered right behind its pin, and no document gave the slack of that path, which the review put at about 0.6 ns from the slow Liberty.
     - low
     - The interface, the plan and the integration notes now give the path as it is, and the slack of every patched path is listed at each corner in every mode.
     - ``eco_paths`` on the sign-off timing, sign-off's slack and electrical checks
   * - G1
     - At 100 MHz with 10 mW a macro the block draws about 220 mW against 176 mW, so the drop rises from 1.37% to about 1.7%, over the block's 1.5%. Adding or widening met5 straps moves the abstract's supply pins, beside which the chip runs its own met5 at 1.60 um.
     - high
     - The met5 straps and their pins stay as in version 1.2. Tiled bar vias and denser met4 alone did not hold it (1.68%, run ir-1). The via array under each strapped macro bar is split into tiles, each strapped bar is widened on met4 up to the macro's obstructions, and met4 ties in the channels of the macro rows join the met5 straps (run ir-2). The 220 mW holds each macro at 15.6 mW, because sign-off adds the limits' 10 mW to the macro's Liberty power, and the integration notes give the current of each rail at both grades.
     - sign-off's drop analysis at 10 ns and 12.5 ns (run signoff-7), ``make ir-estimate``, runs ir-1 and ir-2, and the boundary check of ``make views`` against the abstract and pin order of version 1.2
   * - G2
     - The reset bounds (one period) are the worst shift path in every run. Made one period of 10 ns in every mode, shift fails by about 1 ns, and the integration notes promise the chip 12.5 ns.
     - medium
     - The bound is one core period in ``func`` and ``bist`` and 12.5 ns in ``shift`` at both grades.
     - setup in ``shift`` at ss in run signoff-5 and its 80 MHz checks, and the bounds in the integration notes
   * - G3
     - The locked testbench holds a column to 384 cycles and fixes HELD's edge. A pipeline stage in the column sequencer, the ring shift or the write quota gives 385 cycles, and one on ``s_axis_tvalid`` to HELD moves the edge.
     - high
     - No stage was added. The RTL changes are the output credit count (the same count in every cycle, only formed ahead of ``m_axis_tready``) and the checker's byte flags, which keep the self-test at 5,129 cycles. The HELD path is met by placement.
     - the locked testbench's lines and HELD runs at 10 ns and 12.5 ns on the RTL and on both netlists (``bench`` and ``gatesim`` at both grades in run signoff-5)
   * - G4
     - ``design.json`` set 12.5 and 25 ns, which the testbench, the power workload and the sdc check read. select_tb and xcheck_tb fixed 12.5 ns. The SDC's 3% formula gives 0.30 and 0.60 ns at the new periods, below the locked 0.375 and 0.75 ns.
     - high
     - ``design.json`` gives 10 and 20 ns, and the 80 MHz grade is a variant of the sign-off configuration with ``design_80mhz.json``. Both benches take ``+period_ns``. The uncertainty is 3% of the period but never below the locked figures.
     - sign-off's design, bench and sdc checks at both grades (run signoff-5), ``make xcheck`` and ``make select-check`` at both periods
   * - G5
     - The tightest half-cycle path is the macro read data into the self-test checker flops at each face (+1.086 ns at 12.5 ns, about -0.16 ns at 10 ns on the typical view), not a crossbar.
     - high
     - Each checker registers four byte mismatch flags per port at the face, and the sticky bits take them a cycle later. The select-switch argument covers the delayed compare.
     - setup at ss on those endpoints (runs place-4 and route-6), select_tb on the RTL and the netlists at both periods
   * - G6
     - The grid generator keeps only one strap of each pair of vccd1 and vssd1 bars 3.4 um apart, so each macro reaches each rail through one bar, and the drop analysis feeds it at one node in the middle of that bar. 16 mV of the worst 30.8 mV lie along 208 um of 1.6 um met5.
     - medium
     - The strapped bars carry their via arrays in tiles and are widened on met4 up to the macro's obstructions, and met4 ties in the channels of the macro rows join the met5 straps, which brings the worst figure to 26.2 mV (G1). The bars themselves stay fed from met5 alone, because the macro's obstructions leave no met4 way to them.
     - runs ir-1 and ir-2
   * - G7
     - A spare group within 100 um of an ungated ``clk`` leaf and every register within 140 um of a group cannot both hold: 53 bank face registers in the vertical channels lie farther from every allowed site.
     - low
     - Sites are taken within 70 um of an ungated register, those registers get the nearest allowed site, and the floorplan check lets them lie within their distance from the nearest ungated register less 40 um.
     - the clock report on the routed layout (every group within 100 um) and the floorplan check, each with a planted case
   * - G8
     - In the sign-off configuration a ``[vars]`` table above a top-level key takes that key into the table. The clock relation was read as a variable and the crossing check found 3,697 unlisted crossings between the related clocks.
     - medium
     - ``[vars]`` stands after every top-level key.
     - the crossing check in run signoff-5
   * - G9
     - With the compare a cycle later, a stray bank read at a rising select switch reaches the byte flags in the second cycle after the switch. A check strobe high then would set a fail bit from functional data.
     - medium
     - ``bist_check`` is low in both cycles after a start. The settle count falls from 4 to 3 and the drain rises from 2 to 3, so a test still takes 5,129 cycles.
     - select_tb asserts both cycles and catches its planted case in the second, on the RTL and the netlists at both periods
   * - G10
     - The macros launch their read data from the falling edge of ``clk``, so every read path into a face register, a capture buffer register or a checker flag has half a period, timed at an exact 50% duty cycle. Nothing bounds the duty cycle of the ADC's clock at the block's pin, and a 52/48 clock takes 0.2 ns from each of these paths at 10 ns.
     - medium
     - The integration notes bound the duty cycle of ``clk`` at the pin to 48 to 52%, and the constraints add 2% of the period to the setup uncertainty from the falling to the rising edge of ``clk``.
     - setup at ss in every mode (run signoff-6 and its 80 MHz checks)
   * - G11
     - The plan still described the rebuild of version 1.1 and its spare-cell patch, which a fresh layout of changed RTL cannot pass.
     - low
     - The plan describes the fresh layout of rtl/. Version 1.2 and its patch build from commit f42010e.
     - ``make signoff`` on a clean checkout (run release-1.3)
   * - G12
     - The flow leaves ``test_mode`` free, so its reset paths run through the bypass to every register, and a bound of one 10 ns period there would show a false miss of about 1 ns that repair spends its passes on.
     - low
     - The flow takes the shift bound of 12.5 ns on the resets. Sign-off holds ``func`` and ``bist`` to one period.
     - the recovery and maximum-delay slack of ``func`` at ss in run signoff-6
   * - G13
     - The spare cover takes sites within 70 um of an ungated register and covers registers within 140 um, while a group's legalization moves it up to 17 um, so a group can end 87 um from its ungated register and a register 157 um from its group.
     - low
     - None in the cover. The floorplan check holds the placed groups and the clock report the routed ones, so such a layout fails before it is routed.
     - the floorplan check and the clock report on every layout
   * - G14
     - The interface still gave the periods of the 80 MHz grade alone, the path to HELD through the spare cells of version 1.2 and the ID of version 1.2 without saying that 1.3 keeps it, and the scan chain lengths grew with the checker's flags.
     - low
     - The interface gives both grades, the HELD path as synthesized and the ID of 1.3, and the integration notes give the chain lengths of the routed netlist.
     - the scan shift simulation of the routed netlist, which checks every chain length
   * - G15
     - ``s_axil_bvalid`` and ``s_axil_rvalid`` may stay high for up to two ``axil_clk`` edges after ``axil_rst_n`` falls, because the slave's reset passes two stages in both directions. AXI4-Lite asks for them low during reset, and a protocol checker at the chip would flag it.
     - low
     - Fixed in version 1.5, where the clear pins of the two valid registers took the AND of the synchronized reset and the pin. In version 1.6 the response hold, a synchronizer of their own with asynchronous assertion, clears them, so the valids fall with the pin and are released at an ``axil_clk`` edge. Nothing else in the slave clears early.
     - ``test=resets``, which holds a write and then a read response and meets each with an AXI4-Lite reset, and the rule of every run that both valids are low a twentieth of a period after the pin falls and at every edge while it is low, on the RTL and the routed netlist (runs release-1.5 and release-1.6), and the planted fault ``valids_cleared_by_sync_only``
   * - G16
     - The flow's constraints leave ``test_mode`` free, and the path from it through the scan-out gate to ``scan_out[7]`` takes 12 ns of port budgets in the 10 ns between a ``clk`` edge and the next ``axil_clk`` edge. It missed by about 4 ns in every layout, and the repair at global routing, which keeps or takes back its changes by the worst path, kept a round that turned the full adders of a read unit's stepper into ``fa_1``. That layout missed setup by 0.72 ns after routing.
     - medium
     - The flow's constraints leave that one path out, with the reason written beside it. ``test_mode`` is held in every mode that sign-off times, where the path does not exist.
     - the flow's route checks and sign-off's setup at ss in every mode (runs ir-2 and signoff-7)
   * - G17
     - A timing view written in a session with several corners loaded gets the slow corner's clock-to-output in its fast view, which hides hold misses at the chip.
     - medium
     - Each corner's view is written in a session of its own, and ``make views`` checks that every clock-to-output and combinational arc is slower at each slower corner, at both grades.
     - ``scripts/check_views.py`` in ``make views``, with its self-test, which gives the slow view as the fast one and must fail
   * - P1
     - The tree preparation took the macro clock pins off their nets and hung each on an ungated tree net through a buf_8. Gates added inside ``sram_512x32`` would then drive nothing, every port would still be clocked in every cycle, and the final netlist would differ from the synthesized one at the 20 pins. A gate put in front of the buffer instead adds 0.35 to 0.5 ns to each macro branch at ss, taking the pins to 3.3 to 3.4 ns against the 3.5 ns limit and the same from the half-cycle read paths into the checker flags and the capture read registers.
     - high
     - The tree step takes each port's gate, not the pin, off the clock net and stops where a pin is not driven alone by a gate. After the tree it places the gate at its pin, on the tree net that meets the ungated mean arrival less the gate's delay, so each macro branch keeps one stage. The gate's enable is the select that the macro samples at the same edge, from registers.
     - sign-off's equivalence and power checks; the clock report, which fails a pin not driven alone by a gate or more than 0.5 ns from the ungated mean; setup at ss on the half-cycle endpoints; ``make gate-check`` on the RTL, the placed and the routed netlist, with ``--exact``, and its planted faults (run release-1.4)
   * - P2
     - Fewer gate copies with larger groups: each further register and about 10 um of wire add about 11 ps of clock-pin slew, so a group of 11 uses up the 30 ps kept for a spare flop in a metal-only change.
     - low
     - Groups stay at 8 registers within 40 um, and the new register gates are split the same way. The sign-off configuration bounds the clock-pin slew at 120 ps, which keeps the 30 ps.
     - sign-off's clock_slew_ps against that goal (run release-1.4)
   * - P3
     - A port whose gate is enabled without an access is clocked for nothing, and a check that only asks whether each access had its clock edge passes a layout whose macro pins hang on the ungated tree, the failure of P1.
     - medium
     - The gate check's ``--exact`` also fails a port that the workload clocks in a cycle without an access, which holds because the enable is exactly the select outside the self-test.
     - ``make gate-check``, and the planted fault that puts both macro pins on the ungated clock (fails with clock edges without an access)
   * - P4
     - The clock-layer repair moved cells on upper clock nets from its fifth round, which took the stacks off every net on the cell, and did not converge on the new layouts (7 nets left after twelve rounds on one of them), so the rule report failed.
     - medium
     - The stacks start with a via on the pin's met1 where the pin has one, are fixed wire, and the repair only routes again the nets left, for up to four rounds, without moving cells.
     - the rule report on every routed layout; run rule-2 on twelve layouts
   * - P5
     - The layout tool's power recovery resized no cell on this design under any of the options tried, and took its changes back, so a flow that relied on it would show no downsizing.
     - low
     - The flow's own downsizing step swaps cells one drive size down where setup, hold and slew margins hold, and takes back a swap that breaks one after the nets are routed again.
     - the step's report ``reports/downsize.rpt`` and the flow's route checks; sign-off's power figure (run release-1.4)
   * - M1
     - A write response is offered and ``axil_rst_n`` falls 3 ns after an ``axil_clk`` edge for 12 ns. The early clear drops ``bvalid_q``, but the synchronizer samples 1 at the next edge, so the slave never resets. RESPOND with both valids low takes neither exit, and every later access waits for good, where 1.4 ignored such a pulse.
     - high
     - RESPOND also returns to IDLE at an edge at which neither valid is high (a nor2 and a mux2 of group g14). From version 1.7 the integration notes require a low time of at least two ``axil_clk`` periods, and a shorter pulse is not allowed.
     - ``test=resets``, in which a write and then a read response meet a pulse one ``clk`` period long that falls a quarter period after an ``axil_clk`` edge, after which a write and a read must complete, on the RTL and the routed netlist in sign-off's gate-level runs (run release-1.5), and the planted fault ``respond_waits_for_ready``. From version 1.7 the pulse is not allowed, the tests apply resets of the shortest allowed low time instead, and the fault, which acts only after a shorter pulse, has left sign-off's faults check
   * - M2
     - CTRL = 0 takes effect at edge D while the quota or full capture buffers drop ``s_axis_tready`` at D with a beat waiting. A delayed copy of ENABLE alone still holds 1 after D, so HELD would be set at D+1 with ENABLE at 0, which the interface forbids.
     - medium
     - The HELD term takes ENABLE AND its delayed copy (one a21o of group g35).
     - ``test=lines``, which clears and sets CTRL.ENABLE at a hold by full capture buffers and at a quota hold, ``test=stalls`` and the self-tests 5 and 6 of ``test=resets``, with ERROR read around each edge (run release-1.5), and the planted fault ``held_from_delayed_enable``
   * - M3
     - Sign-off's crossing entry for ``axil_rst_n`` in ``func`` and ``bist`` is a two-stage synchronizer. The pin now also reaches the clear pins of ``bvalid_q`` and ``rvalid_q`` through the AND, which neither that scheme nor the reset scheme accepts.
     - medium
     - A crossing entry of its own for those two clear pins, ahead of the synchronizer's, with the reason that the pin only asserts them and the release comes from the synchronizer's output. Version 1.6 replaces it by an entry of scheme reset for the response hold (see N3).
     - sign-off's crossing check in ``func`` and ``bist`` (run release-1.5); without the entry it fails with two unlisted crossings to ``u_axil.rvalid_q`` (run eco-2)
   * - M4
     - Three of the seven HELD faults deleted the line of the HELD term that 1.5 rewrites, and ``rtl/`` stays that of 1.4, so planted in ``rtl/`` they would stop the patch from applying, and left there the bench on the patched copy would never see them. No fault put back either old behaviour.
     - medium
     - Every fault patch acted on the patched copy in ``build/eco/rtl`` that the bench of 1.5 ran, and two new faults put back HELD from ENABLE alone and the valids cleared only by the synchronized net. In version 1.6 every fault acts on ``rtl/`` again.
     - sign-off's faults check, every entry caught (runs release-1.5 and release-1.6)
   * - M5
     - The review found the release of the two clear pins by the pin's rise harmless because D equals Q at 0. That fails in WAIT_ACK at the edge at which the core's acknowledgement arrives, where D of ``bvalid_q`` or ``rvalid_q`` is 1. A pulse too short for the synchronizer whose rise falls within the recovery window of that edge can leave the valid register undecided for a cycle, and ``s_axil_bvalid`` or ``s_axil_rvalid`` can glitch.
     - low
     - Fixed in version 1.6. The response hold clears both valids and is released only just after an ``axil_clk`` edge, and WAIT_ACK sets a valid only at an edge at which the hold is released, so D of a valid is 0 at every edge while its clear is asserted (see N1). In version 1.5 the integration notes stated the case and no run covered it.
     - sign-off's recovery and removal checks on the path from the hold's second stage to the two valids' clear pins, at both grades (runs release-1.6 and release-1.7); the short-pulse tests of ``test=resets`` in run release-1.6. From version 1.7 such pulses are not allowed, and the resets run applies resets of two to three ``axil_clk`` periods at the same places instead
   * - N1
     - With the response hold, a short pulse on ``axil_rst_n`` falls after edge E0 and rises before E1, which the slave's synchronizer never samples. AW and W complete at E1, and the core answers before E2. If WAIT_ACK moved to RESPOND at E2, where the hold still clears the valids, RESPOND would return to IDLE at E3 with no valid, and the write would be carried out without a response, so the master would wait for good.
     - high
     - WAIT_ACK moves to RESPOND and sets a valid only at an edge at which the response hold is released, so a response due during the hold is offered after it. From version 1.7 such a pulse is not allowed, and the hold keeps this rule.
     - ``test=resets``: a short pulse with a write handshake at the first edge after the rise, and one with the core's answer arriving during the hold, each at two positions of the rise against an edge, ending with the response given and a write and a read that complete, on the RTL and the routed netlist (run release-1.6), and the planted fault ``wait_ack_leaves_in_hold``. From version 1.7 no test applies such a pulse and the fault has left sign-off's faults check, because it acts only after a pulse that the interface excludes
   * - N2
     - A rise inside the recovery window of an edge lets the hold's first stage settle either way, so the hold ends at the second or third edge after the rise, and at the first edge after the fall the state register can settle in WAIT_ACK or in RESPOND. A single outcome for each position of the pulse cannot be shown.
     - low
     - The interface and the integration notes give the release at the second or third edge after the rise. WAIT_ACK and RESPOND differ in one state bit. From version 1.7 the interface allows no pulse shorter than two ``axil_clk`` periods, so the slave's own reset clears either state two edges after the fall, and the interface gives a short pulse no outcome.
     - the interface's and the integration notes' statement, and in run release-1.6 the tests of N1 at two positions of the rise. From version 1.7 the resets run places resets of the shortest allowed low time at those positions. No simulation can show the undecided stage
   * - N3
     - An entry of scheme reset from ``axil_rst_n``, put where the entry of scheme other of 1.5 stood, ahead of the synchronizer's entry, also takes the pin's path into the first stage of ``u_rst_axil``, so the synchronizer's entry matches nothing and the crossing check fails.
     - low
     - The reset entry names the response hold's chain (``u_rst_axil_resp.stage_q*``) as its target, so the synchronizer's entry still takes ``u_rst_axil``. The entry of scheme other for the valids is gone, and the shift entry stays.
     - sign-off's crossing check in ``func`` and ``bist``, with both entries taking their crossings (run release-1.6)
   * - N4
     - Without ``[frozen]``, no check measures cells added, removed, moved or resized, and the goals check fails on a figure that was not measured.
     - low
     - The four goals leave with the frozen table. The goals on period, power, drop, clock-pin slew and cell area stay.
     - sign-off's goals check (run release-1.6)
   * - N5
     - The metal-only stage refuses any DEF but the routed one of release-1.4, and its table and patch are those of 1.5. Kept in the 1.6 build, it either fails on the new layout or needs an invented table.
     - low
     - The stage's make include, table, patch and report leave the build, and its Tcl scripts stay in ``flow/``. The plan says how the next metal-only change takes them up and how 1.5 is built from commit e94f11a.
     - ``make signoff`` and CI on the 1.6 tree, in which no target runs the stage (run release-1.6)
   * - V1
     - ``axil_rst_n`` falls 3 ns before an ``axil_clk`` edge at which the write readies are high. The master, reset by the same net, drops its valids only after its own delay, so they are still high at the pins at that edge, and the slave's synchronized reset acts two edges later. The port takes the write while its reset is asserted.
     - medium
     - The response hold, asserted as the pin falls, also clears the three readies, so no ready is high at any edge after the fall.
     - ``make crossing-check``, with ``axil_rst_n`` falling in 0.5 ns steps through the ready cycle and the master's valids dropping 0 to 5 ns after the pin, at both grades, and the planted fault ``readies_open_in_axil_reset``
   * - V2
     - The previous read returned V. A read of a register holding W completes at E0 (clk edge c0). ``rst_n`` falls 2 ns before c1, and its clear reaches the request toggle before c1 and the read word after it. The samples of c0 and c1 both show the toggles equal and the word V, so the slave answers at E1 with V, neither the word nor 0.
     - medium
     - The slave never answers at the first ``axil_clk`` edge of a wait (``waited_q``). Without a reset the newer sample always blocks that edge, so the normal response keeps its edge.
     - ``make crossing-check``, with the toggles cleared early and the whole read word late after a read of another value, and the planted fault ``answer_at_first_edge``
   * - V3
     - ``rst_n`` falls 0.3 ns before an edge at which a handshake is offered. The clear reaches the ready registers and the state's decision before the edge, but the ready pins after it, so the master sees a handshake that the slave did not take, and waits for good. In the reverse split the master gets a response for a transfer that it still offers.
     - low
     - The interface gives both outcomes, and the integration notes ask for ``rst_n`` alone to fall only while no handshake is offered, or together with ``axil_rst_n``. The readies keep their immediate clear, because no port may accept a transfer while the core is in reset.
     - the interface's Core reset alone and the integration notes' Resets. No simulation without delays can show the split, and the tests of a core reset alone in mid-traffic let it fall while no handshake is offered
   * - V4
     - The plan gives no cost of the three mends: about 66 flops for the register file's samples and 146 flops with their multiplexers for the copy of TEMPLATE and GATE, with their gates, about 500 cells in all.
     - low
     - The plan's section Version 1.7 gives the measured cell, register and chain counts of the release run.
     - the release run of version 1.7
   * - V5
     - The first layout of the 1.7 RTL, repaired with no setup margin, missed setup by 0.021 ns on three correlator paths of the tracker, which had 0.065 to 0.09 ns at global route. The routed extraction took 0.11 ns from them.
     - low
     - The flow repairs setup to a 0.1 ns margin at the tree and on the global routes (``SETUP_SLACK_MARGIN``).
     - the flow's route checks in every mode and sign-off's slack check at both grades
