Runs
====

One line for each run of the layout flow that decided something. Slack is the worst at the slow corner from the flow's
own estimate (placement or global-route parasitics), and hold the worst at the fast corner. Area is the standard-cell
area without fill, taps or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Outcome
   * - S1
     - synthesis
     - 3b334fc
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - window depth 96 (Window depth from trial synthesis)
   * - P1
     - placement
     - 3b334fc
     - 0.0
     - 0.0
     - n/a
     - n/a
     - n/a
     - 9,104
     - met after repair, scan enable left unbuffered
   * - P3
     - placement
     - 0be75b7
     - 0.0
     - 0.0
     - n/a
     - 0 (trial)
     - n/a
     - 8,761
     - worst +83.8 ps (First placements)
   * - C1
     - clock tree
     - 0be75b7
     - -9.8
     - -9.8
     - -49.6
     - n/a
     - n/a
     - 10,611
     - trial, three faults of the stage found (Clock tree and hold)
   * - R1
     - global route
     - dbc6f58
     - 0.0
     - 0.0
     - +6.2
     - 0
     - n/a
     - 10,220
     - stopped before detailed routing, two position macros on a gated leaf
   * - N1
     - global route
     - 3b2781d
     - 0.0
     - 0.0
     - +7.3
     - 0
     - 13,644 after pass 3
     - 10,261
     - port registers on the free clock, detailed routing not converged at the end of the session (Routing of run N1)
   * - E1
     - clock tree
     - bc73677 with two settings changed
     - -23.8
     - -38.8
     - +7.6
     - n/a
     - n/a
     - 10,353
     - macro clocks one level up and density 0.50, worse, not kept (Routing of run N1)
   * - E2
     - clock tree
     - e2ab18e with the macro clocks on early tree nets
     - -69.0
     - -3,217.6
     - +3.8
     - n/a
     - n/a
     - 10,862
     - 18,443 hold buffers, worse, not kept (Clock tree and hold, trial E2)
   * - N2
     - global route
     - e2ab18e
     - 0.0
     - 0.0
     - +8.8
     - 0
     - 624 after pass 6
     - 10,304
     - frozen RTL, routing weighted away from M2 and M3, detailed routing converging slowly, stopped after pass 6 (Routing of run N2)
   * - N2b
     - sign-off
     - e2ab18e
     - -0.65
     - -0.65
     - -8.9
     - 0
     - 6,409 (three bounded passes)
     - 10,304
     - N2's global route routed in three passes and taken through the whole sign-off run (Whole sign-off run of N2b)
   * - N2b-ir
     - power and drop
     - working copy of 3c4d549 on N2b's layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,304
     - drop 2.45% on VDD and 2.11% on VSS with the macros at the specification's analysis power, pass (Drop with the specification's macro power)
   * - E3
     - clock tree
     - 3c4d549 with shift-mode hold first
     - -108.3
     - -10,291.4
     - +4.8
     - n/a
     - n/a
     - 9,989
     - RVT delay cells, 4,571 hold cells, a shift-mode delay cell on tri_ready, stopped (Run N3: RVT delay cells and a clock buffer for each macro)
   * - N3
     - global route
     - 3c4d549
     - 0.0
     - 0.0
     - +10.0
     - 0
     - 520 after pass 6, stopped
     - 10,025
     - 4,906 hold cells, macro clock buffers, denser M6 and M7 straps (Run N3: RVT delay cells and a clock buffer for each macro)
   * - E4
     - global route
     - 3c4d549 with partial blockages over the lane channels
     - -106.2
     - -1,471.6
     - +9.8
     - 0
     - n/a
     - 10,095
     - lane 0's channel emptied, west logic denser, setup lost, not kept (Routing of run N3, trial E4)
   * - E5
     - global route
     - 3c4d549 with one site of padding at every legalization
     - 0.0
     - 0.0
     - +9.7
     - 0
     - n/a
     - 10,028
     - fullest bins 5 to 11 points lower at no timing cost, not yet routed (Routing of run N3, trial E5)
   * - E6
     - routed repair
     - 3c4d549, then 6a3e439, on N2b's routed database
     - -4.8, then +13.8
     - n/a
     - -8.9, then +2.2
     - n/a
     - 2.8 million after one reroute pass with delay cells, stopped
     - 10,304
     - delay cells with rerouting broke the routing; swaps of the flavour alone repaired hold and setup without new wires (Routing of run N3, trial E6)
   * - E7
     - clock tree
     - 14ecbcc with BUFx4 and no wide spacing under the per-entry clock gates
     - -93.2
     - -8,508.3
     - +8.5
     - n/a
     - n/a
     - 9,895
     - gated registers clocked 27 ps later, a hold cell on ret_valid broke setup, not kept (Trials E7 and E7b)
   * - E7b
     - global route
     - 14ecbcc without wide spacing under the per-entry clock gates
     - 0.0
     - 0.0
     - +9.6
     - 0
     - 0 after pass 8 (25,632, 4,700, 4,368, 216, 6, 1, 1, 0)
     - 10,024
     - same timing as N4, routed clean in 1 h 43 min on 8 threads, kept in 296ce88; taken to sign-off as N5 (Trials E7 and E7b)
   * - N4
     - routed, final
     - 14ecbcc
     - -13.2 (routed, flow's extraction)
     - -152.0
     - +2.9 (routed)
     - 0
     - 867 after pass 4
     - 10,028
     - padding and bounded route; hold met by 14 RVT swaps, setup missed on ret_valid's 109-load net (Routing of run N4, Whole sign-off run of N4)
   * - N5
     - routed, final
     - E7b's working copy of 14ecbcc, repair and GDS of d81b16b
     - -2.9 (routed, flow's extraction)
     - n/a
     - +3.2 (routed)
     - 0
     - 0
     - 10,024
     - routing, DRC and LVS pass; setup -3.5 ps, slew at FF and port skew open (Whole sign-off run of N5)
   * - E8
     - placement
     - d81b16b with a fanout limit of 32
     - 0.0 (worst +2.1)
     - 0.0
     - n/a
     - n/a
     - n/a
     - 9,024
     - repair built BUFx2 chains, worst slack +2.1 ps against +100.7, not kept (Whole sign-off run of N5, trial E8)
   * - N6
     - sign-off
     - d7f64bc, make signoff from a clean checkout
     - -2.9 (routed, flow's extraction)
     - -13.6
     - +3.2 (routed)
     - 0
     - 0 after pass 8
     - 10,024
     - N5 to the digit in 2 h 18 min on 8 threads; SIGNOFF OPEN on setup, port skew and slew at FF (Run N6)
   * - E9
     - global route
     - 16ec05e (hold delay cells stepped down)
     - 0.0 (worst +6.1)
     - 0.0
     - +9.7
     - 0
     - n/a
     - 10,019
     - 78 delay cells stepped down, setup after the tree from -3.5 to +40.4 ps, kept (Trials E9 and E10)
   * - E10
     - global route
     - 2341986 (split of wide nets, scan ends, port register stages)
     - 0.0 (worst +10.0)
     - 0.0
     - +10.0
     - 0
     - n/a
     - 10,021
     - 42 nets split, 16 port registers behind one or two BUFx4 stages, kept; taken through make as N7 (Trials E9 and E10)
   * - N7
     - sign-off
     - 2341986, make signoff from a clean checkout
     - 0.0 (routed, flow's extraction, worst +65.3)
     - 0.0
     - +3.0 (routed)
     - 0
     - 0 after pass 9
     - 10,021
     - setup +63.6 ps, slew and port skew pass at sign-off; failed only on the three pending rows it cleared (Run N7)
   * - N8
     - sign-off
     - 34a31c3, make signoff in N7's build folder
     - 0.0 (routed, flow's extraction, worst +65.3)
     - 0.0
     - +3.0 (routed)
     - 0
     - 0 (N7's route)
     - 10,021
     - repair, final stage, GDS and sign-off redone: SIGNOFF PASS, 27 checks (Run N8: SIGNOFF PASS)
   * - E12
     - global route
     - 627fe7d
     - 0.0 (worst +7.0)
     - 0.0
     - +12.5
     - 0
     - n/a
     - 10,018
     - every hold delay cell sized in place after the tree (9,870 um2) and at global route, margin 15 ps; taken to N9 (Trial E12)
   * - E13
     - routed repair
     - 627fe7d, on N7's routed block, hold target 12 ps
     - 0.0 (routed, worst +65.8)
     - 0.0
     - +12.0 (routed)
     - n/a
     - 0 after each of three rounds
     - n/a
     - 1,153 RVT swaps, 36 delay cells timed in place, three rounds of reroute and extraction (Trial E13)
   * - N10
     - sign-off
     - d569e2f, make signoff from a clean checkout beside the lock
     - 0.0 (routed, flow's extraction, worst +47.1)
     - 0.0
     - +6.5 (routed)
     - 0
     - 0 after pass 8
     - 10,018
     - SIGNOFF PASS, 30 checks, lock and record compared, pending empty; 43 RVT swaps; 2 h 11 min on 8 threads (Run N10)
   * - N10 release
     - release run
     - d569e2f, on N10's build
     - 0.0 (as N10)
     - 0.0
     - +6.5 (as N10)
     - n/a
     - n/a
     - 10,018
     - SIGNOFF FAIL on faults: 21 of 23 caught, the clean copies of the two clock insertion faults had no SPEF file (Release run of N10's build)
   * - N11
     - sign-off
     - 513a082, make signoff from a clean checkout beside the lock (release 1.0)
     - 0.0 (routed, flow's extraction, worst +47.1)
     - 0.0
     - +6.5 (routed)
     - 0
     - 0 after pass 8
     - 10,018
     - SIGNOFF PASS, 30 checks, N10's figures to the digit; 2 h 18 min on 8 threads (Run N11)
   * - N11 release
     - release run
     - 513a082, on N11's build
     - 0.0 (as N11)
     - 0.0
     - +6.5 (as N11)
     - n/a
     - n/a
     - 10,018
     - SIGNOFF PASS, 31 checks, 23 of 23 faults caught, 30 min (Release run of N11's build)
   * - N12
     - sign-off
     - 22e6e36, make signoff from a clean checkout beside the lock (release 1.1)
     - 0.0 (routed, flow's extraction, worst +47.1)
     - 0.0
     - +6.5 (routed)
     - 0
     - 0 after pass 8
     - 10,018
     - SIGNOFF PASS, 30 checks, N11's figures and DEF; new views read back; 1 h 30 min on 8 threads (Run N12)
   * - N12 release
     - release run
     - 22e6e36, on N12's build
     - 0.0 (as N12)
     - 0.0
     - +6.5 (as N12)
     - n/a
     - n/a
     - 10,018
     - SIGNOFF PASS, 31 checks, 23 of 23 faults caught, 19 min (Release run of N12's build)
   * - E14
     - ECO stage
     - 22f8492 (trial scripts), on N11's routed block
     - -25.8 through the change (routed)
     - n/a
     - +116.8 through the change
     - n/a
     - 0
     - n/a
     - stopped by the stage's own timing check: a net reused on simulated values alone was unrelated (Functional ECO vcache_eco1)
   * - E15
     - ECO stage
     - 22f8492 (trial scripts), on N11's routed block
     - +148.8 through the change (routed; +144.6 at placement)
     - n/a
     - +62.6 through the change
     - n/a
     - 0 after pass 6
     - n/a
     - z3-proved patch, cells placed by their latest inputs; sign-off 28 passed, failed nets_rerouted (98 against 30) and record (Functional ECO vcache_eco1)
   * - E16
     - ECO stage
     - db5082d, on N11's routed block
     - +221.1 through the change (routed); block +47.2
     - n/a
     - +63.0 through the change; block +6.4
     - n/a
     - 0 after pass 6
     - 10,019
     - 12 cells added, 3 removed, 0 moved; sign-off 28 passed, failed nets_rerouted (96 against 30); own checks and views pass (Functional ECO vcache_eco1)
   * - N13
     - sign-off
     - 304524b, make signoff from a clean checkout beside the lock, frozen design and ECO
     - 0.0 (frozen, as N12); ECO +221.1 through the change
     - 0.0
     - +6.5 frozen; +6.4 ECO
     - 0
     - 0 (frozen after pass 8, ECO after pass 6)
     - 10,018 frozen; 10,019 ECO
     - frozen SIGNOFF PASS, 30 checks, N12's DEF; ECO SIGNOFF FAIL on nets_rerouted (96 against 30), 29 passed (Run N13)
   * - E19
     - ECO stage
     - 8570aa5 (trial script), on E16's placed database
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 after pass 3
     - n/a
     - touched nets routed with every other net held, patches at their exact offsets; only the touched nets changed (Functional ECO vcache_eco1)
   * - E20
     - ECO stage
     - 8570aa5, make eco1 and eco1-signoff in N13's build
     - +220.0 through the change (routed)
     - n/a
     - +63.0 through the change
     - n/a
     - 0 after pass 3
     - 10,019
     - 24 nets rerouted; sign-off failed routing alone: corner spacing on M3 against a held clock net that the router did not report (Functional ECO vcache_eco1)
   * - E21
     - ECO stage
     - trial script, on E16's placed database
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 after pass 8
     - n/a
     - the clock net freed in a second round; a short against another held net stayed, stopped (Functional ECO vcache_eco1)
   * - E22
     - ECO stage
     - trial script, on E16's placed database
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 after pass 3
     - n/a
     - guard on the held shapes' net: the route was unchanged and the check found the same violation, stopped (Functional ECO vcache_eco1)
   * - E23
     - ECO stage
     - trial script, on E16's placed database
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 after pass 3
     - n/a
     - guard on a net of its own: the router's check, in a session of its own, finds no violation on the touched nets (Functional ECO vcache_eco1)
   * - N14
     - sign-off
     - 8570aa5, make signoff from a clean checkout beside the lock
     - 0.0 (frozen, as N13)
     - 0.0
     - +6.5 frozen
     - 0
     - 0 (frozen after pass 8)
     - 10,018 frozen
     - frozen SIGNOFF PASS, 30 checks, DEF byte for byte N13's; stopped in the ECO's sign-off once E20 had shown its routing miss (Run N14)
   * - E25
     - ECO stage
     - 02db6f6, make eco1 in N13's build
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 after pass 3, each round
     - n/a
     - a guard added for a second route in the same session changed nothing; stopped (Functional ECO vcache_eco1)
   * - E26
     - ECO stage
     - fb8d2d0, make eco1 in N13's build
     - +220.0 through the change (routed)
     - n/a
     - +63.0 through the change
     - n/a
     - 0 after pass 3, each round
     - 10,019
     - trial rounds in sessions of their own: clean with one guard in round 2, and the stage's route with it clean; 24 nets rerouted (Functional ECO vcache_eco1)
   * - N18
     - sign-off
     - 547df15, make signoff from a clean checkout beside the lock, frozen design and ECO (release 1.2)
     - 0.0 (frozen, as N13); ECO +220.0 through the change
     - 0.0
     - +6.5 frozen; +6.5 ECO
     - 0
     - 0 (frozen after pass 8; ECO clean in round 2 and the stage's route)
     - 10,018 frozen; 10,019 ECO
     - frozen SIGNOFF PASS, 30 checks, N13's DEF; ECO SIGNOFF PASS, 30 checks, nets_rerouted 27; 2 h 19 min on 8 threads (Run N18)
   * - N18 release
     - release runs
     - 547df15, on N18's build
     - as N18
     - 0.0
     - as N18
     - n/a
     - n/a
     - as N18
     - SIGNOFF PASS vcache, 31 checks, 23 of 23 faults (27 min); SIGNOFF PASS vcache_eco1, 31 checks, 1 of 1 fault (17 min) (Release runs of N18's build)
   * - N19
     - routed
     - release 1.2's frozen design rebuilt on this machine by the flow of the commits before 10b4e31
     - 0.0 (as N12)
     - 0.0
     - +6.5 (as N12)
     - 0
     - 0
     - 10,018
     - frozen SIGNOFF PASS, 30 checks, 46.85 mW, drop 2.04%, as N12; final DEF sha256 cda0b22bb41faaa6d3c5f09af0a885d5be3507dcefcbebb7cf166358c259a9fe, the figure that release 1.3's frozen build is compared with
   * - G1
     - global route
     - 48e3054
     - -54.6
     - -1,314.3
     - +13.2
     - 0
     - n/a
     - 10,055
     - speed grade at 1.000 ns, the frozen flow unchanged: ret_valid's tree behind hold buffers (Speed grade vcache_1ghz)
   * - G2
     - global route
     - 10b4e31
     - +0.5
     - 0.0
     - +14.0
     - 0
     - n/a
     - 10,060
     - broadcast trees held from the first hold repair, setup recovered after it, 15 ps port lead, 40 ps at placement
   * - G2
     - sign-off
     - 10b4e31
     - +10.5
     - 0.0
     - +6.7
     - 0
     - 0
     - 10,060
     - SIGNOFF FAIL vcache_1ghz, 28 passed, clocks failed (72.8 ps clock slew at TT on 6 pins); drop bound 2.53% at the scaled macro power (Speed grade vcache_1ghz)
   * - G3
     - sign-off
     - 763e4f5, the routed ECO stage again on G2's routed database
     - +10.5
     - 0.0
     - +6.7
     - 0
     - 0
     - 10,060
     - one clock leaf split (41.2 ps clock slew at TT); SIGNOFF PASS vcache_1ghz, 30 checks; drop at the scaled macro power 2.32% from sign-off's own check; every own check of the grade passed (Speed grade vcache_1ghz, trial G3)
   * - N20
     - sign-off
     - 763e4f5, make signoff from a clean checkout beside the lock, all three designs; the checkout moved to 80d3fd0 before the grade's own checks
     - frozen +47.1; ECO +46.4; grade +3.1 (sign-off, SS)
     - 0.0
     - +6.5 frozen; +6.5 ECO; +6.5 grade
     - 0
     - 0
     - 10,018 frozen; 10,019 ECO; 10,062 grade
     - SIGNOFF PASS vcache, vcache_eco1 and vcache_1ghz, 30 checks each; frozen DEF N19's, ECO DEF equal to release 1.2's ECO stage run on N20's frozen database; grade own check scan_shift failed (chain 11 read one flop short), the other own checks passed; 4 h 54 min on 8 and 7 threads beside development runs (Speed grade vcache_1ghz, run N20)
   * - N20 release
     - release runs
     - 80d3fd0, on N20's build
     - as N20
     - 0.0
     - as N20
     - n/a
     - n/a
     - as N20
     - SIGNOFF PASS vcache, 31 checks; the runs of vcache_eco1 and vcache_1ghz had not ended when the machine stopped, and the build was lost with it
   * - N21
     - sign-off
     - a315d86, make signoff from a clean checkout beside the lock, all three designs (release 1.3)
     - frozen +47.1; ECO +46.4; grade +3.1 (sign-off, SS)
     - 0.0
     - +6.5 frozen; +6.5 ECO; +6.5 grade
     - 0
     - 0
     - 10,018 frozen; 10,019 ECO; 10,062 grade
     - SIGNOFF PASS vcache, vcache_eco1 and vcache_1ghz, 30 checks each; frozen DEF N19's and ECO DEF N20's, byte for byte; the grade repeated N20's figures; every own check and every views read-back passed; 2 h 31 min on 8 and 7 threads (Speed grade vcache_1ghz, run N21)
   * - N21 release
     - release runs
     - a315d86, on N21's build
     - as N21
     - 0.0
     - as N21
     - n/a
     - n/a
     - as N21
     - SIGNOFF PASS vcache, 31 checks, 23 of 23 faults (36 min); SIGNOFF PASS vcache_eco1, 31 checks, 1 of 1 fault (32 min); SIGNOFF PASS vcache_1ghz, 31 checks, 3 of 3 faults (43 min); side by side at -j 4, 4 and 3 (release 1.3)
   * - N22
     - routed
     - 547df15 (release 1.2), its own make signoff from a clean checkout on this machine, after N21
     - frozen +47.1 (sign-off, SS)
     - 0.0
     - +6.5 frozen
     - 0
     - 0
     - 10,018 frozen; 10,019 ECO
     - frozen SIGNOFF PASS, 30 checks; ECO SIGNOFF PASS, 30 checks; frozen and ECO final DEF files byte for byte N21's (sha256 cda0b22b... and f5264e1d...), so release 1.3's make signoff builds both as release 1.2's commit does
   * - N23
     - clock tree
     - 31884c8, make signoff from a clean checkout, both designs, the draw and batch mend and scan_en free in shift mode
     - 0.0 (900 MHz, after the tree)
     - 0.0
     - -9.9 in shift mode (900 MHz)
     - n/a
     - n/a
     - 9,951 (900 MHz)
     - stopped: the shift repair's setup margin kept it off the scan enable's paths, SE pins of lane 3 9.9 ps short (Draw numbers, batch idle count and scan enable timing)
   * - N24
     - clock tree
     - 6e92700, as N23 with the scan enable's own hold repair
     - 0.0 (900 MHz, after the tree)
     - 0.0
     - functional hold read infinite, shift hold +15.4 with the exceptions in place
     - n/a
     - n/a
     - n/a
     - stopped: the repair's false paths stayed after a second read of the SDC (Draw numbers, batch idle count and scan enable timing)
   * - N25
     - sign-off
     - ceafb50 to a4e5417, from a clean checkout; the routed repair run again at 2ac6ade, 6b6ab3e, ec0a02a (grade) and a4e5417 (900 MHz)
     - 900 MHz +11.8; grade +4.4 (sign-off, SS)
     - 0.0
     - 900 MHz -14.0; grade +6.5 (sign-off, FF)
     - 0
     - 0
     - 10,101 (900 MHz); 10,159 (grade)
     - SIGNOFF FAIL vcache, 26 passed, failed slack, clocks, goals (hold on 5 shift paths, 82.9 ps of clock slew on 136 draw-half pins); SIGNOFF FAIL vcache_1ghz, 28 passed, failed clocks (63.1 ps on 2 pins); the 900 MHz part's routed repair without delay cells after DRT-1231 (Draw numbers, batch idle count and scan enable timing)
   * - N26
     - sign-off
     - 9e59ef4, the grade's routed repair again from N25's routed database, splitting leaves from 45 ps
     - grade +4.4 (sign-off, SS)
     - 0.0
     - grade +6.3 (sign-off, FF)
     - 0
     - 0
     - 10,177 (grade)
     - 87 leaves split, 127 delay cells in three rounds, clock slew 57.5 ps at TT; SIGNOFF FAIL vcache_1ghz on the pending row left for N25's slew, then the sign-off run again without it (Draw numbers, batch idle count and scan enable timing, run N26)
   * - N27
     - sign-off
     - ce2cfe9, make signoff from a clean checkout, both designs from synthesis (8 and 7 threads)
     - 900 MHz +10.9; grade +4.4 (sign-off, SS)
     - 0.0
     - 900 MHz +6.6; grade +6.3 (sign-off, FF)
     - 0
     - 0
     - 10,137 (900 MHz); 10,177 (grade)
     - SIGNOFF FAIL vcache, 28 passed, failed clocks (63.7 ps at TT on 2 pins of a leaf split once before the first round routed the whole block again); SIGNOFF PASS vcache_1ghz, 29 passed, routed repair database byte for byte N26's, every own check and views read-back passed (Draw numbers, batch idle count and scan enable timing, run N27)
   * - N28
     - sign-off
     - 3c04bfe, the 900 MHz part's routed repair again from N27's routed database, reading the leaves again after the first round
     - 900 MHz +24.4 (sign-off, SS)
     - 0.0
     - 900 MHz +6.6 (sign-off, FF)
     - 0
     - 0
     - 10,146 (900 MHz)
     - SIGNOFF PASS vcache, 29 passed; 142 leaves split (28 of them in the second round), 120 delay cells in three rounds, 31 late swaps to SLVT, clock slew 41.4 ps at TT (Draw numbers, batch idle count and scan enable timing, run N28)
   * - N28 release
     - release run
     - 44911cb (release 1.4), on N28's build of the 900 MHz part and N27's of the grade
     - 900 MHz +24.4; grade +4.4 (as N28, N27)
     - 0.0
     - 900 MHz +6.6; grade +6.3 (as N28, N27)
     - 0
     - 0
     - 10,146 (900 MHz); 10,177 (grade)
     - SIGNOFF PASS vcache, 31 passed, 23 of 23 faults caught; SIGNOFF PASS vcache_1ghz, 31 passed, 3 of 3 faults caught; about 21 min each at -j 7, side by side (Draw numbers, batch idle count and scan enable timing, run N28)
   * - N29
     - sign-off
     - 65a76aa, make signoff from a clean checkout, both designs from synthesis (8 and 7 threads); its build inputs are release 1.4's (44911cb)
     - 900 MHz +24.4; grade +4.4 (sign-off, SS)
     - 0.0
     - 900 MHz +6.6; grade +6.3 (sign-off, FF)
     - 0
     - 0
     - 10,146 (900 MHz); 10,177 (grade)
     - SIGNOFF PASS vcache, 30 passed (record compared with N28's rows); SIGNOFF PASS vcache_1ghz, 30 passed; 142 leaves split, 120 delay cells in three rounds, 31 late swaps to SLVT, as N28; the grade's routed repair database byte for byte N26's; track and IR reports equal to N28's and N27's but for their first line; every own check and views read-back passed; 4 h 18 min (Draw numbers, batch idle count and scan enable timing, run N29)
