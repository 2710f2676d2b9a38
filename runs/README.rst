Runs
====

Each row is a flow run that decided something. Timing is at SS with 5% OCV and
the specification's uncertainty, with ideal clocks up to placement and the
built tree after it; hold is at FF. Area is placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area and notes
   * - tile-p1
     - 464f946
     - placed
     - -36.0
     - -756
     - +1.9
     - not run
     - n/a
     - 6,821 um2, 55%, 5:1
   * - tile-p2a
     - 3383a34
     - placed
     - -104.1
     - -130,787
     - +2.0
     - not run
     - n/a
     - 6,900 um2, 54%, 5:1
   * - tile-p2
     - 06727e8
     - placed
     - -9.7
     - -47.6
     - +1.9
     - not run
     - n/a
     - 6,813 um2, 54%, 5:1
   * - top-p1
     - 540f7bc
     - placed, trial global route
     - +4.5
     - 0
     - +15.9
     - 38
     - n/a
     - 10,593 um2, strip 2,096 x 176 um
   * - tile-p3
     - 540f7bc
     - failed in global placement
     -
     -
     -
     -
     -
     - 4.2:1 trial
   * - tile-p4
     - 053d740
     - placed
     - -19.7
     - -89.3
     - +1.9
     - not run
     - n/a
     - 4.5:1, 244.2 x 54.3 um
   * - tile-p4b
     - 039fae3
     - failed in global placement
     -
     -
     -
     -
     -
     - densities 0.60, 0.58 and 0.66
   * - tile-c1
     - 2e7f3b3
     - clock tree, and two trials
     - -141.6
     - -96,528
     - -56.6
     - not run
     - n/a
     - tile-p4's placement; clock gates at link inputs
   * - tile-r1
     - 21d3211
     - global route; detailed route running
     - -34.0 (SE pins)
     - -16,363
     - -40.9
     - 0
     - 22,938 after the first pass
     - 53.6% placed; no scan chains (placement read the unstitched database)
   * - tile-r2
     - 608e7e7
     - detailed route converged, extracted; timing read with the constraints of 3a38639
     - -29.1 (routed, extracted)
     - -1,595
     - -7.6 (SS, sign-off's timing group, at scan_in)
     - 0
     - 0 after 8 iterations (20,415 after the first)
     - 53.6% placed, +7.1% area in hold buffers at the tree; M2 reserved 0.5, M3 0.4
   * - tile-r3
     - 3a38639
     - global route
     - -22.3 (one clock-gate ENA)
     - -46.9
     - +7.95
     - 0
     - not routed
     - link registers in a strip at their pins; +6.6% area in hold buffers at the tree
   * - tile-r4
     - d3042ef
     - routed, extracted, GDS, full sign-off run (FAIL, items in the pending list)
     - -30.6 (global route -20.8)
     - -267 (sign-off: 32 endpoints)
     - +4.1 (FF), +6.9 (SS)
     - 0
     - router 0; sign-off's routing rule check 24,866 and DRC 11,453 markers, both passing once the final stage wrote the database ahead of extraction (c78c05c)
     - 7,480 um2, 59.4% final; chains walked leaf by leaf after the tree: +3.1% area in hold buffers
   * - top-r4
     - 21ec033, c78c05c, f100b1c
     - routed (94 violations), extracted, GDS, sign-off run (stopped for memory in IR, routing and DRC; the rest fails on items in the pending list)
     - -923.6 (after the tree -85.8)
     - -836,852
     - -95.3 (FF)
     - 35
     - 94 after iteration 4 (first attempt killed for memory in iteration 5)
     - 51,840 placed cells, 9,929 um2; views from tile-r4's routed database
   * - tile-r5
     - c78c05c, b7398e4
     - routed, extracted, GDS, sign-off
     - -46.2
     - -850
     - +3.5
     - 0
     - 0 (router); sign-off DRC and routing pass
     - 7,722 um2 final, 61.3%; cluster inputs held 50 ps: 6,216 hold buffers at the tree (+6.2%); IR 0.424%
   * - top-r5t
     - 25bffd4, then 4bd942a
     - trial global route on tile-r5's tree views
     - -967.5, then -953.8
     - -931,255, then -724,412
     - -104.8, then -20.4
     - 26, then 17
     - n/a
     - clock nets moved from M4 at minimum width to M5 to M7 at twice the width and spacing
   * - top-r5
     - 4bd942a
     - routed (4 iterations), extracted, GDS; no sign-off run
     - -918.4
     - -887,422
     - -20.0
     - 11
     - 685 after iteration 4, 654 of them Rect Only on M5 (clock rule)
     - tiles 4.32 um above the edge, scan-port gates in the RTL, clock nets on M5 to M7 at 2x; views of tile-r5
   * - tile-r6a
     - working tree before 66433a7
     - global route; stopped in detailed route
     - -9.66
     - -71.1
     - +6.0
     - 0
     - n/a
     - repair_timing -hold with scan_en low and HB cells, then the pin repair; a first trial with scan_en free read -187.0 ps
   * - tile-r6
     - 66433a7
     - routed, extracted, GDS, sign-off
     - -18.6
     - -222.5
     - +2.4
     - 0
     - 0 (router); sign-off DRC and routing pass
     - 7,505 um2 final, 55.1%; hold at the pins (3,287 cells at the tree); IR 0.511%; GRT -4.95 ps
   * - top-r6e
     - 66433a7
     - three trial global routes on views of tile-r6's placement
     - -987.9, -929.6, -350.2 (six-pitch)
     - see record
     - n/a
     - 20, 18, 1,309,376
     - n/a
     - as top-r5, resistance-aware, six-pitch nets on the clock layer range
   * - top-r6
     - 66433a7 (route run again to its end at 0b12395)
     - routed (4 iterations), extracted, GDS; sign-off stopped by the kernel before routing, DRC and LVS
     - -812.8
     - -773,482
     - +5.3
     - 5
     - 3 after iteration 4 (Rect Only on M6); first attempt stopped in iteration 2
     - die 2,061.6 x 185.5 um; tile pins within 27.2 ps extracted; views of tile-r6; GRT -782.4
   * - top-r7 trial
     - d43003a
     - global route from top-r6's tree
     - -847.9
     - -655,534
     - -12.7
     - 4
     - n/a
     - clock rule at the layers' own width on M6 and M7; not kept
   * - tile-r7 trials
     - d43003a, 3e6ba97
     - global route
     - -14.04, -15.20
     - -79.3, -72.4
     - +5.61, -7.72
     - 0
     - n/a
     - BUFx16f tree and balanced gates; BUFx24 tree and balanced gates
   * - tile-r7
     - c8b0a4d, ECO 475e46a
     - routed, extracted, GDS, threshold-voltage ECO, sign-off (OPEN: port skew)
     - +0.4 (-5.1 before the ECO)
     - 0 (-21.5 before)
     - +2.0
     - 0
     - 0 (router); sign-off routing, DRC and LVS pass
     - 7,642 um2, 56.0%; IR 0.408%; useful skew 30 + 76 buffers; GRT -10.37 ps
   * - tile-r8
     - 548581e, ECO f659809
     - routed, extracted, GDS, threshold-voltage ECO, sign-off (PASS)
     - +2.5 (-14.6 before the ECO)
     - 0
     - +2.9 (+0.2 before)
     - 0
     - 0 (router); sign-off routing, DRC and LVS pass
     - 7,586 um2, 55.6%; IR 0.400%; port skew 42.7 ps; useful skew 19 + 28 buffers; GRT -5.92 ps
   * - top-r8 trial
     - bee3703 (in steps)
     - tree and global route on tile-r6's views
     - -813.1 (links)
     - -718,136
     - +11.4
     - 34
     - n/a
     - APB pins and register region tried step by step; enables' decode from -588 to +378 ps after the tree
   * - top-r8
     - e8fcdb7 (tile-r8)
     - routed, extracted, GDS, sign-off (icn_top_r8b complete, SIGNOFF FAIL; not signed off), rerouting ECO
     - -778.1 (links)
     - -694,680
     - +7.4
     - 5
     - 2 (router: one short); sign-off routing and LVS fail only on the short, DRC passes; after the rerouting ECO 0, and sign-off routing and LVS pass (icn_top_r8e)
     - 53,186 cells, 10,297 um2; APB request path +314.0 ps; IR 3.31% and 3.43%; clocks pass
   * - bench-r9
     - 0f50105, 3f8454d
     - bench on the link-stage RTL (sign-off's bench check)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - latency 7 and 7, rates 0.6365 and 0.3085; test=hotspot 1,765 cycles against the bench's 1,120; a variant tried and not adopted (bench_r9c)
   * - tile-r9
     - 0f50105, 6283316
     - routed, extracted, GDS, sign-off (icn_tile_r9 complete, SIGNOFF FAIL)
     - -5.4 (7 endpoints)
     - -15.7
     - -4.1
     - 0
     - 0 (router and sign-off's routing check); DRC and LVS pass
     - 8,445 um2, 56%, 268.1 x 59.4 um at 4.51:1; IR 0.384%; port skew 33.2 ps
   * - tile-r9e
     - 989dc0c
     - threshold-voltage ECO again on tile-r9's routed database (10 ps margin, hold on data path and capture clock), GDS, sign-off (icn_tile_r9e complete, SIGNOFF OPEN)
     - +0.4
     - 0
     - +2.1
     - 0
     - 0; routing, DRC and LVS pass
     - 92 cells to SLVT; 23 checks pass, open only on the hot-spot run's rows
   * - top-r9 trial
     - af20d73, 0496bb1 (in steps)
     - placement, tree and global route on tile-r8's views (icn_top9, icn_top9b)
     - +9.2 at placement, -25.8 after the tree, -513.5 at global route
     - -597.6 (tree)
     - -30.8 (tree)
     - 14
     - n/a
     - 67,913 cells, 49,103 repeaters; link-skew -38.5 to +55.6 ps at SS after the tree
   * - top-r9
     - 0496bb1 (tile-r9)
     - placement, tree and global route (icn_top9r)
     - +12.1 at placement, -31.8 after the tree, -345.6 at global route
     - -37,031 (global route)
     - -13.5
     - 16
     - n/a
     - 71,765 cells, 52,879 repeaters, die 2,182.2 x 191.2 um; three-pitch half links 950 ps with 41% of their wire on M2
   * - top-r9 layer trials
     - 0496bb1 and trial scripts
     - global route on top-r9's tree with the six-pitch halves steered to M5 to M7 (icn_top9t)
     - -438.6 at global route
     - -10,746
     - -22.5
     - 1,469,556 (M6 1,469,171)
     - n/a
     - signal type CLOCK had no effect (1,028 clock nets); a clock of the route's own put the halves 98% on M6 (486 ps, +226.6 ps) and overflowed M6
   * - top-r10
     - 462bb69
     - placement and tree on tile-r9e's views with interleaved lanes and the tiles' mean as the branch target (icn_top10); two global routes
     - -15.9 after the tree; -374.1 at global route (forced M6)
     - -297 (tree)
     - -32.3 (tree)
     - 832,605 with forced M6; the router's own route stopped after 81 min without converging
     - n/a
     - top registers 5.9 ps after the tiles' registers (top-r9: 19.0 ps); lanes reverted in 9cde15d
   * - top-r10 tree again
     - cd3efc4
     - placement and tree with the lanes in bands, the tiles' mean as the branch target and the pin-based hold repair (icn_top10)
     - -14.3 after the tree
     - -67.7
     - +8.2
     - not run
     - n/a
     - 19 hold cells at the failing pins; top registers 0.5 ps after the tiles'
   * - top-r9 detailed route
     - 0496bb1 (stage command at 12 threads, cap 10 iterations)
     - detailed route of top-r9's global route (icn_top9r); stopped in iteration 1
     - n/a
     - n/a
     - n/a
     - 16 (global route)
     - 31,308 after iteration 0; 20,098 at 40% of iteration 1
     - stopped after 2 hours for the session's last checks
   * - tile-r9e release
     - 8e2ea68
     - ``signoff run --release`` on tile-r9e (icn_tile_r9e_release)
     - +0.4
     - 0
     - +2.1
     - 0
     - 0
     - SIGNOFF FAIL: 24 checks pass; bench, coverage, mutants, gatesim fail on the hot-spot run
   * - top-r11
     - 19c8fc0, df4687b
     - floorplan with lanes by span (die 2,182.2 x 225.2 um), placement, tree, global route and the threshold-voltage repair on tile-r9e's views (icn_top11)
     - +13.1 at placement (ideal); -68.6 after the tree; -162.0 at global route; -141.2 after the repair
     - -897 (tree); -30,969 (global route); -9,583 (repair)
     - +8.0 (tree); -0.8 (global route)
     - 0
     - n/a
     - six-pitch halves still 48% on M2 (873 ps) with M4 and M6 at 38% and 28% of their resources; 3,143 swaps to SLVT, 3.9% of cells
   * - top-r11 layer routes
     - 19c8fc0 and trial scripts
     - global routes on top-r11's tree with M2 at 0.5 over the die (icn_top11m) and at 0.9 in the long lanes' rows (icn_top11r)
     - n/a
     - n/a
     - n/a
     - not finished: overflow passes still running after 84 and 68 minutes
     - n/a
     - stopped for the detailed route
   * - top-r11 detailed route
     - df4687b (stage command at 14 threads, cap 8 iterations)
     - detailed route of top-r11's repaired global route (icn_top11); stopped at 50% of iteration 0
     - n/a
     - n/a
     - n/a
     - 0 (global route)
     - 22,904 at 50% of iteration 0 (29 minutes, 35.6 GB)
     - stopped for the layer trials; top-r9's iteration 0 ended at 31,308
   * - top-r11 clock-layer routes
     - 418f1cd (c6); trial script (c64)
     - global routes on top-r11's tree with the long halves on a clock of the route's own and the clock layers opened to M4 to M7: six-pitch halves only (icn_top11c6), four- and six-pitch (icn_top11c64); then the repair stage
     - c6: -39.4 at global route, +5.1 after the repair; c64: -88.0 and -67.9
     - c6: -145, then 0; c64: -852, then -534
     - c6 -1.0; c64 -0.7
     - 0 and 0
     - n/a
     - c6 six-pitch halves 1%/36%/63% on M2/M4/M6, worst 553 ps (+171.4); c6 is the committed global route
   * - top-r11 detailed route and final
     - 418f1cd (route), 3c09513 (final, ``TOP_VT_ECO=0``)
     - detailed route of icn_top11c6's repaired route at 14 threads (ten iterations, 3 h 37 min, 40.9 GB), then extraction and GDS; threshold-voltage ECO tried in a copy (icn_top11c6v): crashed in the timer at -168.5 / -37.3
     - -173.5 extracted (reset path to the configuration pipelines; six-pitch halves -120.3)
     - -11,911
     - -44.8 (TNS -11,646)
     - n/a
     - 0 (44,799 after iteration 0, 3,816, 2,535, 401, 147, 58, 13, 12, 12, 0)
     - extracted: tile clock pins spread 80.0 ps at SS (5.9 after the tree); six-pitch halves worst 753 ps (553 at global route); 423 slew pins over 320 ps; picture ``top-r11-route.png``
   * - top-r3
     - d3042ef, bf03a9f
     - global route; detailed route to 771 violations in 3 iterations, lost at fill (DPL-0050)
     - see record
     -
     - -64.6 (38 SI endpoints, before hold repair was dropped)
     - 26
     - 771 after 3 router iterations (capped)
     - 51,850 placed cells, 46,699 of them spine repeaters; views from tile-r3's tree
   * - top-c1
     - 0f2f10a
     - clock tree; trial global route
     - -114.2
     - -37,900
     - -73.5
     - 1,280,626 (trial)
     -
     - six-pitch links routed as clock nets in the trial
   * - bench-r10
     - 4666129, 0c380be
     - bench and mutants on the token RTL (sign-off's function checks, function_r10 to function_r12)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - latency 7 and 7, rates 0.6365 and 0.316; every wait on enabled paths within 859 cycles (hot spot 236, spin 469, sustained 473, two disabled banks 405 and 825 after the enables); coverage pass; mutants 29 of 30 and 19 of 20
   * - bench-r11
     - ae0a3e5
     - enable map in the enable run (sign-off's function checks, function_r13)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every switch output disabled once beside enabled ones; fails on a stage-2 enable of an odd tile taken from the wrong bit; coverage 100%; mutants 29 of 30 and 19 of 20; two disabled banks 389 and 753 after the enables
   * - tile-r10
     - 4666129
     - routed, extracted, threshold-voltage ECO (no sign-off)
     - -9.4
     - n/a
     - +2.4
     - n/a
     - 0 after seven iterations (2 h 59 min)
     - 46,872 cells at synthesis, 270.0 x 60.2 um; the long-link return inputs to the nack registers miss setup, -33.9 ps before the ECO
   * - tile-r10e
     - 25c8f65
     - tile-r10's routed database through the skew and spread ECO (hold margin 4 ps), final stage and sign-off (icn_tile_r10e)
     - +6.9
     - 0
     - +3.8
     - n/a
     - router's markers 953, then 854 (3 shorts, 1 cut short on new hold nets)
     - nack registers clocked later by a BUFx2 SLVT each, a BUFx24 leaf moved off a shared rail; VSS drop 0.451%, VDD 0.476%; LVS and routing fail on two shorts
   * - tile-r10h
     - 8e18565
     - tile-r10's routed database through the skew and spread ECO (hold only where it would fail), final stage and sign-off (icn_tile_r10h)
     - +6.9
     - 0
     - +1.3
     - n/a
     - router's markers 901, then 850 (metal spacing); sign-off's routing, DRC and LVS pass
     - SIGNOFF PASS, 28 checks; VDD 0.476%, VSS 0.451%, 42.80 mW; gate-level simulation 24 of 24
   * - top-r12
     - 25c8f65
     - the token RTL's top on tile-r10's views, to the repair stage after global route (icn_top12)
     - +3.5
     - 0
     - -0.03
     - 0
     - not run
     - 72,823 placed cells, 53,740 spine repeaters, 14,172 um2; -81.2 ps after the tree; worst six-pitch half 544 ps at global route; detailed route stopped in its second iteration (38,642 violations after the first)
   * - top-r13
     - 247e326, 6919579
     - the token RTL's top on tile-r10h's views with six-pitch lanes of 34 rows, the trunk band, the reset tree's edit and the tiles' clock delay, to global route and its repair (icn_top13); the six-pitch halves' spacing rule dropped
     - -23.9
     - -3,981
     - +6.1
     - global route: no overflow, setup -22.7 ps, hold -10.9 ps after repair; detailed route with the spacing rule stopped (first tenth of iteration 0 not reached in 60 min), not run without it
     - not run
     - 76,601 placed cells, 57,379 spine repeaters, 15,346 um2, die 2,196.3 x 263.8 um; +12.0 ps at placement; link stages' clocks within 29.5 ps at SS
   * - tile-r10i
     - f6299a8
     - tile-r10h's routed database through the new hold stage, cluster inputs held 70 ps (guard 10 ps, margin 1 ps, two full router passes), final stage and a partial sign-off (icn_tile_r10i_layout)
     - -26.0
     - n/a
     - -2.0
     - n/a
     - router 2,211, then 1,001; sign-off: 15 of 19 routing rules fail, 51 LVS shorts
     - 853 hold cells; setup miss behind two stacked hold cells on core_req_valid[5]; electrical passes
   * - tile-r10j
     - 403f994
     - the token RTL's tile from synthesis with the cluster inputs held 70 ps from the tree stage on, through the skew and hold stages, final stage and sign-off (icn_tile_r10j)
     - +6.1
     - 0
     - +3.1
     - 0
     - router 0 after eight iterations; skew and hold stages' markers 827 and 830; sign-off's routing, DRC and LVS pass
     - SIGNOFF PASS, 28 checks; 4,342 hold cells at the tree, 2 in the hold stage; VDD 0.474%, VSS 0.458%, 43.43 mW; gate-level simulation 24 of 24
   * - top-r14
     - 8994cb8, 403f994, 32e1c0a
     - top-r13's flow on tile-r10j's views, to global route and its repair stage with the reset repeater (icn_top14); detailed route started
     - -25.2
     - -14,794
     - +0.4
     - global route: no overflow; after the repair stage with one reset repeater setup +0.3 ps, hold +7.2 ps (swaps alone: -18.6 ps on u_tile_7/rst_n)
     - not run
     - 76,892 placed cells, 57,379 spine repeaters, 15,409 um2; +4.9 ps at placement; hold at the cluster inputs met
   * - tile-r10k
     - 4df7296
     - tile-r10j built again from synthesis with the committed flow (icn_tile10k), through the final stage and sign-off (icn_tile_r10k)
     - +6.1
     - 0
     - +3.1
     - 0
     - router 0 after eight iterations (24,847, 5,208, 4,364, 251, 19, 7, 7, 0); sign-off's routing, DRC and LVS pass
     - SIGNOFF PASS, 28 checks; every figure tile-r10j's
   * - route-steps
     - 4df7296
     - trial on tile-r10k's global route: going on from a database written after the router's first iteration, by a single router step and by a whole second router run
     - n/a
     - n/a
     - n/a
     - n/a
     - step: the router's count reads 0 where 24,847 stood; second run: DRT-1231 in its first iteration
     - the top's route stage runs in one piece again (fd1f85d)
   * - top-r15
     - 4df7296, fd1f85d
     - top-r14's flow built again on tile-r10k's views, to global route and its repair stage (icn_top15); detailed route started in one piece and stopped in its pin access
     - -25.2
     - -14,794
     - +0.4
     - global route: no overflow; -91.7 ps; after the repair stage with one reset repeater setup -1.1 ps (TNS -2.0 ps), hold +7.2 ps
     - not run
     - 76,892 placed cells, placement picture equal to top-r14's; hold at the cluster inputs met

Records: :doc:`tile-p1`, :doc:`tile-p2`, :doc:`top-p1`, :doc:`tile-p3`,
:doc:`tile-p4`, :doc:`tile-c1`, :doc:`tile-r1`, :doc:`tile-r2`, :doc:`top-c1`,
:doc:`tile-r3`, :doc:`tile-r4`, :doc:`top-r3`, :doc:`top-r4`, :doc:`tile-r5`,
:doc:`top-r5`, :doc:`top-r6e`, :doc:`tile-r6`, :doc:`top-r6`, :doc:`tile-r7`,
:doc:`tile-r8`, :doc:`top-r8`, :doc:`bench-r9`, :doc:`tile-r9`, :doc:`top-r9`,
:doc:`top-r10`, :doc:`top-r11`, :doc:`bench-r10`, :doc:`tile-r10`, :doc:`tile-r10e`,
:doc:`top-r12`, :doc:`top-r13`, :doc:`tile-r10i`, :doc:`tile-r10j`, :doc:`top-r14`,
:doc:`bench-r11`, :doc:`tile-r10k`, :doc:`route-steps`, :doc:`top-r15`,
:doc:`release`.

The supply check of the floorplan script failed on its first run in CI
(10,996 supply pins of repair buffers without their supply net on the tile's
globally placed database). The placement stages of both levels now connect
new cells to the supplies before writing, and the check then passed with 0
loose pins. The top's placement of top-p1 predates that fix.
