Runs
====

Each row is a run of the flow that decided something. WNS and TNS are setup
at ss_100C_1v60 with the derates and uncertainty of the constraints, from
the checks of the stage reached, in every mode. Hold is not judged before the
clock tree, where the clocks are still ideal. Area is cell area without taps,
fillers and macros, spare cells included. Cells are the placed cells without
taps, fillers and decap cells, and from route-5 on the functional cells are
given apart from the spare cells and their tie cells.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - place-1
     - not recorded (flow scripts before eb4d43f)
     - global placement
     - n/a
     - n/a
     - n/a
     - 1,230 gcells over capacity
     - not routed
     - n/a
     - n/a
     - :doc:`place-1`
   * - place-2
     - 1015a6b
     - detailed placement
     - -0.411
     - -0.411
     - ideal clocks
     - 1 to 2 gcells
     - not routed
     - 422,131
     - not recorded
     - :doc:`place-2`
   * - place-3
     - 5ada6f1
     - detailed placement
     - +0.268 (func, bist), +4.649 (shift)
     - 0
     - ideal clocks
     - 10 gcells (estimate)
     - not routed
     - 422,131
     - 38,092
     - :doc:`place-3`
   * - route-1
     - 107cb99
     - GDS and views
     - +0.771 (func, bist), +2.188 (shift)
     - 0
     - +0.509 (ss), +0.057 (ff)
     - none on the real capacity
     - 0
     - 453,120
     - not recorded
     - :doc:`route-1`
   * - signoff-1
     - 62e6eb2
     - whole sign-off on route-1
     - +0.780 (func, bist), +2.283 (shift)
     - 0
     - +0.512 (ss), +0.122 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 453,210
     - 39,530
     - :doc:`signoff-1`
   * - route-2
     - 4b18a5e
     - GDS, routed timing
     - +0.269 (func, bist), +0.544 (shift)
     - 0
     - +0.536 (ss), +0.137 (ff)
     - none on the real capacity
     - 0
     - 453,530
     - not recorded
     - :doc:`route-2`, :doc:`clock-tree`, :doc:`rule-1`
   * - signoff at 75e9b69
     - 75e9b69
     - whole sign-off on the route-2 layout of that commit, failed
     - +0.928 (func, bist)
     - 0
     - +0.112 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 445,460
     - not recorded
     - :doc:`clock-tree` (clock slew 160 ps at tt on 24 pins, record not yet written)
   * - route-3
     - 226070d
     - GDS, routed timing
     - +0.605 (func, bist), +2.275 (shift)
     - 0
     - +0.555 (ss), +0.068 (ff)
     - none on the real capacity
     - 0
     - 461,708
     - 39,167
     - :doc:`route-3`, :doc:`rule-1`
   * - route-4
     - 465a2ff
     - GDS, routed timing
     - +1.028 (func, bist), +1.530 (shift)
     - 0
     - +0.550 (ss), +0.139 (ff)
     - none on the real capacity
     - 0
     - 459,914
     - 39,285
     - :doc:`route-4`, :doc:`rule-1`
   * - signoff-2
     - 465a2ff
     - whole sign-off on route-4
     - +1.086 (func, bist), +1.466 (shift)
     - 0
     - +0.524 (ss), +0.129 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 459,939
     - 39,295
     - :doc:`signoff-2`
   * - release-1.0
     - f29561f
     - clean-checkout make signoff, release bars and views
     - +1.086 (func, bist), +1.466 (shift)
     - 0
     - +0.524 (ss), +0.129 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 459,939
     - 39,295
     - :doc:`release-1.0`
   * - route-5, first attempt
     - 85707c4
     - detailed routing, stopped with a TypeError in the seventh stacking round
     - n/a
     - n/a
     - n/a
     - none on the real capacity
     - not finished
     - n/a
     - 37,889 functional, 432 spare, 48 tie (placed)
     - :doc:`route-5`
   * - route-5
     - 4b9c2f2
     - GDS, routed timing
     - +1.008 (func, bist), +1.597 (shift)
     - 0
     - +0.571 (ss), +0.128 (ff)
     - none on the real capacity
     - 0
     - 465,443
     - 39,104 functional, 432 spare, 48 tie
     - :doc:`route-5`
   * - signoff-3
     - b780fd0
     - whole sign-off on route-5
     - +1.182 (func, bist), +1.497 (shift)
     - 0
     - +0.563 (ss), +0.127 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 465,443
     - 39,104 functional, 432 spare, 48 tie
     - :doc:`signoff-3`
   * - release-1.1
     - 09e995e
     - clean-checkout make signoff, release bars and views
     - +1.182 (func, bist), +1.497 (shift)
     - 0
     - +0.563 (ss), +0.127 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 465,443
     - 39,104 functional, 432 spare, 48 tie
     - :doc:`release-1.1`
   * - eco-1, tables 1 to 3
     - not recorded (tables before ca52300)
     - patched and routed from route-5, slew misses
     - +1.007, +1.004, +0.746 (func, bist)
     - 0
     - +0.571 (ss), +0.128 (ff)
     - none
     - 0 (router)
     - 465,443
     - 39,104 functional, 432 spare (9, 12, 15 used), 48 tie
     - :doc:`eco-1`
   * - eco-1
     - 2fe6ea1
     - patched and routed from route-5, GDS, routed timing
     - +0.901 (func, bist), +1.596 (shift)
     - 0
     - +0.571 (ss), +0.129 (ff)
     - none
     - 0 (router)
     - 465,443
     - 39,104 functional, 432 spare (15 used), 48 tie
     - :doc:`eco-1`
   * - signoff-4, first attempt
     - 2fe6ea1, before the bench of 2f03bb8
     - whole sign-off on eco-1, failed where the bench of 1.1 ran on 1.2
     - +0.983 (func, bist), +1.496 (shift)
     - 0
     - +0.563 (ss), +0.128 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 465,443
     - 39,104 functional, 432 spare (15 used), 48 tie
     - :doc:`signoff-4`
   * - signoff-4
     - 43a8c6c
     - whole sign-off on eco-1
     - +0.983 (func, bist), +1.496 (shift)
     - 0
     - +0.563 (ss), +0.128 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 465,443
     - 39,104 functional, 432 spare (15 used), 48 tie
     - :doc:`signoff-4`
   * - release-1.2
     - f42010e
     - clean-checkout make signoff, release bars and views
     - +0.983 (func, bist), +1.496 (shift)
     - 0
     - +0.563 (ss), +0.128 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 465,443
     - 39,104 functional, 432 spare (15 used), 48 tie
     - :doc:`release-1.2`
   * - place-4
     - 5a1b367, then 9c171e5
     - detailed placement of the 1.2 netlist at 10 ns
     - -1.000, then +0.149 (func, bist); +3.556, then +1.213 (shift)
     - -2.290, then 0
     - ideal clocks
     - not judged
     - not routed
     - not recorded
     - not recorded
     - :doc:`place-4`
   * - route-6
     - 36d109b
     - GDS, routed timing at 10 and 12.5 ns
     - +0.285 (func, bist), +3.012 (shift) at 10 ns; +2.437 at 12.5 ns
     - 0
     - +0.560 (ss), +0.140 (ff)
     - none on the real capacity
     - 0 (router)
     - 473,676
     - 41,447 functional, 460 spare, 46 tie
     - :doc:`route-6`
   * - signoff-5
     - a7ba4fb
     - whole sign-off on route-6 at 10 ns, and the 80 MHz checks; open on the drop goal, failed on 5 rule 1 breaches
     - +0.432 (func, bist), +2.915 (shift) at 10 ns; +2.463 at 12.5 ns
     - 0
     - +0.549 (ss), +0.136 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 473,676
     - 41,953 placed
     - :doc:`route-6`, :doc:`ir-1`
   * - ir-1
     - 5a1b367 and 9c171e5
     - drop at 10 ns: two grid changes, the estimate and the macro power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`ir-1`
   * - mutant-proof-1
     - cdad388, repeated at 76b4d03
     - proof of the tracker mutant at the ports of saft
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutant-proof-1`
   * - route-7, signoff-6
     - 4b33c76, run at 8a8f71b
     - whole sign-off at 10 ns and the 80 MHz checks, open on the drop goal
     - +0.184 (func, bist), +1.206 (shift) at 10 ns; +2.586 at 12.5 ns
     - 0
     - +0.524 (ss), +0.105 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 473,869
     - 42,163 placed, 490 spare, 49 tie
     - :doc:`signoff-6`
   * - release-1.3
     - 583afc4
     - clean-checkout make signoff, release bars (failed on the drop goal) and views
     - +0.184 (func, bist), +1.206 (shift) at 10 ns; +2.586 at 12.5 ns
     - 0
     - +0.524 (ss), +0.105 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 473,869
     - 42,163 placed, 490 spare, 49 tie
     - :doc:`release-1.3`
   * - ir-2
     - 9d6191b, and its tree with the former flow constraints
     - drop at 10 ns: macro-bar tiles and widening, met4 ties; the first routed layout
     - -0.720 (66 ends) in the flow's route checks
     - not recorded
     - not judged
     - none
     - 0 (router)
     - n/a
     - n/a
     - :doc:`ir-2`
   * - route-8, signoff-7
     - 9d6191b
     - whole sign-off at 10 ns and the 80 MHz checks, failed only on the removed row of the drop goal
     - +0.261 (func, bist), +1.808 (shift) at 10 ns; +2.555 at 12.5 ns
     - 0
     - +0.520 (ss), +0.120 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 473,500
     - 41,538 placed, 480 spare, 48 tie
     - :doc:`signoff-7`
   * - release-1.3.1
     - 9d6191b
     - clean-checkout make signoff (SIGNOFF PASS), release bars (SIGNOFF PASS) and views
     - +0.261 (func, bist), +1.808 (shift) at 10 ns; +2.555 at 12.5 ns
     - 0
     - +0.520 (ss), +0.120 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 473,500
     - 41,538 placed, 480 spare, 48 tie
     - :doc:`release-1.3.1`
   * - power-1
     - 2d2330f (layout of signoff-7, rebuilt byte for byte)
     - power and drop of the routed 1.3.1 layout, summed by unit and class
     - +0.261 (func, bist) at 10 ns, from signoff-7
     - 0
     - +0.120 (ff), from signoff-7
     - none
     - 0 (router)
     - 473,500
     - 41,538 placed, 480 spare, 48 tie
     - :doc:`power-1`
   * - rule-2
     - 98012f6
     - detailed route, clock-layer repair
     - +0.267 (func, bist) at 10 ns
     - 0
     - +0.110 (ff)
     - none
     - 0 (router)
     - not recorded
     - not recorded
     - :doc:`rule-2`
   * - power-2
     - 7bee085 to 35cb850
     - routed layouts, sign-off power and drop
     - +0.016 to +0.260 (flow, func) at 10 ns
     - 0
     - +0.113 to +0.137 (ff, flow)
     - none
     - 0 (router)
     - 460,532 (35cb850)
     - 41,672 placed (35cb850)
     - :doc:`power-2`
   * - release-1.4
     - 35cb850
     - clean-checkout make signoff (SIGNOFF PASS), release bars (SIGNOFF PASS) and views
     - +0.256 (func, bist), +0.941 (shift) at 10 ns; +1.493 at 12.5 ns
     - 0
     - +0.550 (ss), +0.127 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 460,532
     - 41,672 placed, 490 spare, 49 tie
     - :doc:`release-1.4`
   * - eco-2
     - e95a789
     - patched and routed from the rebuilt release-1.4 layout, routed timing, partial sign-off (all but the bench's checks, DRC and LVS), then DRC and LVS
     - +0.066 (flow, func), +0.257 (sign-off, func, bist), +0.941 (shift) at 10 ns; +1.481 (flow) at 12.5 ns
     - 0
     - +0.550 (ss), +0.127 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 460,532
     - 41,672 placed, 490 spare (6 used), 49 tie
     - :doc:`eco-2`
   * - mutant-proof-2
     - 772a08f and the mutant-proof change after it
     - proofs of the three survivors of the 1.5 draw at the ports of saft
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutant-proof-2`
   * - release-1.5, first and second attempts
     - 74e394a, 1aecc3f
     - make signoff on a clean clone: faults 11 of 13 (the macro gate faults taken back by make), then a sign-off folder shared with the first attempt's release run
     - +0.257 (func, bist), +0.941 (shift) at 10 ns
     - 0
     - +0.550 (ss), +0.127 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 460,532
     - 41,672 placed, 490 spare (6 used), 49 tie
     - :doc:`release-1.5`
   * - release-1.5
     - e94f11a
     - clean-checkout make signoff (SIGNOFF PASS), release bars (SIGNOFF PASS) and views
     - +0.257 (func, bist), +0.941 (shift) at 10 ns; +1.493 at 12.5 ns
     - 0
     - +0.550 (ss), +0.127 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 460,532
     - 41,672 placed, 490 spare (6 used), 49 tie
     - :doc:`release-1.5`
   * - fold-1
     - 706e916
     - unit equivalence of rtl/ with the 1.5 RTL: 17 units equal, axil_slave and saft different only in the response hold
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`fold-1`
   * - mutant-proof-3
     - 4ee1350
     - proofs of the five survivors of the 1.6 draw at the ports of saft, on rtl/
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutant-proof-3`
   * - release-1.6, first layout
     - 11283b8
     - fresh layout of the 1.6 RTL to routing, partial sign-off without the bench's checks (timing and crossings passed); 45 spare groups, which the spare change after it takes to 49
     - +0.214 (func, bist), +0.812 (shift) at 10 ns
     - 0
     - +0.557 (ss), +0.122 (ff)
     - none
     - 0 (router)
     - not recorded
     - 450 spare, 45 tie
     - :doc:`release-1.6`
   * - release-1.6
     - af8f5e3
     - clean-checkout make signoff (SIGNOFF PASS), release bars (SIGNOFF PASS) and views
     - +0.274 (func, bist), +1.558 (shift) at 10 ns; +2.099 at 12.5 ns
     - 0
     - +0.534 (ss), +0.126 (ff)
     - none (global route: edges over the adjusted capacity only, all with free tracks)
     - 0 (router), DRC and LVS clean
     - 456,888
     - 41,656 placed, 490 spare (all free), 49 tie
     - :doc:`release-1.6`
   * - fold-2
     - b11276d
     - unit equivalence of rtl/ of 1.7 against 1.6: 14 units equal, 5 different as listed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`fold-2`
   * - mutant-proof-4
     - 9337244
     - proofs of the four survivors of the 1.7 draw and the tracker mutant at the ports of saft, on rtl/
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutant-proof-4`
   * - release-1.7, first layout
     - 255cff9
     - fresh layout of the first mended RTL to routing, with no setup margin; the flow's route check failed
     - -0.021 (func, bist) at 10 ns, flow's own extraction
     - -0.059
     - +0.554 (ss)
     - none
     - 0 (router)
     - not recorded
     - not recorded
     - :doc:`release-1.7`
   * - release-1.7, setup margin
     - 55f0060
     - the same with a setup margin of 0.1 ns; whole sign-off at 6 threads passed but for the clock-slew goal (120.29 ps) and the record
     - +0.347 (func, bist) at 10 ns by sign-off; +0.209 by the flow
     - 0
     - +0.127 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 471,440
     - not recorded
     - :doc:`release-1.7`
   * - release-1.7
     - 9337244
     - clean-checkout make signoff (SIGNOFF PASS), release bars (SIGNOFF PASS) and views, with the sink slew bound of 0.18 ns
     - +0.281 (func, bist), +3.425 (shift) at 10 ns; +2.111 at 12.5 ns
     - 0
     - +0.502 (ss), +0.131 (ff)
     - none
     - 0 (router), DRC and LVS clean
     - 473,410
     - 43,178 placed, 500 spare (all free), 50 tie
     - :doc:`release-1.7`
