Runs
====

Each run that decided something has a record in this folder. Figures of the flow are at the slow corner
(SS, 0.63 V, 100 C) in ``func`` with 5% OCV and 35 ps of setup uncertainty, with ideal clocks and
placement parasitics until a clock tree exists. Utilization follows the specification's definition
(standard cells with taps, and macros, over the core less the keep-out). Macro timing rests on the
typical-only fakeram views, so every timing figure is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - mutants
     - 774e9c9, 8825a73
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants.rst``
   * - lanes-2-to-5
     - 914deeb
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,660 to 6,790
     - ``lane_count.rst``
   * - place-270x180
     - aa173f2
     - global placement
     - -9.2
     - -35.2
     - not judged
     - not routed
     - not routed
     - 8,123
     - ``place.rst``
   * - place-282x188
     - 908b92b
     - global placement
     - -25.3
     - -151.1
     - not judged
     - not routed
     - not routed
     - 8,131
     - ``place.rst``
   * - place-rvt-first
     - e6a0441
     - global placement
     - -9.2
     - -85.4
     - not judged
     - not routed
     - not routed
     - 8,168
     - ``place.rst``
   * - cts-1
     - 0d7f208
     - clock tree, stopped in hold repair
     - -118.7
     - -33,739
     - -177.8
     - not routed
     - not routed
     - 
     - ``clock_tree_hold.rst``
   * - cts-2
     - 40a0bd0
     - clock tree with repair
     - -5.0
     - -14.4
     - 6.3
     - not routed
     - not routed
     - 8,614
     - ``clock_tree_hold.rst``
   * - place-ci
     - e9bdcd2
     - global placement
     - -32.0
     - -116.5
     - not judged
     - not routed
     - not routed
     - 8,168
     - ``place.rst``
   * - route-1
     - 99eed58
     - global route
     - -334.2
     - -42,635
     - -99.7
     - 0
     - not routed
     - 
     - ``route.rst``
   * - gatesim-pre
     - e6a0441
     - gate-level simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``gatesim.rst``
   * - gatesim-pre3
     - e6a0441 netlists, bench of this record
     - gate-level simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``gatesim.rst``
   * - place-2
     - 08c93fc
     - global placement, M2 wire estimate
     - -29.1
     - -164.8
     - not judged
     - not routed
     - not routed
     - 
     - ``route.rst``
   * - cts-3
     - 08c93fc
     - clock tree with repair, M2 wire estimate
     - -11.6
     - -38.8
     - -16.0
     - not routed
     - not routed
     - 8,562
     - ``route.rst``
   * - route-2
     - 08c93fc
     - global route, incremental reroute after repair
     - -365.2 (fresh route: -140.2)
     - -70,347
     - -150.4
     - 0
     - not routed
     - 
     - ``route.rst``
   * - route-3, route-4
     - 5a9cc18 and after
     - stopped in the clock balance (crash, then EST-0104)
     - 
     - 
     - 
     - 0
     - not routed
     - 
     - ``route.rst``
   * - route-5
     - 3-pass global route stage (``flow/route_repair.tcl``)
     - global route, clock balance, two repair rounds
     - -133.8
     - -4,869
     - -155.7
     - 0
     - routing started
     - 
     - ``route.rst``
   * - route-5 detailed
     - 3-pass global route stage, gate at -140 ps
     - detailed route, fill, GDS
     - -152.6 (extracted)
     - -9,195
     - -235.1 (SS, extracted)
     - 0
     - 5 (M4, at stacked macros)
     - 8,915 with taps
     - ``full_pass.rst``
   * - eco-1
     - same
     - ECO repairs; routing killed for memory
     - -33.4 (repair's own view)
     - 
     - -125.1 (repair's own view)
     - 
     - not finished
     - 
     - ``full_pass.rst``
   * - signoff-1
     - same, finished database before the ECO
     - whole sign-off run, every mode and corner
     - -152.6
     - -9,195
     - -172.6
     - 0
     - 5
     - 8,679 without taps
     - ``full_pass.rst``
   * - eco-2
     - 3e4d850, finished database of signoff-1
     - ECO with extraction in the same session; router stopped
     - -33.4 (repair's own view)
     - 
     - -125.1 (repair's own view)
     - 
     - 1,086,143 at 30% of the first pass
     - 
     - ``second_pass.rst``
   * - eco-3
     - 6e3460b, same database
     - ECO with its own extraction session and delay cells; router stopped with DRT-1231
     - -33.4 (repair's own view)
     - 
     - -28.6 (repair's own view)
     - 
     - 1,070 after the second pass
     - 
     - ``second_pass.rst``
   * - eco-4
     - a588caf, same database
     - ECO routed, filled, GDS and hand-off views
     - -176.2 (extracted)
     - -35,184
     - -25.4 (SS), -41.8 (FF)
     - 0
     - 994 (router's count)
     - 8,876 without taps
     - ``second_pass.rst``
   * - signoff-2
     - same, ECO database of eco-4
     - whole sign-off run, every mode and corner
     - -349.0
     - -35,540
     - -131.3 (output hold, shift)
     - 0
     - 5 (M4, at stacked macros)
     - 8,876 without taps
     - ``second_pass.rst``
   * - rtl-3, rtl-4, rtl-5
     - e516f82 and a588caf, databases of clean-1
     - signoff's rtl check alone
     - 
     - 
     - 
     - 
     - 
     - 
     - ``second_pass.rst``
   * - clean-1
     - e516f82, empty build folder
     - make signoff, stopped in repair at global route
     - -871.4 (global route)
     - -555,228
     - -130.8 (after the tree)
     - 0
     - 
     - 
     - ``second_pass.rst``
   * - clean-2
     - a588caf, stages to placement of clean-1
     - make signoff, stopped after the clock balance
     - -1,186.2 (global route)
     - -741,845
     - -103.7 (after the tree)
     - 0
     - 
     - 
     - ``second_pass.rst``
   * - tree trials
     - 089cb88 and 553d3ea, placement of clean-1
     - clock tree alone, then repair
     - -137.4 (after the tree), -15.0 (after repair)
     - -16,250 (after the tree)
     - -122.7 (after the tree), -0.6 (after repair)
     - not routed
     - not routed
     - 
     - ``third_pass.rst``
   * - global-route trials
     - f7d6169, clock tree of clean-3
     - global route alone, four layer adjustments
     - -9.8 (M4 to M7 unadjusted) to -762.3
     - -31.2 to -406,537
     - -26.1 to -368.8
     - 0
     - not routed
     - 
     - ``third_pass.rst``
   * - clean-3
     - 553d3ea to the clock tree, then f7d6169
     - make signoff from an empty build folder, to the end
     - -8.7 (extracted, after the ECO)
     - -66.5
     - +14.9 (SS), +6.8 (FF)
     - 0
     - 0 (router's count after detailed routing), 571 router markers after the ECO
     - 8,606.3 without taps
     - ``third_pass.rst``
   * - signoff-3
     - f7d6169, ECO database of clean-3
     - whole sign-off run, every mode and corner
     - -8.7
     - -66.5
     - -49.8 (shift, SS, from presetn)
     - 0
     - 0
     - 8,606.3 without taps
     - ``third_pass.rst``
   * - power-grid trials
     - 49e5083 to 7f8eaf2, floorplan of clean-3
     - power grid and IR estimate at the IR load
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - ``power_grid.rst``
   * - mutants-coupling
     - d94c10a
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants.rst``
   * - trial-2, trial-2b
     - fd176b3, scan database of clean-3
     - placement with trees on nets over 300 and over 48 loads
     - -9.3, -23.7
     - -133.1, -130.5
     - not judged
     - not routed
     - not routed
     - 
     - ``closure.rst``
   * - trial-3 to trial-6
     - 985c794 to be2a119, placements of clean-3 and trial-6
     - clock tree and repair
     - -15.0 to -13.0 (after repair)
     - -66.2 to -44.8
     - +10.6 to +3.7 (SS), +3.7 to -4.8 (FF)
     - GCell over capacity on M6 (trial-5, trial-6)
     - not routed
     - 
     - ``closure.rst``
   * - trial-7
     - 7fbfd8c flow on the placement of trial-6
     - global route, clock balance and repair
     - 0.0 (after one repair round)
     - 0.0
     - -15.3 (SS), -19.5 (FF), left to the ECO
     - 0
     - not routed
     - 
     - ``closure.rst``
   * - eco-5
     - 8f0050b, final database of clean-3
     - ECO in every mode and corner, routed
     - -117.3 (after routing, 299 nets without wire)
     - 
     - +3.5 (capture, FF)
     - 0
     - 0 (router's count)
     - 
     - ``closure.rst``
   * - clean-4
     - 382d06d
     - make signoff from an empty build folder, to the end, with the project's checks
     - +10.8 (extracted, after the ECO)
     - 0.0
     - +8.3 (SS), -3.1 (FF) on the ECO's own table
     - 0
     - 0 (router's count after detailed routing), 316 after the ECO
     - 8,644.0 without taps
     - ``closure.rst``
   * - signoff-4
     - 382d06d, ECO database of clean-4
     - whole sign-off run, every mode and corner
     - +10.8
     - 0.0
     - +3.2 (capture, SS)
     - 0
     - 0 (DRC); 2 nets open (routing, LVS)
     - 8,644.0 without taps
     - ``closure.rst``
   * - post-route-4
     - 4a8eb48, ECO database of clean-4
     - make signoff: post-route repair, views, sign-off and the project's checks
     - +10.7 (signoff-4b)
     - 0.0
     - +4.3 (capture, SS)
     - 0
     - 0 (router's count, DRC)
     - 8,646.1 without taps
     - ``closure.rst``
   * - signoff-4b
     - 4a8eb48, database of post-route-4
     - whole sign-off run, every mode and corner: every check passes, the record open
     - +10.7
     - 0.0
     - +4.3 (capture, SS)
     - 0
     - 0
     - 8,646.1 without taps
     - ``closure.rst``
   * - signoff-4c
     - 327dc21, database of post-route-4
     - whole sign-off run with --record: SIGNOFF PASS
     - +10.7
     - 0.0
     - +4.3 (capture, SS)
     - 0
     - 0
     - 8,646.1 without taps
     - ``closure.rst``
   * - release-4
     - 327dc21 with the runs/signoff.csv of 3a24e16, database of post-route-4
     - signoff run --release with the recorded figures: SIGNOFF PASS
     - +10.7
     - 0.0
     - +4.3 (capture, SS)
     - 0
     - 0
     - 8,646.1 without taps
     - ``closure.rst``
   * - clean-5
     - 5980315
     - make signoff from a fresh clone with an empty build folder, through the post-route repair, views,
       sign-off and the project's checks, exit 0; final DEF the same as post-route-4's
     - +10.7 (signoff-5)
     - 0.0
     - +4.3 (capture, SS)
     - 0
     - 0 (router's count after the post-route repair, DRC); 316 after the ECO's own router
     - 8,646.1 without taps
     - ``closure.rst``
   * - signoff-5
     - 5980315, database of clean-5
     - whole sign-off run inside make signoff, the recorded figures compared: SIGNOFF PASS, 28 checks pass
     - +10.7
     - 0.0
     - +4.3 (capture, SS)
     - 0
     - 0
     - 8,646.1 without taps
     - ``closure.rst``
   * - release-5
     - 5980315, database of clean-5
     - signoff run --release with the recorded figures, own output folder: SIGNOFF PASS, 28 checks pass
     - +10.7
     - 0.0
     - +4.3 (capture, SS)
     - 0
     - 0
     - 8,646.1 without taps
     - ``closure.rst``
   * - spares-1
     - cda03e2 to a3ce004, with the synthesis, floorplan, grid and scan of clean-5
     - global placement, spare cells and every later stage; the ECO's router left one path at -27.0 ps, which
       the post-route setup repair of a3ce004 cleared
     - 0.0 (post-route repair, flow SDC)
     - 0.0
     - +1.4 (FF, flow SDC)
     - 0
     - 0
     - 8,742.4 without taps
     - ``release_1_1.rst``
   * - signoff-s1
     - a3ce004, database of spares-1
     - whole sign-off run: SIGNOFF FAIL on routing, LVS and parasitics, four nets open at two cells whose pins
       the ECO had swapped; every other check passes
     - +9.4
     - 0.0
     - +1.4 (capture, FF)
     - 0
     - 0; 4 open nets
     - 8,742.4 without taps
     - ``release_1_1.rst``
   * - spares-2
     - 1afb41f, database of spares-1 from the ECO on
     - ECO, post-route repair and views again, with the nets of swapped pins routed again; the ECO's router left
       the same path at -52.5 ps, and the post-route repair cleared it
     - 0.0 (post-route repair, flow SDC)
     - 0.0
     - +3.3 (FF, flow SDC)
     - 0
     - 0
     - 8,742.2 without taps
     - ``release_1_1.rst``
   * - signoff-s2
     - 98cc55b, database of spares-2
     - whole sign-off run with 1.0's record and the views of spares-2: SIGNOFF PASS, 30 checks pass
     - +5.0
     - 0.0
     - +3.3 (capture, FF)
     - 0
     - 0
     - 8,742.2 without taps
     - ``release_1_1.rst``
   * - clean-6
     - 98cc55b
     - make signoff from a fresh clone with an empty build folder, through every stage, the views, sign-off and
       the project's checks, exit 0 in 110 minutes; final DEF the same as spares-2's
     - +5.0 (signoff-6)
     - 0.0
     - +3.3 (capture, FF)
     - 0
     - 0 (the ECO's router and the post-route repair's, DRC)
     - 8,742.2 without taps
     - ``release_1_1.rst``
   * - signoff-6
     - 98cc55b, database of clean-6
     - whole sign-off run inside make signoff, 1.0's record and the kept views compared: SIGNOFF PASS, 29 checks
       pass
     - +5.0
     - 0.0
     - +3.3 (capture, FF)
     - 0
     - 0
     - 8,742.2 without taps
     - ``release_1_1.rst``
   * - record-s2
     - 98cc55b, database of spares-2
     - whole sign-off run with --record, which wrote runs/signoff.csv: SIGNOFF PASS, record not applicable
     - +5.0
     - 0.0
     - +3.3 (capture, FF)
     - 0
     - 0
     - 8,742.2 without taps
     - ``release_1_1.rst``
   * - release-6
     - 3f17047, database of clean-6
     - signoff run --release with the renewed record, own output folder: SIGNOFF PASS, 30 checks pass
     - +5.0
     - 0.0
     - +3.3 (capture, FF)
     - 0
     - 0
     - 8,742.2 without taps
     - ``release_1_1.rst``
   * - base-1
     - 98cc55b, fresh clone
     - release 1.1's flow to the final database at 12 threads: final DEF equal to clean-6's byte for byte (MD5
       3937a43b)
     - +5.0
     - 0.0
     - +3.3 (capture, FF)
     - 0
     - 0
     - 8,742.2 without taps
     - ``metal_fix_1_1.rst``
   * - fix-logic
     - ef9ea80, working build on base-1
     - metal fix, sign-off --only frozen,equiv,rtl,structure,crossings: all pass after bit 0's unused-code term
     - 
     - 
     - 
     - 
     - 
     - 8,742.2 without taps
     - ``metal_fix_1_1.rst``
   * - dev-full
     - d7ea0f3, working build on base-1
     - metal fix with branches on the nets' own vias, whole sign-off run: SIGNOFF FAIL (routing, drc, lvs,
       parasitics)
     - +5.0
     - 
     - +3.3 (capture, FF)
     - 0
     - 7
     - 8,742.2 without taps
     - ``metal_fix_1_1.rst``
   * - dev-2
     - 3b2070d, working build on base-1
     - metal fix with joins inside the pins, whole sign-off run: SIGNOFF FAIL with 29 checks passing (routing,
       drc; rebuilt against the models committed before it)
     - +5.0
     - 
     - +3.3 (capture, FF)
     - 0
     - 5
     - 8,742.2 without taps
     - ``metal_fix_1_1.rst``
   * - dev-1
     - 8158080 and the working tree's RTL mends, working build
     - full flow from synthesis with the scan ports against their forwarded clocks, stopped in the ECO: scan-in
       hold -489.4 ps (SS) after the tree, -466.4 ps after the stage's repair
     - -8.8 (clock tree, flow SDC)
     - 
     - -528.5 (global route, scan-in)
     - 0
     - 
     - 
     - ``release_1_2.rst``
   * - dev-2
     - 1b7125e, working build
     - func's setup check from scan_in taken out, stopped at global route: scan-in hold -307.7 ps after the
       clock tree stage's repair
     - -8.8 (clock tree, flow SDC)
     - 
     - -307.7 (clock tree, scan-in)
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - dev-3
     - d88a8a9, working build, from the clock tree on
     - delay cells on the scan inputs: 68 HB4xp67, scan-in hold +137.8 ps (SS) and +22.8 ps (FF) after the
       clock tree stage
     - -28.4 (global route repair, flow SDC)
     - 
     - -20.9 (global route repair, FF, flow SDC)
     - 0
     - 
     - 
     - ``release_1_2.rst``
   * - dev-4
     - 4f6a258 and a8b43fd, working build, ECO and post-route repair on dev-3's final database
     - each routing attempt in its own session: the ECO's router ended at 0 violations after two DRT-1231
       stops; post-route hold repair on extracted wires (57 hold buffers, FF hold -50.0 to +12.6 ps)
     - 0.0 (post-route repair, flow SDC)
     - 0.0
     - +12.6 (post-route repair, FF, flow SDC)
     - 
     - 0 (router)
     - 
     - ``release_1_2.rst``
   * - signoff-d4
     - a8b43fd, database of dev-4
     - whole sign-off run with --record: SIGNOFF FAIL, electrical (17 scan enable pins at up to 0.49 ns) and
       clocks (12 clock pins at up to 136.6 ps at TT); the written record was not kept
     - +1.9
     - 0.0
     - +12.6
     - 
     - 0
     - 8,910.3 without taps
     - ``release_1_2.rst``
   * - dev-5
     - e68d0f6 (then uncommitted), post-route repair on dev-4's ECO database
     - loads across a macro split off before repair (4 nets: the scan enable net5155 and three clock leaves);
       ended by the machine's stop in the router's first attempt, at 1,127 violations at 30%
     - 0.0 (post-route repair estimate, SS)
     - 
     - +12.4 (post-route repair estimate, FF)
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - clean-7
     - e68d0f6, fresh clone, empty build folder and HOME
     - make -j2 signoff THREADS=12 through every stage: post-route repair on placement estimates of the split
       and repaired nets; signoff-7 fails slack, electrical, rebuilt and record; make check fails utilization
       53.2%
     - -34.5 (signoff-7, func SS)
     - -55.7 (post-route, flow SDC)
     - -18.0 (signoff-7, FF)
     - 0
     - 0 (router)
     - 8,912.6 without taps
     - ``release_1_2.rst``
   * - dev-6
     - 25f1a3d, post-route repair on a copy of clean-7's ECO database
     - every net on extracted values, two rounds: second round setup met, hold +12.7 ps at FF, 0 router
       violations, 9 pins over the slew limit (net3764); sign-off's timing checks in signoff-d6
     - 0.0 (post-route round 2, flow SDC)
     - 0.0
     - +12.7 (post-route round 2, FF, flow SDC)
     - 0
     - 0 (router)
     - 8,913 without taps
     - ``release_1_2.rst``
   * - signoff-d6
     - 6e9f68d, database of dev-6
     - signoff run --only timing: SIGNOFF FAIL, electrical only (net3764, 9 pins at up to 0.350 ns); slack, clocks, sdc, constrained, exceptions, corners, parasitics pass
     - +10.5
     - 0.0
     - +12.7
     - 
     - 
     - 8,913 without taps
     - ``release_1_2.rst``
   * - reroute-1
     - 6e9f68d, database of dev-6
     - net3764's wires destroyed and one routing session: net laid straight across the literal column (67 um in place of 220 um)
     - 
     - 
     - 
     - 
     - 0 (router)
     - 
     - ``release_1_2.rst``
   * - place-0
     - 6e9f68d, spares database of clean-7
     - placement stage as committed, 4 threads: the same as clean-7's placement
     - -28.4
     - -124.9
     - 
     - 
     - 
     - 26,031 design area
     - ``release_1_2.rst``
   * - place-1
     - 6e9f68d and the change of a5b4de1, spares database of clean-7
     - placement with BUFx16f and BUFx24 barred during repair_design
     - -29.8
     - -73.9
     - 
     - 
     - 
     - 25,934 design area
     - ``release_1_2.rst``
   * - recover-1
     - 6e9f68d, placement of clean-7
     - repair_timing -recover_power 100: 1,022 slew misses; dropped
     - -28.4
     - -1,412.5
     - 
     - 
     - 
     - 25,935 design area
     - ``release_1_2.rst``
   * - hold-base
     - 6e9f68d, clock tree database of clean-7
     - hold buffers removed and repaired again with buffers only
     - -10.2
     - -24.9
     - +15.0 (FF)
     - 
     - 
     - 26,495 design area
     - ``release_1_2.rst``
   * - hold-cells
     - 6e9f68d and the change of a5b4de1, clock tree database of clean-7
     - hold buffers removed and repaired again with the HB delay cells allowed
     - -10.2
     - -28.2
     - +13.1 (FF)
     - 
     - 
     - 26,425 design area
     - ``release_1_2.rst``
   * - clean-8a
     - a5b4de1, fresh clone
     - make -j2 signoff THREADS=12: stopped in synthesis, two synthesis runs at once read a cut mem.json
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - reroute-2
     - a5b4de1, second post-route round on dev-6's database
     - stopped with signal 11 in the global router from the setup repair's buffering
     - 0.0 (before the repair)
     - 
     - +12.7 (FF)
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - reroute-3
     - 286cf69, the same
     - stopped with signal 11 in GlobalRouter::addDirtyNet from a sizing
     - 0.0 (before the repair)
     - 
     - +12.7 (FF)
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - reroute-4
     - b5c2289, the same
     - session's own global route: ran through; net3764 routed again; 0 slew misses, 0 router violations
     - 0.0 (flow SDC)
     - 0.0
     - +11.9 (FF, flow SDC)
     - 
     - 0 (router)
     - 
     - ``release_1_2.rst``
   * - clean-8
     - 3058a68 with b5c2289's post-route script, fresh clone
     - every stage through two post-route rounds; 52.8% utilization; whole sign-off run with the new views (signoff-c8): only slack fails
     - -4.26 (signoff-c8, func SS)
     - -6.96
     - +1.9
     - 0
     - 0
     - 8,720.6 (signoff-c8)
     - ``release_1_2.rst``
   * - clean-8 round 3
     - 94b2cfe's third round, by hand on clean-8's database
     - 13 VT swaps, 3 pin swaps, routed again
     - -0.4 (flow SDC)
     - -0.4
     - +12.7 (FF, flow SDC)
     - 
     - 0 (router)
     - 
     - ``release_1_2.rst``
   * - clean-8 round 4
     - a fourth round, by hand on the third's database
     - 2 pin swaps, 1 hold buffer, routed again; dropped
     - -11.6 (flow SDC)
     - -11.6
     - +12.7 (FF, flow SDC)
     - 
     - 0 (router)
     - 
     - ``release_1_2.rst``
   * - vt-1
     - dae9366, database of clean-8's fourth round
     - repair_timing -setup with threshold voltage swaps only on the routed database: 3 swaps, no wire touched; not written or signed off
     - 0.0 (flow SDC, from -11.6)
     - 0.0
     - +12.7 (FF, flow SDC)
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - vt-2
     - 0f4184d's flow/post_route_vt.tcl, copy of clean-8's fourth-round database
     - threshold voltage pass without routing: 3 cells swapped, final database written; signoff-vt2: slack passes, parasitics fails on the swapped cells' 6 nets
     - 0.0 (flow SDC, from -11.6)
     - 0.0
     - +12.7 (FF, flow SDC)
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - signoff-vt2
     - 0f4184d, database of vt-2
     - signoff run --only timing: slack, electrical, corners pass; parasitics fails (6 nets of the 3 swapped cells partial)
     - met (slack passes, with 6 nets partial)
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - vt-3
     - 0f4184d's pass with sizeup let in, copy of clean-8's fourth-round database
     - the pass's footprint check stopped it: _51669_ changed from CKINVDCx10 to CKINVDCx12
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - func-2
     - 4f5124b
     - sign-off function checks (lock, design, bench, mutants, coverage, faults): all pass; fault rep_nice_length_strict caught by the smoke run
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - a-1
     - 5968a5c through the ECO, then 02fb9d8 (THREADS=8, fresh clone, empty HOME)
     - make signoff: every stage, 4 post-route rounds, views, signoff-a1, project checks (all pass)
     - 0.0 (flow SDC, round 4); sign-off -2.05
     - 
     - +12.7 (FF, sign-off)
     - none
     - 0 (router)
     - 8,721.1 (sign-off)
     - ``release_1_2.rst``
   * - signoff-a1
     - 02fb9d8, database of a-1
     - whole run inside make signoff: 27 pass; slack (setup func SS -2.05 ps on m_axis_tready to u_packer.bytes_sent[1]), rebuilt (release 1.1's views) and record (wire length) fail
     - -2.05
     - 
     - +12.7
     - 
     - drc, lvs pass
     - 8,721.1
     - ``release_1_2.rst``
   * - rec-a1
     - 02fb9d8 with a-1's views, database of a-1
     - whole run with --record, own checkout and output folder: 28 pass, slack fails; figures not committed
     - -2.05
     - 
     - +12.7
     - 
     - 
     - 8,721.1
     - ``release_1_2.rst``
   * - cmp-1
     - 40af81e, a-1's routed database before the ECO
     - OpenSTA at FF: m_axis_tready paths under the capture SDC and under the flow SDC with and without the capture ports
     - 
     - 
     - -38.3 capture, +51.1 flow SDC
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - r4-test
     - 40af81e's round 4, copy of a-1's routed database before the ECO
     - round 4 alone: 39 flavour swaps, no wire destroyed, routed; signoff-r4 (--only parasitics) passes
     - 0.0 (from -109.5)
     - 0.0
     - 
     - 
     - 0 (router)
     - 
     - ``release_1_2.rst``
   * - exc-1
     - 40af81e, a-1's routed database before the ECO
     - signoff run --only exceptions --record: exceptions 13, excepted endpoints 160, committed in 02fb9d8
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - ref-1
     - 4ebe32a's reading order, a-1's final database
     - OpenSTA at SS: the clk reference register and slack of m_axis_tready to u_packer.bytes_sent[1] by SDC and reading order
     - -2.1 (func SDC after the wires)
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - r4c
     - 4ebe32a's round 4, copy of a-1's final database
     - round 4 with the func SDC at SS read after the wires: 1 flavour swap, routed
     - +12.6 (from -2.1)
     - 0.0
     - +25.3 (SS)
     - 
     - 0 (router)
     - 
     - ``release_1_2.rst``
   * - signoff-r4c
     - 4ebe32a, database of r4c
     - signoff run --only timing: slack, parasitics, electrical, corners, constrained, clocks, exceptions, sdc pass
     - +12.6
     - 
     - +12.7
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - d-1
     - 02fb9d8 fresh clone (THREADS=8, empty HOME) through the ECO; post-route and later on 4ebe32a after the first routing session was stopped for want of memory
     - make signoff: every stage, 4 post-route rounds (round 4: 5 flavour swaps), views and their checks, floorplan check; its own sign-off run stopped; project checks
     - +12.6 (func SS, signoff-d1t)
     - 0.0
     - +12.7 (FF)
     - none
     - 0 (router)
     - 
     - ``release_1_2.rst``
   * - signoff-d1t
     - 4ebe32a, database of d-1
     - signoff run --only timing: slack (54 of 54), parasitics, electrical, corners, constrained, clocks, exceptions, sdc pass
     - +12.6
     - 
     - +12.7
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - rec-d1
     - 4ebe32a with d-1's views, database of d-1
     - whole sign-off run with --record, own checkout and output folder: SIGNOFF PASS, 29 checks pass; figures and views committed
     - +12.6
     - 
     - +12.7
     - 
     - drc, lvs pass
     - 8,721.1
     - ``release_1_2.rst``
   * - views-1
     - e2ea84b's views script, database of d-1
     - the slow model written three times: equal to each other, different in order from d-1's own (line 262); equal once ordered
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - views-2
     - 4869b93, database of d-1
     - make views view-repeat view-repeat-faults: 6 of 6 views equal between two writes; the models as written differ (slow, line 262); every altered copy fails; ordered models kept in views/
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - clean-9
     - 4869b93, fresh clone
     - make signoff: every stage, views (repeat 6 of 6 equal), signoff-9 30 pass, failed rebuilt alone (views/ held d-1's models); every project check passes; layout differs from d-1's from the clock tree stage
     - +10.3
     - 0
     - +3.7 (FF)
     - none
     - 0 (router); drc, lvs pass
     - 8,722.3
     - ``release_1_2.rst``
   * - clean-10
     - 4869b93, fresh clone at d-1's path
     - stopped at global route: clock tree database byte-equal to clean-9's (21,397 cells mirrored)
     - -17.7 (global route)
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - rec-9
     - f79c4f8, database of clean-9
     - signoff run --record: SIGNOFF PASS, 30 checks pass (lock and rebuilt 6 of 6 among them); figures committed
     - +10.3
     - 0
     - +3.7
     - 
     - drc, lvs pass
     - 8,722.3
     - ``release_1_2.rst``
   * - clean-11
     - f79c4f8, fresh clone (release 1.2)
     - make signoff, exit 0 after 208 min: every stage as clean-9 (post-route database byte-equal), views equal to views/ and their repeat 6 of 6, signoff-11 SIGNOFF PASS (31 checks), every project check passes
     - +10.3
     - 0
     - +3.7 (FF)
     - none
     - 0 (router); drc, lvs pass
     - 8,722.3
     - ``release_1_2.rst``
   * - release-9
     - b23f124, database of clean-9
     - signoff run --release with the renewed figures: SIGNOFF PASS, 31 checks pass (lock, rebuilt 6 of 6, record 19 of 19 among them)
     - +10.3
     - 0
     - +3.7
     - 
     - drc, lvs pass
     - 8,722.3
     - ``release_1_2.rst``
