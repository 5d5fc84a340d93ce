Layout runs
===========

Runs up to ``base`` went through ``make -C flow place report RUN=<name>`` and
were judged at placement and global route, in func mode at the slow corner with
ideal clocks, scan flops, clock gates, 5% OCV and 30 ps of setup uncertainty.
From r4 on, the slacks after the tree are the flow's own, with both corners in
one session, and those of a routed run are sign-off's. Runs r2 and r3
used a working copy of ``rtl/`` from before its first commit, and run base the
committed RTL. Slacks are in ps, areas are the placed standard cells in um2.
Records of the runs are in the folders named after them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Note
   * - r1
     - synthesis
     -
     -
     -
     -
     -
     -
     - stopped on the SDC, no register matched ``*staged_*``
   * - r2
     - global route
     - +15.4 (-14.2 routed)
     - 0 (-27.2 routed)
     - +0.1
     - 0
     - not run
     - 10,375
     - SAD columns split across the band
   * - r3
     - global route
     - +58.5 (+45.8 routed)
     - 0 (0 routed)
     - -18.5
     - 0
     - not run
     - 10,343
     - SAD columns in their halves; first result
   * - base
     - global route
     - +20.8 (+15.6 routed)
     - 0 (0 routed)
     - -18.3
     - 0
     - not run
     - 10,333
     - the committed RTL at commit 49dda05
   * - r4
     - detailed route, second pass (stopped)
     - +2.8 (global route, tree built)
     - 0
     - +10.0
     - 0
     - 10,993 at 60% of the second pass
     - 11,785
     - scan chains stitched, clock tree with early SRAM branches, 13,283 hold buffers
   * - r4h
     - clock tree
     - +6.7 (tree built)
     - 0
     - +10.0
     -
     - not run
     - 11,088
     - r4's placement, chains stitched by leaf after the tree, HB delay cells: 2,675 hold buffers
   * - r5
     - detailed route, first pass (stopped)
     - +6.0 (global route)
     - 0
     - +10.0
     - 0
     - not run
     - 11,357
     - RTL c3bcb7a with the review fixes, chains by leaf, 2,741 hold buffers
   * - r6
     - GDS and a whole sign-off run, router cut at three passes
     - +59.6 (sign-off, func SS)
     - 0
     - +0.8 (func FF), -127.5 (shift SS)
     - 0
     - 948 router markers, 11 deck markers, 25 shorts
     - 11,209 (global route)
     - frozen RTL 7370a2c, 2,955 hold buffers, IR drop 3.2%
   * - c1
     - ``make signoff`` from a clean checkout, whole sign-off run
     - +59.3 (sign-off, func SS)
     - 0
     - +0.9 (FF, both modes)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules, no short
     - 11,209 (global route)
     - commit a24af33, same flow as r6, router converged in 6 passes; port skew, clock slew, IR drop, test_mode slew, scan output buffers open
   * - r7
     - global route (trial)
     - +0.6 (global route, flow)
     - 0
     - +10.0 (flow)
     -
     - not run
     -
     - c1's placement with port registers and far registers on own clock buffers, scan output and test_mode buffers; 2,896 hold buffers
   * - r8
     - GDS and a whole sign-off run
     - +1.1 (sign-off, func SS)
     - 0
     - -0.35 (FF, one scan path)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules, no short
     - 11,225 (routed)
     - flow 7af9ac4: port and far registers on own buffers, port buffers, denser grid; IR 1.70%, clock slew met, port skew 110 ps at SS
   * - r9
     - clock tree (trial)
     -
     -
     -
     -
     - not run
     -
     - r8's placement, port registers balanced after the SRAM buffers: +1.1 to +89.0 ps from the mean, 3,942 hold buffers; not kept (``runs/r8/record.rst``)
   * - r10
     - clock tree (trial)
     -
     -
     -
     -
     - not run
     -
     - r8's placement, port registers on a tree of their own: -15.1 to +23.0 ps from the mean (flow), 2,157 hold buffers
   * - r11
     - GDS and whole sign-off runs
     - +63.8 (sign-off, func SS)
     - 0
     - +2.1 (FF, both modes)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules, no short
     - 11,148 (routed)
     - flow ed94377 (port tree), 12 threads; port skew 26.5 ps, IR 1.77%, every check passed
   * - p1
     - placement (trial)
     -
     -
     -
     -
     - not run
     -
     - register pins over the register block: pins at 112 to 137 um, the block at 120 to 134 um (was 70 to 101 against 109 to 121)
   * - r11-repair
     - repair on r11's routed database (trials)
     -
     -
     - 10.0 at FF on the stage's own reading
     -
     - 564 markers after three passes, then DRT-1231; 5,283 after one pass with the other nets fixed
     -
     - a route that keeps the untouched nets' wires did not converge; 86 hold buffers at a 10 ps margin, 841 at 15 ps with global-route overflow
   * - c2
     - ``make signoff`` from a clean checkout: GDS, repair, whole sign-off, own checks
     - +7.2 (sign-off, func SS)
     - 0
     - +8.4 (FF, both modes)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules, no short
     - 11,155 (routed)
     - commit 36830a0, 12 threads, 2 h 34 min; SIGNOFF PASS with no pending item; 67 hold buffers added on the routed database
   * - c2-tiebreak-1
     - tie-break step on c2's repaired database, whole sign-off (trial)
     - -151.1 (sign-off, func SS)
     - 99 endpoints miss
     - +6.7 (FF)
     - 0
     - 0 router markers, no short
     - 11,197 (routed)
     - tie borrow at bit 3 of the 16x16 loop: the compare reached the chain 280 ps after its own borrow; 238 cells added; one capacitance miss on an update enable
   * - c2-tiebreak
     - tie-break step on c2's repaired database, whole sign-off
     - +2.0 (sign-off, func SS)
     - 0
     - +5.6 (FF, both modes)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules, no short
     - 11,200 (routed)
     - SIGNOFF PASS; 260 cells added (202 patch cells, 56 flops, 2 hold buffers), 0 resized, 0 moved; route 8 passes, 48 min
   * - c2-eco
     - background-skip step on c2-tiebreak's database, whole sign-off
     - +7.8 (sign-off, func SS)
     - 0
     - +2.6 (FF)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules, no short
     - 11,245 (routed)
     - SIGNOFF FAIL (equiv, rtl, gatesim): the frame threshold's load was bound to a tie cell; 278 cells added, 0 resized, 0 moved; route 5 passes, 46 min
   * - c2-eco-2
     - background-skip step on c2-tiebreak's database, cost by the multiplexer's mode selects, whole sign-off
     - -97.1 (sign-off, func SS)
     - 16 endpoints miss
     - +3.5 (FF)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules, no short
     - 11,243 (routed)
     - SIGNOFF FAIL (slack, rtl): a hold buffer at the frame copy's D pin sat on the context write's path into its load; rtl reported 288 SAD registers different; 269 cells added; route 7 passes, 55 min
   * - c2-eco-3
     - background-skip step on c2-tiebreak's database, hold repair kept off the frame copy's D nets, whole sign-off
     - +4.1 (sign-off, func SS)
     - 0
     - +3.4 (FF)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules, no short
     - 11,243 (routed)
     - SIGNOFF FAIL (electrical): two scan-enable pins of the staged copy 0.2 ps over the slew limit at SS (14 new loads on one net); 269 cells added; route 7 passes, 53 min
   * - c2-eco-4
     - background-skip step on c2-tiebreak's database, new flops spread over scan-enable nets, whole sign-off
     - +8.5 (sign-off, func SS)
     - 0
     - +3.0 (FF)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules, no short
     - 11,243 (routed)
     - SIGNOFF PASS, the ECO revision; 269 cells added (161 patch cells, 67 flops, 41 hold buffers), 0 resized, 0 moved; route 6 passes, 57 min; views read back
   * - rel
     - ``make signoff`` from a clean checkout of c5491cc, for release 1.0: GDS, repair, both ECO steps, every sign-off run, own checks
     - +7.2 (sign-off, func SS)
     - 0
     - +8.4 (FF, both modes)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules, no short
     - 11,155 (routed)
     - base SIGNOFF PASS with c2's figures; the flow run and the repair repeat c2's (router passes, clock arrivals, 67 hold buffers); stopped once with the machine and resumed over the same build folder; every own check passed but ``make eco-check-bad`` (a stale bad patch, renewed in 3c49e00)
   * - rel-tiebreak
     - tie-break step of run rel on its repaired base, whole sign-off
     - +4.5 (sign-off, func SS)
     - 0
     - +5.6 (FF, both modes)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules, no short
     - 11,200 (routed)
     - SIGNOFF PASS; 260 cells added (202 patch cells, 56 flops, 2 hold buffers), 0 resized, 0 moved; route 5 passes, 1 h 40 min
   * - rel-eco
     - background-skip step of run rel on rel-tiebreak's database, whole sign-off
     - +5.1 (sign-off, func SS)
     - 0
     - +4.0 (FF, both modes)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules, no short
     - 11,243 (routed)
     - SIGNOFF PASS, the ECO revision; 267 cells added (161 patch cells, 67 flops, 39 hold buffers), 0 resized, 0 moved; route 7 passes, 1 h 31 min
   * - rel2
     - ``make signoff`` from a clean checkout of 3c49e00 over rel's build folder, for release 1.0: layout stages skipped on unchanged inputs, three sign-off runs, own checks
     - +7.2 base, +4.5 tie-break, +5.1 ECO revision (sign-off, func SS)
     - 0
     - +8.4, +5.6, +4.0 (FF, both modes)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules, no short
     - 11,155, 11,200, 11,243 (routed)
     - release 1.0: exit status 0, all three SIGNOFF PASS with rel's figures, every own check passed; ``--release`` SIGNOFF PASS on all three
   * - t1-repair
     - repair stage on run rel's routed database before its repair: hold repair with a setup floor, route of the changed nets only after pin access on the routed cells (first attempt)
     - +28.1 (stage's own reading with global-route estimates, func SS)
     - 0
     - +10.1 (FF, stage's own reading)
     - 0
     - route not ended
     - not measured
     - 68 hold buffers, 136 nets with changed pins; the route stopped on DRT-1231 at the scan enable of an unchanged SAD-column flop in its first pass; log lost with the machine
   * - t2-repair
     - repair stage on run final's routed database (commit d5c94b7's flow, this machine): route of the changed nets with pin access before and after the edit, and a restart on DRT-1231 (second attempt)
     - +28.1 (stage's own reading with global-route estimates, func SS)
     - 0
     - +10.1 (FF, stage's own reading)
     - 0
     - route not ended
     - not measured
     - 68 hold buffers, 136 nets with changed pins, no pin's access points moved; DRT-1231 on unchanged SDFHx1 pins (SE, then SI, then D) in each of three routes, violations rising from one restart to the next; stopped by hand. Cause: a kept wire meets the pin's M2 bar away from its only access point, across a worker's edge
   * - t3-repair
     - repair stage on run final's routed database: route of the changed nets with every other net held as special wiring (third attempt, first run), whole sign-off
     - +28.2 (sign-off, func SS)
     - 0
     - +9.3 (FF)
     - 0
     - 7 corner-spacing violations (M2, M3) between a new wire and a held one; 1 deck marker (M3.S.6) at one of them
     - 11,155 (routed)
     - 67 hold buffers, 134 nets with changed pins, 2 other nets routed again; route 6.3 + 1.4 minutes at 16.4 GB; SIGNOFF FAIL on routing, drc and record (setup moved from +7.2); clock slew at TT 57.62 ps
   * - t4-repair
     - repair stage on run final's routed database: held route with the router's checker between up to three rounds (third attempt, second run)
     - +28.1 (stage's own reading with global-route estimates, func SS)
     - 0
     - +10.1 (FF, stage's own reading)
     - 0
     - stage stopped: 6 violations between routed and held nets after round 2 (9, 4, 6 in rounds 0 to 2)
     - not measured
     - 12 kept nets joined the 134 changed ones, 2 of them clock nets; rounds 9.3, 3.8 and 3.4 minutes, checker 4 minutes each; the third attempt failed, the full reroute stays the default
   * - t5-repair
     - repair stage as committed at edfa002 (full reroute, setup floor) on run final's routed database, whole sign-off
     - +34.7 (sign-off, func SS)
     - 0
     - +8.1 (FF)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules
     - 11,155 (routed)
     - 67 hold buffers, 134 nets with changed pins, 32,272 other nets routed again; route 5 passes, 32.0 minutes, 29.7 GB; every check passed but record (setup moved from release 1.0's +7.2); clock slew at TT 56.6 ps
   * - t5-tiebreak
     - tie-break step with the stage of commit acda3f8 on t5-repair's database, whole sign-off
     - +34.0 (sign-off, func SS)
     - 0
     - +5.5 (FF)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules
     - 11,200 (routed)
     - 258 cells added (202 patch cells, 56 flops, no hold buffer), 393 nets with changed pins, nets_rerouted 30,444; route 7 passes, 31.0 minutes, 30.2 GB; every check passed but record (setup moved from +4.5); the first start crashed in the edited nets' estimate (fixed in acda3f8)
   * - t5-eco
     - background-skip step with the stage of commit acda3f8 on t5-tiebreak's database, whole sign-off
     - +29.8 (sign-off, func SS)
     - 0
     - -2.5 (FF)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules
     - not measured
     - 261 cells added (228 edit, 33 hold buffers), 427 nets with changed pins, nets_rerouted 31,039; route 5 passes, 38.4 minutes, 30.0 GB; SIGNOFF FAIL on slack (hold -2.5 ps at FF, res_ready to u_mode/res_data[52], the placement estimate of the edit's nets read +8.0 ps), rtl (288 SAD registers) and record; the edited paths' hold margin followed (272774d)
   * - rel11
     - release 1.1: ``make signoff`` of commit 272774d in a fresh clone with an empty build folder, base to GDS and the repair on the routed database
     - +34.7 (sign-off, func SS)
     - 0
     - +8.1 (FF)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules
     - 11,155 (routed)
     - base route repeats run rel's seven passes; repair: 67 hold buffers, 134 nets with changed pins, 32,272 other nets routed again, route 5 passes, 44.3 minutes, 29.8 GB; SIGNOFF PASS (27 checks), --release SIGNOFF PASS; clock slew at TT 56.6 ps
   * - rel11-tiebreak
     - release 1.1: tie-break step of run rel11
     - +27.0 (sign-off, func SS)
     - 0
     - +8.3 (FF)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules
     - 11,200 (routed)
     - 264 cells added (202 patch cells, 56 flops, 6 hold buffers), 399 nets with changed pins, nets_rerouted 30,647; route 5 passes, 47.0 minutes, 30.5 GB; SIGNOFF PASS (28 checks); clock slew at TT 57.5 ps
   * - rel11-eco
     - release 1.1: background-skip step of run rel11 (the ECO revision)
     - +24.7 (sign-off, func SS)
     - 0
     - +5.9 (FF)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules
     - 11,245 (routed)
     - 284 cells added (161 patch cells, 67 flops, 56 hold buffers), 463 nets with changed pins, nets_rerouted 30,654; route 5 passes, 42.8 minutes, 30.4 GB; SIGNOFF FAIL on rtl alone (288 SAD registers, taken as a fault of the check and listed in signoff/pending); clock slew at TT 58.4 ps
   * - rel12
     - mended RTL (commit 9d077e2): ``make signoff`` in a fresh clone with an empty build folder; the repair stage resumed at 47041fb and 095f530 (scan-input buffer and repeaters); base SIGNOFF PASS, 27 checks
     - +24.4 (sign-off, func SS)
     - 0
     - +8.8 (FF)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules
     - 11,456 (routed)
     - 63,043 cells at synthesis, 69,617 placed; base route 62 minutes, 28.8 GB; repair at 095f530: 116 cells added (112 hold, 4 scan-input buffers), 228 nets with changed pins, 33,040 others routed again, 7 passes, 74 minutes, 31.2 GB; clock slew at TT 39.3 ps; IR drop 1.59%; tie-break step SIGNOFF PASS, 28 checks (266 cells, setup +24.8, hold +7.6 FF); release runs SIGNOFF PASS: base 29 checks, tie-break 30; background skip: see rel12-eco
   * - rel12-eco
     - background-skip step of run rel12 (the ECO revision), ECO build of commit 81ae8e6 (a hold cell on a replaced D net, the search term replaced in both polarities); SIGNOFF FAIL on electrical (slew at SS), 27 checks passed
     - +5.9 (sign-off, func SS)
     - 0
     - +8.2 (FF)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules
     - 11,545 (routed)
     - slew at SS 0.3705 ns against 0.32 on 36 pins, the loads of one patch NAND2x1; 266 cells added (162 patch cells, 67 flops, 37 hold cells), 441 nets with changed pins, 33,970 others routed again, 7 passes, 76 minutes, 30.9 GB; clock slew at TT 39.0 ps; IR drop 1.59%; rtl check passes (its pending row removed); an SLVT swap of the NAND2 by hand left 20 pins over
   * - rel12-eco-2
     - background-skip step of run rel12 again, repair stage of commit 899d070 (new edit cells sized for their loads, then estimated again); SIGNOFF PASS moonrise_me_eco, 28 checks
     - +25.0 (sign-off, func SS)
     - 0
     - +7.7 (FF)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules
     - 11,545 (routed)
     - the patch's NAND2x1 on the search term's complement sized to NAND2x2 (353 to 193 ps estimated), worst slew at SS 0.285 ns; 266 cells added (162 patch cells, 67 flops, 37 hold cells), 0 resized, 0 moved; 441 nets with changed pins, 33,873 others routed again, 7 passes, 68 minutes, 31.8 GB; clock slew at TT 38.9 ps; IR drop 1.59%; a start at 3a65ef5 stopped at its setup repair (EST-0104); release run SIGNOFF PASS, 30 checks; views check PASS
