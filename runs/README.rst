====
Runs
====

Every run that decided something has a record beside this table. Timing is
at the SS corner with 5% derates and the specification's uncertainty, from
the flow constraints; before the clock tree the clocks are ideal. Cell counts
exclude the 24 SRAM macros.

signoff.csv is written by the sign-off command (signoff run --record) and
holds the main figures of the whole sign-off of run r015, the final
database, from a checkout of 199014a (copied from that checkout unchanged);
the sign-off's record check compares later runs with it. Runs r012 to r014
had whole sign-offs of their own; their figures are in their records.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit (RTL)
     - Stage reached
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
   * - `r001 <r001_first_synthesis.rst>`_
     - babf50f
     - synthesis, CORR_OFFSETS 16
     - 170,011
     - 36,879 (22,208 of cells)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
   * - `r002 <r002_corr8_placement.rst>`_
     - 77467bc
     - global and detailed placement, CORR_OFFSETS 8
     - 155,515 synthesized, 160,097 placed
     - 38,239 placed (23,218 of cells), core 67,418
     - -3.7 (core_clk)
     - -15.8
     - -7.8 (FF, ideal clocks)
     - 0 (global route from placement)
     - not routed
   * - `r003 <r003_ci_placement.rst>`_
     - 306c638
     - global and detailed placement, CORR_OFFSETS 8, committed configuration
     - 155,417 synthesized, 158,986 placed
     - 38,108 placed (23,087 of cells), core 71,644
     - -3.6 (core_clk)
     - -13.9
     - -6.0 (FF, ideal clocks)
     - 58 (global route from placement)
     - not routed
   * - `r004 <r004_tree_trials.rst>`_
     - 2a843f4 (RTL of e538703)
     - clock tree, four trials stopped or failed
     - not recorded
     - not recorded
     - -5,039.9 before repair (scan_en against the lane clocks)
     - -39,989,304 before repair
     - -531.7 before repair
     - not routed
     - not routed
   * - `r005 <r005_first_route.rst>`_
     - 3c3668e (RTL of e538703)
     - clock tree, global route, detailed route
     - 171,068 after the tree
     - 39,346 after the tree (24,325 of cells), core 71,644
     - +1.1 after the tree (placement parasitics); -243.8 at global route (global-route parasitics)
     - 0 after the tree; -60,511 at global route
     - -69.0 at global route (core_clk)
     - 0
     - see the record
   * - `r006 <r006_roots_grt_repair.rst>`_
     - a765447 (RTL of 2a60b85)
     - clock tree with the roots held, repair at global route, detailed route, GDS
     - 156,658 synthesized, 159,876 placed, 174,270 at global route
     - not recorded
     - -2.0 placed; 0 endpoints after the tree; -305.2 before and +1.7 after repair at global route
     - 0 at global route, after its repair
     - +15.0 at global route, after its repair (FF)
     - 0
     - 0 (1,517,940 um)
   * - `r007 <r007_frozen_rtl.rst>`_
     - a765447 flow, RTL frozen at 5c223ce
     - detailed route, GDS, whole sign-off in all modes
     - 160,734 placed, 175,273 routed
     - 23,258 of cells placed, 24,768 routed, core 71,644
     - -5.4 placed; +0.003 after the tree; +0.370 after repair at global route; -63.8 at sign-off
     - -1,377 at sign-off (95 endpoints)
     - +15.0 at global route (FF); -5.3 at sign-off (FF), -82.5 in shift (SS)
     - 0
     - 0 router violations, 0 in the DRC deck (1,532,826 um)
   * - `r008 <r008_closure_batch.rst>`_
     - 6086504 flow, RTL of 1b47e42
     - detailed route, GDS, sign-off groups timing, logic and gatesim
     - 157,298 synthesized, 162,421 placed
     - 23,538 of cells placed, core 71,644
     - +17.8 at global route (slow corner alone); -19.6 at sign-off
     - -66.3 at sign-off (5 endpoints)
     - -2.3 at sign-off (FF); -46.8 in shift (SS)
     - 0
     - 0 router violations (1,514,114 um)
   * - `r009 <r009_eco.rst>`_
     - 75c3816 ECO on r008
     - first ECO round: clock pin moves, repair in all modes, route of 740 nets
     - 403 cells new, resized or moved
     - not recorded
     - +10.9 before its route (flow); -62.3 on its own extraction
     - 0 before its route
     - +5.3 (flow, FF); -21.4 at sign-off (FF, SRAM data); shift +10.1 (flow)
     - 0
     - 0 router violations; LVS 5 of 7 in attempt 1, fixed in attempt 2
   * - `r010 <r010_eco_round2.rst>`_
     - bb11424 ECO on r009
     - second ECO round, whole sign-off (SIGNOFF FAIL: ir, slack, clocks, electrical)
     - 83 cells new, resized or moved
     - not recorded
     - +10.3 before its route (flow); -86.2 at sign-off (SS, 8 endpoints)
     - 0 before its route
     - +10.2 (flow); +10.4 at sign-off (FF); shift -10.0 (FF, 17 inputs)
     - 0
     - 0 router violations; LVS 7 of 7
   * - `r011 <r011_eco_round3.rst>`_
     - f5c1b98 ECO on r010
     - third ECO round with 32 tree buffers moved onto VDD straps, partial sign-off (slack, electrical, clocks, ir)
     - 48 cells new, resized or moved
     - not recorded
     - +11.0 before its route (flow); -62.2 at sign-off (SS, 11 endpoints)
     - 0 before its route
     - +10.2 (flow); -12.9 at sign-off (FF, one scan path); shift inputs pass
     - 0
     - 0 router violations; electrical, clocks and IR (VDD 1.92%) pass
   * - `r012 <r012_eco_round4.rst>`_
     - cc23186 ECO on r011
     - fourth ECO round with every changed net estimated, final database, whole sign-off (SIGNOFF FAIL: setup; ir, clocks and electrical only on stale pending rows); whole re-run at 9d0ac96 with the current rows: SIGNOFF OPEN (setup only)
     - 50 cells new, resized or moved
     - 25,289 of cells (sign-off)
     - +11.0 before its route (flow); -28.2 at sign-off (SS, 21 endpoints)
     - -263.3 at sign-off
     - -5.3 (flow, estimate); +1.2 at sign-off (shift, FF), every mode and corner passes
     - 0
     - 0 router violations; LVS 7 of 7, DRC 3 of 3, IR 1.92% on VDD
   * - `r013 <r013_eco_round5.rst>`_
     - cf8e1fb ECO on r012
     - fifth ECO round, one repair step a session, changed nets estimated with the wire scaled by 1.25, whole sign-off (SIGNOFF OPEN: setup only; not taken as the final database)
     - 129 cells new, resized or moved
     - not recorded
     - -17.2 before its route (flow, estimate); -34.7 on the flow's extraction; -32.6 at sign-off (SS, 8 endpoints)
     - -95.8 at sign-off
     - +10.1 (flow, estimate); +1.0 at sign-off (shift, FF), every mode and corner passes
     - 0
     - 0 router violations; 304 nets touched (0.17%)
   * - `r014 <r014_eco_rounds7_8.rst>`_
     - 847b318 ECO on r012
     - seventh round (repeaters moved onto their nets) and eighth (SLVT swaps, no wire changed), final database until r015, whole sign-off at c4039a4: SIGNOFF PASS
     - 8 cells moved, 29 swapped
     - 25,289 of cells (sign-off)
     - -20.9 after the moves, +7.3 after the swaps (flow's extraction); +9.0 at sign-off (SS)
     - 0 at sign-off
     - +1.3 at sign-off (shift, FF), every mode and corner passes
     - 0
     - 0 router violations; 18 nets touched (0.01%); LVS 7 of 7, DRC 3 of 3, IR 1.92% on VDD
   * - `r015 <r015_clock_tail.rst>`_
     - f0f4e47, 199014a ECO on r014
     - ninth round (two clock branch buffers moved to their leaves) and tenth (hold, slew and shift hold repair), final database, whole sign-off at 199014a: SIGNOFF PASS
     - 2 buffers moved, 33 cells added
     - 25,292 of cells (sign-off)
     - +7.35 on the flow's extraction; +9.0 at sign-off (SS)
     - 0 at sign-off
     - +3.6 at sign-off (shift, FF), every mode and corner passes
     - 0
     - 0 router violations; 4 and 68 nets touched (0.00%, 0.04%); LVS 7 of 7, DRC 3 of 3, IR 1.92% on VDD; clock skew passes, core_clk insertion 402.7 ps
   * - `r016 <r016_release_checks.rst>`_
     - 517b656 (clock report); database of r015
     - the clock report with scan_clk in shift, the release run (SIGNOFF PASS, 28 passed) and a clean-checkout make signoff on r015 (the final database rebuilt byte for byte; one make signoff at 1f30629: SIGNOFF PASS with 28 passed, own checks pass but the clock report); no new database
     - as r015
     - as r015
     - as r015
     - as r015
     - as r015
     - as r015
     - scan_clk skew in shift 226.9 ps at SS and 191.8 ps at FF (limit 80), fails
   * - `r017 <r017_scan_clk_balance.rst>`_
     - 758270c; database of r015
     - five ECO rounds for scan_clk skew in shift (lane_clk_b tail moves, early-leaf Vt, scan_clk chains, trim, Vt of scan_clk-only cells, hold repair); not yet the final database
     - as r015 plus 2 moved and 18 Vt-swapped clock buffers, 13 chain cells and 136 hold and delay cells
     - as r015 plus the rounds' cells
     - setup passes at sign-off in every mode (part of the sign-off, fifteenth round)
     - 0
     - -27.8 at sign-off (shift, SS, one endpoint: scan_in[13] into lane pair B's tree); every other hold item passes
     - 0 router violations
     - DRC 3 of 3 and LVS 7 of 7 at sign-off; scan_clk skew 74.7 ps at SS and 73.5 ps at FF (passes), core_clk insertion 402.7 ps still fails
   * - `r018 <r018_rebuild.rst>`_
     - clone of 153ec57 brought forward to 0ad9615; no new database
     - make signoff from an empty build folder on a new machine, to rebuild r015; stopped after the second ECO round's route (see the record), detailed routing killed once for memory and finished with a swap file
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - 0 router violations in detailed routing (1,514,114 um, as r008) and in the first two ECO rounds (740 and 139 nets touched, as before); make eco3 to make eco10 and the sign-off not rebuilt
   * - `r019 <r019_receive_repairs.rst>`_
     - flow of e8b1c0c, RTL of f0f05a1 (the six repairs)
     - synthesis to global route from an empty build folder; hold repair at global route not finished, not routed (see the record)
     - 161,890 synthesized, 167,915 placed
     - 24,367 of cells placed, core 71,644
     - -32.7 after placement; +16.1 after setup repair at global route (slow corner of the flow's sessions)
     - -1,737.5 after placement
     - -223.3 at global route after 200 hold repair iterations (SRAM inputs of port 3's LLID table); tree stage core_clk skew 98.4 ps at SS
     - 0 (global route)
     - not routed
   * - `r020 <r020_clock_split.rst>`_
     - flow of 167ccfa to the finishing stage, ECO rounds of 9d1f5d3; RTL of f0f05a1
     - tree stage again with core_clk leaf parent nets split at the SRAM columns; global route (overflow 0), detailed routing (0 violations, 1,590,482 um), finishing stage, whole sign-off of the finished database; first ECO round (IR step, repair, shift hold, ECO route); second round (partial sign-off); whole sign-off of the finished database SIGNOFF FAIL, 25 passed; third round (clock net splits, fine shift hold); fourth round whole sign-off SIGNOFF FAIL, 26 passed (setup -2.3 ps, clock slew 61.7 ps at 2 pins); fifth round (one Vt swap) whole sign-off SIGNOFF FAIL, 27 passed, failed: clocks (clock slew at the same 2 pins), setup +7.0 ps, hold +10.1 ps
     - as r019 at placement; 14 split buffers and 5,002 hold buffers at the tree stage
     - not read
     - sign-off of the finished database: -68.1 at SS (67 endpoints); first ECO round on its extraction: -91.8; second round (partial sign-off): -2.6 (1 endpoint)
     - not read
     - sign-off of the finished database: -10.1 at FF functional, -48.7 at FF shift; first ECO round on its extraction: -85.9 (u_fifo0 SRAM data inputs); second round (partial sign-off): -13.8 at FF in shift (9 endpoints)
     - 0 (global route)
     - 0 router violations (route and ECO route)
   * - `r021 <r021_fifo_pointer.rst>`_
     - flow of r020 (86cab5e); second run flow of bd0b22a and b3324dc; RTL of aa078dd
     - synthesis, floorplan, placement, tree stage (clock split, hold and shift hold), global route with design and setup repair; first run: stopped in the hold repair; second run: global-route stage finished (setup and hold repair as separate calls, hold repair twice), detailed routing started on 12 threads and not finished
     - 161,603 synthesized, 166,947 placed (both runs)
     - not read
     - +0.153 at the tree stage; -189.2 at global route before setup repair, +49.9 after (margin 50, 2 endpoints inside it)
     - not read
     - tree stage -0.83 (one scan input); global route -83.5 before hold repair, -11.29 after (u_fifo0.rd_gray[0]/SI, made to fail by the setup repair's upsizing of its launching register; second run: 1 endpoint left)
     - 0 (global route, 1,924,412 um)
     - not routed
