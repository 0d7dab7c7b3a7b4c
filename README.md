# brx

`brx` is the dual-rate 10G-EPON upstream burst receiver and MPCP engine for four OLT ports. Each
lane takes 64b/66b words at 10.3125 Gb/s or 8b/10b code groups at 1.25 Gb/s, set per lane pair,
finds the burst, loops its FEC codewords through the neighbouring RS(255,223) decoder, checks every
frame's CRC-32 and LLID, and sends good frames north on one 64-bit port at 1 GHz. REPORT frames are
consumed and their queue state goes to the grant allocator; a checker per port times every burst
against its grant schedule. The block is written in SystemVerilog and implemented flat in ASAP7 at
core_clk = 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl stages, with 24 SRAM macros
and about 161,600 synthesized cells in run r021 (the plan's 50,000 is corrected to about 155,000
at CORR_OFFSETS = 8). The block is **not signed off**.

The current RTL (commits 884ce5d and aa078dd) mends four faults of the RTL of f0f05a1: a good 10G
frame lost after a lone 0x33 start block, a table command completed with an old access's result
after ring_rst_n with both pair resets, a window end that ended a burst timed against no grant (after
eight such bursts, or after a pair reset), and lane FIFOs read before they were written when the
core reset is released first at power-up. Each has a bench check that fails on the RTL of f0f05a1
and passes on the current RTL (doc/verification.rst), and the bench passes 19 of 19 items on it.
The four-state reset run passes on its synthesized netlist. Its layout, run r021
(runs/r021_fifo_pointer.rst, flow of b3324dc), has finished the global-route stage: no overflow,
setup +49.9 ps after repair (margin 50 ps), and hold met within its 15 ps margin everywhere but at
one scan input, u_fifo0.rd_gray[0]/SI at -11.29 ps, whose launching register the stage's setup
repair upsized. Detailed routing of it was started on 12 threads and did not finish within the
session that started it (7,875 violations after its second iteration), so no routed database of
the current RTL exists; it has not been routed, closed by ECO or signed off. On the global-route
database and its netlist the floorplan check with stitched chains, the four-state reset run, mux
switching, the 16-chain scan shift and the REPORT bound pass, each with its bad input failing; the
clock report and the sign-off need the routed block.

The last finished layouts are of older RTL, with faults that the current RTL mends:

- Run r020, fifth ECO round (RTL of f0f05a1; `make eco-r020` to `make eco-r020-5`, which run at
  commit 01b9294): `SIGNOFF FAIL brx (not signed off): 27 passed; failed: clocks`, clock pin slew at
  TT at 2 pins (u_mpcp0.out_entry_q[1][110]), setup +7.0 ps, hold +10.1 ps. Its RTL has the four
  faults above (runs/r020_clock_split.rst).
- Run r015, the final database (RTL of 1b47e42): `SIGNOFF PASS brx: 27 passed; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults, record` from a checkout of 199014a; the release
  run gives SIGNOFF PASS (28 passed) at 0100fa6, and `make signoff` rebuilt it byte for byte (run
  r016). The project's own clock report fails on it: core_clk insertion 402.7 ps at SS against 350,
  and scan_clk skew in shift 226.9 ps at SS and 191.8 ps at FF against 80. Its RTL has the six
  faults repaired at f0f05a1 (runs/r019) and the four above.

![routed layout](doc/images/brx_route.png)

The picture is the final routed database (run r015), drawn by flow/route_image.tcl with the signal
wiring on M2 to M4: SRAM columns along the north edge, the central channel for the egress and the
allocator interface, and the lane logic in the south band.

![routed layout of the RTL of f0f05a1](doc/images/brx_route_r020.png)

The second picture is the RTL of f0f05a1 after routing and the fourth ECO round (run r020,
`make eco-r020-4` at d19f69a, not signed off; the fifth round changes one cell's Vt and no wire),
drawn the same way by flow/route_image.tcl.

![placement of the current RTL](doc/images/brx_place_r021.png)

The third picture is the current RTL after detailed placement (run r021, before the clock tree),
drawn by flow/layout_image.tcl in `make place` and reduced to 1000 x 500 pixels and 64 colours
with ImageMagick (`convert -resize 1000x500 -colors 64`).

## Targets and measured results

Sign-off figures come from the whole `signoff run --record` on the r015 database from a checkout of
commit 199014a (runs/r015_clock_tail.rst, runs/signoff.csv). The project's own checks ran on the
same database and netlist. Earlier figures name their run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup (sign-off), func_10g and func_1g | >= 0 | +9.0 ps at SS (u_mpcp0.out_count_q[2] to u_alloc.alc_rpt_queue[43]), 0 of 53,011 endpoints violating; +129.7 ps at TT, +195.2 ps at FF (r014: +9.0 / +129.7 / +194.3; r012: -28.2 ps at SS on 21 endpoints) | r015 sign-off, 199014a |
| Hold (sign-off) | >= 0 | pass in every mode and corner: functional +24.7 / +19.1 / +10.3 ps at SS / TT / FF, shift +24.7 / +19.1 / +3.6 ps (alc_gnt_data[0] into u_alloc.pin_data_q[0]; r014: +1.3 ps in shift at FF; r010: shift -10.0 ps at FF) | r015 sign-off |
| Slew and capacitance | Liberty, 320 ps | pass at SS, TT and FF in every mode, electrical 19 of 19 (r010: 15 pins at ring-output delay cells) | r015 sign-off |
| Clock slew at TT, port skew | 60 ps; 50 ps | pass, clocks 33 of 33: clock pin slew at most 40.3 ps at TT; core_clk port skew 37.5 / 38.0 / 39.6 ps at SS / TT / FF (r010: 50.3 ps at FF) | r015 sign-off |
| LVS, equivalence, rtl | pass | LVS 7 of 7, equivalence 6 of 6, rtl 7 of 7 (every register paired) | r015 sign-off |
| Gate-level runs, crossings | pass | gatesim 24 of 24 runs, crossings 24 of 24 | r015 sign-off |
| IR drop | <= 2% | VDD 1.92% (12.1 mV) at clkbuf_6_60__f_clknet_root_core_clk, the one buffer of the stack at (289.1, 146.6) um that found no room by a strap; VSS 1.49% (9.4 mV); as on r014 (r010: VDD 2.47% under three stacked tree buffers) | r015 sign-off |
| Power on the workload at SS | reported | 197.0 mW, 143.2 mW of it in the SRAM macros (estimate: typical-only SRAM views), 29.5 mW in the clock network, 6.4 mW leakage; 7 of 7 items pass | r015 sign-off |
| DRC, routing, macros, constraints | pass | DRC 3 of 3 (258 rules, 0 violations), routing 6 of 6 (1.513 million um of wire, 0 router violations, 0 opens and shorts), macros 23 of 23, sdc 33 of 33, constrained 26 of 26, exceptions 3 of 3, goals 3 of 3 | r015 sign-off |
| Size, placement, structure, design, grid | pass | pass | r015 sign-off |
| Bench, coverage | 12 of 12 runs; 90% | 19 of 19 items; 9 of 9 coverage items | r015 sign-off |
| Mutants | 85% caught | pass, 3 of 3 items (90% and 95% caught); survivors as listed in doc/verification.rst | r015 sign-off |
| `make signoff` from a clean checkout | SIGNOFF PASS; README figures | every flow stage and ECO round equal to the runs that made r015 (final database byte for byte, GDS once dates are blanked); one `make signoff` from start to end at 1f30629: SIGNOFF PASS (28 passed, record check 17 of 17, every figure as in the r015 sign-off), own checks all pass except the clock report, on the two listed figures exactly as above (exit status 2) | r016, clone of 4920ca6 continued to 1f30629 |
| Release run of r015 (`signoff run --release`) | pass | SIGNOFF PASS (28 passed), record check 17 of 17 against runs/signoff.csv, the same figures as the r015 sign-off | r016, checkout of 0100fa6 |
| Whole sign-off of r014 (six ECO rounds) | pass | SIGNOFF PASS (27 passed): setup +9.0 ps at SS, shift hold +1.3 ps at FF, IR 1.92% on VDD; release run 28 passed | r014 sign-off, c4039a4 |
| Whole sign-off of r012 (four ECO rounds) | pass | SIGNOFF OPEN with the r012 pending rows: setup -28.2 ps at SS on 21 endpoints, everything else passing | r012 sign-off, 9d0ac96 |
| Whole sign-off of r010 (two ECO rounds) | pass | setup -86.2 ps at SS, shift hold -10.0 ps at FF, 15 slew and capacitance pins, port skew 50.3 ps at FF, IR 2.47% on VDD | r010 sign-off, 207f705 |
| Whole sign-off of r008 (before the ECO) | pass | setup -19.6 ps at SS, FF hold -2.3 ps, shift hold -46.8 ps, 8 slew pins, clock slew 62.8 ps at TT, core_clk port skew 68.8 ps; DRC, LVS, power, grid, placement pass | r008 sign-off, 334d0b0 |
| Setup and hold after the ECO repair, before its route (flow's timer) against sign-off | >= 0 | round 1: +10.9 ps (own extraction -62.3); round 2: +10.3 (sign-off -86.2); round 3: +11.0 (sign-off -62.2); round 4, with every changed net estimated: +11.0 (sign-off -28.2); round 5, one repair step a session and the estimate scaled by 1.25: -17.2 (sign-off -32.6 ps on 8 endpoints, TNS -95.8 ps, not taken); rounds 7 and 8, no repair, timed on the flow's extraction after each route: -20.9 after the moves, +7.3 after the SLVT swaps (sign-off +9.0); round 10, setup margin 0: +7.3 and hold -11.3 ps before its route, +7.35 / +10.16 ps on its extraction (sign-off +9.0 / +10.3) | r009 to r015 |
| ECO route | no violation, unchanged wires kept | 740, 139, 170, 127 and 304 nets touched in rounds 1 to 5 (0.42%, 0.08%, 0.10%, 0.07%, 0.17% of about 177,300), 18 in round 7 (0.01%), none in round 8, 4 in round 9 (0.00%) and 68 in round 10 (0.04%); the rest bit for bit as before; every round ends with no router violation | r009 to r015 |
| Detailed-route violations (full route) | 0 | 0, 1,514,114 um of wire, 1 h 14 min on 12 threads (peak 48.9 GB) | r008 |
| Skew / insertion at SS, routed (clock report) | 80 ps; 350 ps core_clk, 420 ps through each mux | core_clk 73.3 / 402.7 ps (insertion fails), lane_clk_a 65.0 / 399.4 ps, lane_clk_b 72.5 / 400.0 ps, ring_clk 23.7 / 233.5 ps (r014: core_clk 101.3 / 430.7, lane_clk_b 90.0 / 417.5) | scripts/clock_report.tcl on r015, extracted, 199014a |
| Skew / insertion at FF, routed | same | pass: core_clk 76.8 / 306.6 ps, lane_clk_b 79.0 / 296.4 ps, lane_clk_a 61.7 ps, ring_clk 23.7 ps (r014: core_clk 106.0, lane_clk_b 93.6 ps of skew) | same |
| scan_clk skew / insertion in shift, routed | 80 ps; no insertion limit | fails: 226.9 / 575.3 ps at SS, 191.8 / 432.2 ps at FF over 25,368 sinks; each tree keeps its functional skew below its root cell, and the spread lies between the roots (ring_clk tree 348.4 to 372.1 ps at SS, core_clk tree 502.0 to 575.3 ps) | scripts/clock_report.tcl of 517b656 on r015 |
| scan_clk skew in shift on the r017 candidate (not final) | 80 ps | pass: 74.7 ps at SS, 73.5 ps at FF; core_clk skew 65.1 / 70.4 ps, lane_clk_b 67.6 / 64.6 ps; core_clk insertion 402.7 ps at SS still fails; part of the sign-off on it fails one shift hold endpoint (-27.8 ps at SS) | scripts/clock_report.tcl of 758270c on rounds 14 and 15 of r017 |
| SLVT share | <= 25% | 14.6% (25,712 of 176,566 cells); 13.9% of 162,421 placed cells in r008 | r015; r008 |
| Die | 2:1, goal <= 74,121 um2 | 385.02 x 192.51 um (74,120.2 um2) | r003, 306c638 |
| M7 reserve | one third | 32 bands of 4.0 um on a 12.0 um pitch, 33.2% of M7 | r005, 3c3668e |
| Scan chains | 16, each within one clock tree | 16 chains; the shift simulation passes on all 16 over 10,456 scan_clk cycles | make scan-shift on the r015 netlist |
| Cells | about 155,000 planned (corrected from 50,000) | 157,298 synthesized and 162,421 placed in r008 | r008 |
| REPORT latency (`FIGURE report_cycles`) | <= 26 core cycles | 22 in the bench, and 22 on the r015 netlist | signoff bench; make report-bound on r015 |
| North throughput (`FIGURE egress_gbps`) | >= 41.25 Gb/s | 56.29 Gb/s in the bench and on the r015 netlist | same |
| Mux switching, routed netlist | no pulse under 1.5515 ns, lane back within 16 cycles | shortest pulse 1.5515 ns on both pairs; lane back in at most 13 cycles | make mux-switch on the r015 netlist |
| Four-state reset, routed netlist | no unknown control output | pass | make four-state on the r015 netlist |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, read back | all written by `make views` from r015 and read back by `make views-check` (abstract, Liberty at SS, TT and FF, netlist, SPEF per corner with every driver annotated, GDS) | make views, make views-check on r015 |
| Function checks on the RTL of f0f05a1 | bench 12 of 12 runs; 90% coverage; 85% / 70% mutants | bench 19 of 19 items, coverage 99.39% lines and 99.40% branches, mutants 27 of 30 and 18 of 20 caught at 96b275a; with the check late_grant_cases of bb90fd3, 27 of 30 and 19 of 20 (survivor 104 caught; survivors 12, 22, 23, 97) | make ci-function at 96b275a; mutant check at 167ccfa |
| RTL of f0f05a1 at global route (not the final database) | no overflow; timing nearly met before detailed routing | overflow 0, 1,955,679 um; setup +16.1 ps after repair; hold -223.3 ps at FF on SRAM inputs of one core_clk branch, not repaired (stage stopped); not routed | r019, flow of e8b1c0c |
| RTL of f0f05a1, tree stage with the clock split (not the final database) | core_clk skew 80 ps, insertion 350 ps | 70.1 ps skew (r019: 98.4), 375.5 ps insertion at SS (fails), placement estimate; at global route before repair: worst clock wire delay 64.1 ps, worst hold -55.7 ps; make grt: overflow 0, 1,917,902 um, setup +22.3 ps after repair, hold repaired from -65.3 ps to +15.0 ps with 1,143 buffers; not routed | r020, flow of 167ccfa |
| RTL of f0f05a1 routed and finished, before ECO (not the final database) | detailed routing 0 violations; whole sign-off | 0 violations after 21 iterations (1 h 43 min on 8 threads, peak 47.7 GB), 1,590,482 um; SIGNOFF FAIL, 25 passed: setup -68.1 ps at SS (67 of 54,095 endpoints), hold -10.1 ps at FF (16), shift hold -48.7 ps at FF (77), slew at SS 10 pins, core_clk port skew 87.1 ps at SS, clock slew 136.3 ps at TT (7 pins); LVS, DRC, IR, equiv, rtl, gatesim, bench, coverage, mutants, crossings, power, routing pass; flow IR report 2.33% VDD, sign-off IR passes | r020, flow of 9d1f5d3 (route as 167ccfa) |
| RTL of f0f05a1, first ECO round (not the final database) | timing met | repair session: setup +11.6 ps, hold -35.2 ps on its estimate; on its routed extraction (read by the second round): setup -91.8 ps, hold -85.9 ps at u_fifo0's SRAM data inputs; 1,370 nets touched (0.74%), 0 router violations | r020, `make eco-r020`, 9d1f5d3 |
| RTL of f0f05a1, second ECO round (not the final database) | timing met | partial sign-off: electrical 19 of 19; setup -2.6 ps at SS (1 endpoint), shift hold -13.8 ps at FF (9 endpoints, alc_rpt_ready into u_alloc.rpt_ready_q); clocks 28 of 33: core_clk port skew 54.9 ps at SS, clock slew 136.3 ps at TT (7 pins); 80 nets touched, 0 router violations | r020, `make eco-r020-2`, 6ec42d0 |
| RTL of f0f05a1, third ECO round (not the final database) | timing met; clocks | clock nets split (3 by slew, 1 for port skew) and 4 leaf buffers hung higher; on the flow's extraction port registers within 39.2 ps of their mean at SS (48.6 before), setup -8.7 ps on six ring-to-checker crossings; 741 nets touched (0.40%), 0 router violations; whole sign-off started and stopped for the fourth round's (lock to placement passed, nothing failed) | r020, `make eco-r020-3`, 0cc8cea |
| RTL of f0f05a1, fourth ECO round (not the final database) | whole sign-off | SIGNOFF FAIL, 26 passed: setup -2.3 ps at SS (1 of 54,095 endpoints, alc_gnt_data[21] into u_alloc.pin_data_q[21]); clock slew 61.7 ps at TT at 2 pins; core_clk port skew 42.4 / 37.3 / 34.4 ps at SS / TT / FF; hold +10.1 ps at FF; IR 1.43% VDD, 1.58% VSS; LVS, DRC, equiv, rtl, gatesim, bench, coverage, mutants, crossings, power, routing pass; 63 nets touched | r020 sign-off of d19f69a |
| RTL of f0f05a1, fifth ECO round (not the final database) | whole sign-off | SIGNOFF FAIL, 27 passed; failed: clocks (clock pin slew at TT at the fourth round's 2 pins, whose wires it keeps); one HB3 to LVT, no wire changed; setup +7.0 ps, hold +10.1 ps, slack 72 of 72; electrical, gatesim, LVS, DRC, crossings, rtl, mutants, power pass | r020 sign-off of 01b9294 |
| Own checks on the RTL of f0f05a1 (r020 third round's netlist) | pass | floorplan, scan shift, mux switching and REPORT bound pass with their bad inputs; four-state reset fails (pb_* and alc_rpt_valid unknown from 347 ns, also on the synthesized netlist); clock report fails: core_clk skew 132.2 ps and insertion 424.6 ps at SS, lane_clk_b 83.8 / 426.0 ps, scan_clk skew 300.4 ps in shift | r020, make targets at 0cc8cea |
| Lane FIFO power-up in gates (`make fifo-powerup`) | pass | pass, 42 of 42 cases on the current RTL; fails 42 of 42 on the RTL of f0f05a1 | aa078dd |
| Four-state reset, current RTL | no unknown control output | pass on the synthesized netlist of r021 (0 of 1,106 samples of 26 outputs unknown); its bad input fails as it must; mux switching passes on the same netlist | make four-state, four-state-bad, mux-switch on r021's synthesis |
| Function checks on the current RTL | bench 12 of 12 runs; 90% coverage; 85% / 70% mutants | bench 19 of 19 items, coverage 99.60% lines and 99.52% branches, mutants 27 of 30 and 19 of 20 caught (survivors 14, 22, 23, 98, answered in doc/verification.rst); test=reset_all passes at 91 of Verilator start seeds 1 to 100 (the other 9 stop at the listed RTL assertion before reset) | make ci-function on the RTL of aa078dd and the bench of f516d98 |
| Current RTL, tree stage (r021, not routed) | core_clk skew 80 ps, insertion 350 ps | placement estimate at SS: core_clk 62.3 / 372.6 ps (insertion fails), lane_clk_a 45.5 / 401.8, lane_clk_b 63.2 / 417.6, ring_clk 42.1 / 268.6 ps; setup +0.153 ps, hold -0.83 ps at one scan input after repair | r021, flow of 86cab5e |
| Current RTL at global route (r021, not routed) | no overflow; timing nearly met before detailed routing | overflow 0, 1,924,412 um; setup -438.2 ps before design repair, -191.2 after it, +49.9 ps after setup repair (margin 50, 2 endpoints inside it); hold -83.5 ps before hold repair, -11.29 ps after two hold repairs (3,584 s and 108 s; the second mended 8 of the 9 endpoints the first left), one endpoint left: u_fifo0.rd_gray[0]/SI, which the setup repair's upsizing of u_ingress0.burst_evt (SDFHx3 to SDFHx4) took from +3.3 to -10.9 ps; stage 2 h 17 min, peak 7.0 GB | r021 second run, flow of bd0b22a |
| Own checks on the current RTL's global-route netlist (r021, not routed) | pass, bad inputs fail | floorplan check with stitched chains pass (16 chains, 57.7% utilization); four-state reset pass; mux switching shortest pulse 1.5515 ns; scan shift 16 of 16 chains over 10,942 cycles; REPORT bound 22 cycles, 56.29 Gb/s; each bad input fails | r021 second run, 5_1_grt.odb of bd0b22a |
| Design repair at placement | stage time | 2 min 16 s with the scan flops kept at their size (r018: 47 min 43 s) | r019 |

Every figure comes from the run record named in runs/.

## RTL freeze

The RTL is frozen at commit 5c223ce (the REPORT latency fix; the documents follow in 49b8984). The
frozen floorplan is the die of 385.02 x 192.51 um with a core of 380.70 x 188.19 um, 52% utilized
at the floorplan and 53.4% after placement (run r007). From here on an RTL change needs a reason
from a report, a review finding or a failing test, and the run records name it. The RTL changed
three times since: at 1b47e42 (the aligner's drain end and the codeword outputs' reset), at
f0f05a1 (six repairs, each named by a check that failed on 1b47e42; runs/r019), and at 884ce5d
and aa078dd (the four mends above, each named by a check that fails on f0f05a1; runs/r021).

## What is closed and what is open

Closed: the specification, interface and review table (doc/); the Murphi models (`make model`);
the full RTL at full size; the reference model and the twelve-run testbench; constraints per mode;
synthesis, floorplan, power grid and placement of the full design; 16 scan chains stitched by
location with a shift simulation (`make scan-shift`); the clock trees with the SRAM clock pins on
the register tree and the root cells held at their pins; lane input and scan input hold by delay
cells; repair at global route; global routing with no overflow; detailed routing, fill and GDS
(r005 to r008); the ECO on the routed block in four rounds (r009 to r012): clock pin moves for port
skew and clock slew, tree buffers moved onto supply straps for IR drop, slew, setup and hold repair
in all three modes, shift hold at each corner in a session of its own, and a route that keeps
every unchanged wire bit for bit; setup at every corner after two more rounds (r014: repeaters
moved back onto their nets, then SLVT swaps checked against the LEF to need no new wire); clock
skew in every domain at SS and FF after two more (r015: the branch buffers of the latest core_clk
and lane_clk_b sinks moved to their leaves, then hold repair); the whole
sign-off of the final database, SIGNOFF PASS with hold in every mode and corner, slew and
capacitance, clock slew, port skew, IR drop, LVS, DRC, equivalence, rtl, gatesim and crossings; the
four-state reset simulation, the mux switching test, the scan shift and the REPORT bound on the
final netlist; the sign-off from a clean checkout, which rebuilt the final database byte for
byte and, in one `make signoff` at 1f30629, gave the same verdict and figures with every own check
passing but the listed clock report (r016); every clock-domain crossing listed; coverage and mutants with every survivor
answered by a test or an argument; the hand-off views of the final database, read back
(doc/integration.rst, doc/release_notes.rst).

Open:
- The current RTL is not routed, closed or signed off. Run r021 laid it out from synthesis through
  the global-route stage (overflow 0, setup +49.9 ps, hold -11.29 ps at one scan input after the
  stage's repairs; runs/r021_fifo_pointer.rst). Detailed routing on 12 threads ran with up to 19 GB
  in the swap file (59,094 violations after iteration 0, 7,875 after iteration 1, 2 h 15 min in);
  it ended unfinished with the session, so no routed database exists. Still to do: detailed routing, the finishing stage, the
  ECO rounds written for it (`make eco-r021`, `make eco-r021-2`, not yet run), the whole sign-off
  and the project's own checks on the routed block. The stage's setup repair can make a register's
  output faster where that output also feeds a scan input with little hold margin, and the hold
  repair then added no delay cell at that input; why it added none was not read, and the flow does
  not yet prevent the case. The ECO rounds of r020 cannot be reused: they name nets and
  cells of another netlist. Lessons from r020 for those rounds: the shift steps' budgets came from
  the flow's written constraints, whose input reference pin is not the database's mean register
  (the cause of r020's fourth-round setup miss; the r021 rounds read the functional constraints
  instead), and r020's clock report failed on core_clk skew (132.2 ps) and insertion (424.6 ps)
  at SS after its clock splits. On the tree stage of r021 the latest lane_clk_b sink reads 417.6 ps
  of insertion at SS on the placement estimate against 420, and routing has added about 26 ps at
  the median on earlier runs, so lane_clk_b insertion may fail once routed. Until the current RTL is
  signed off, the final database is r015, of the RTL of 1b47e42, with the faults that the checks
  of doc/verification.rst find in it.
- scan_clk skew in shift (the project's clock report, since 517b656): 226.9 ps at SS and 191.8 ps
  at FF against 80 on the final database r015. scan_clk reaches the registers through the root cell
  of each functional tree, and below each root the tree keeps its functional skew; the spread is
  between the roots. Run r017 closes it on a successor database that is not yet the final one:
  five ECO rounds on r015 (`make eco11` to `make eco15`, flow/eco_scan_clock.tcl) move two
  lane_clk_b branch buffers to their leaves, give 16 early core_clk and lane pair B leaf buffers a
  slower Vt, put chains of buffers on scan_clk's own branches to the ring_clk and lane roots, trim
  lane pair B's chain on the routed extraction, swap the Vt of two scan_clk-only buffers, and
  repair hold. The clock report on the fourteenth round reads scan_clk skew 74.7 ps at SS and
  73.5 ps at FF, core_clk skew 65.1 / 70.4 ps (was 73.3 / 76.8) and lane_clk_b 67.6 / 64.6 ps (was
  72.5 / 79.0). Part of the sign-off on the fifteenth round (drc, parasitics, electrical,
  corners, lvs and clocks pass; setup +8.9 ps at SS) fails one shift hold endpoint at every corner (-27.8 ps at SS, -8.8 ps at FF:
  scan_in[13] into the first register of a chain in lane pair B's tree, whose budget counts from a
  core_clk tree register and which the chains moved 50 to 75 ps later in shift); that round is
  therefore not signed off, and r015 stays the final database until a round repairs that input
  path and passes the whole sign-off (runs/r017). That register is clocked behind its lane's path
  clock gate, and the flow's shift sessions hold scan_en at 1, where the timer passes no edge
  through a gate whose test enable is held at 1: its shift hold was never timed in the flow, while
  sign-off times it. `make eco16` repairs shift hold again with each gate's test enable held at 0
  in those sessions (BRX_ECO_SHIFT_GATES); it has not been run, since the build folder of r017 is
  gone and `make eco10` to `make eco15` must be rebuilt first.
- The final database must be rebuilt on this machine: the build folder of r008 to r017 was lost
  with the machine that held it. Run r018 (`make signoff` from a clean clone) rebuilt synthesis to
  detailed routing (0 violations, 1,514,114 um of wire, as r008) and the first two ECO rounds (740
  and 139 nets touched, as before), and was stopped there; `make eco3` to `make eco10`, the sign-off and the rounds of r017 wait for it.
- Clock trees after routing (the project's clock report): core_clk insertion is 402.7 ps at SS
  against 350 (latest sink u_mpcp0.queue_data_q[101]); skew passes in every domain at SS and FF
  (core_clk 73.3 / 76.8 ps, lane_clk_b 72.5 / 79.0 ps, 1.0 ps under the limit at FF). The core_clk
  tree has nine buffer stages from the mux to a sink where the specification's budget counts seven
  to eight, and routing adds about 26 ps to the tree stage's estimate at the median: 11,631 of
  15,646 sinks were over 350 ps on r014. Four attempts: r006 held roots, r007, r008 planned SLVT
  tree, r015 branch buffers moved to their leaves (which closed skew); a tree with fewer levels,
  built again from the tree stage, has not been made.
- IR drop on VDD passes at 1.92% (12.1 mV) against 2%: the worst point is the one core_clk tree
  buffer (clkbuf_6_60__f) at a row's end beside a macro that found no room by a strap; the M5
  core straps stop at the macro halos, and a strap along each macro edge would remove the cause.
- The alc_* inputs keep 16.3 ps of setup margin at SS in the block (r010: 72.6 ps): the delay
  cells that the ECO put behind them for their shift hold at FF use the rest. The smallest
  register margins are +9.0 ps of setup at SS (allocator report registers) and +3.6 ps of hold in
  shift at FF (alc_gnt_data[0] into u_alloc.pin_data_q[0]).
- OpenROAD 26Q2 limits found by the closure rounds, none of them in the final database's path:
  inside a repair session its timing view drifts after buffer moves are undone (-17.2 ps read as
  -96.5 ps), and on several databases it stops with signal 11 in
  grt::GlobalRouter::addDirtyNet at the first pin swap or resize (`make eco6`); laying long nets on
  M4-M7 or M6-M7 only stops the detailed router with DRT-0255 at their pins (`make eco-layers`).
  Rounds 7 and 8 avoid both: they move cells and swap Vt in sessions without repair or global
  routing state.
- The ECO's shift hold step charges a delay cell against the functional setup budget with the
  cell's own delay, not the wire that it drives: in the first run of round 10 an HB4 at an SRAM's
  origin read -80.2 ps of setup at SS after the route, where the step had judged the path met.
  Placing such cells beside the SRAM pin (BRX_ECO_MACRO_PIN, set for round 10) removes that case,
  not the estimate's blind spot.
- One path reaches 70% of the period in logic alone (u_fifo0.rd_data into u_ingress0.crc_fixed
  through the CRC tree); a separate CRC tree for crc_fixed would shorten it, and that RTL change
  has not been made. repair_design at placement took 2,551 s on this synthesis (146 s on r007); the
  cause was not found.
- The synthesized size is about three times the first plan of 50,000 cells; the sign-off targets
  keep a planned size of 100,000 cells, and the size check allows 1.5 times that in logic cells.
- brx_rx8b10b is kept out of the mutants: Yosys writes its byte packing as a part-select with a
  negative base, which Verilator reads as the whole byte, so the mutant build of that unit loses
  bytes 1 to 6 of every 1G word. This is a limit of the tool chain behind the mutant check, not of
  the RTL, whose source form simulates correctly; no mutant is drawn in the 1G receive unit.
- The M7 supply straps of the grid sit with VSS west and VDD east of each reserve band and 0.272 um
  off the specified positions (32 VSS and 31 VDD straps), against the specification's VDD 1 um
  west and VSS 1 um east; doc/integration.rst describes them as built.
- The shift hold margin at FF, +3.6 ps (alc_gnt_data[0] into u_alloc.pin_data_q[0]), is smaller
  than the 4 to 6 ps by which flat chip timing has read hold inside an ASAP7 block worse than the
  block alone; the integration notes ask the chip to time shift hold flat across the block.
- The Liberty models are optimistic against the block itself by up to 65 ps on input setup and
  32 ps on hold (ideal input transition, no on-chip variation on the clock arcs); the integration
  notes give both margins.
- A decoder latency of 120 lane cycles at the shortest burst spacing is outside the bound that
  the block supports; accepting it would need more than one waiting BURST entry per lane.

## Use

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow) with Yosys and
OpenROAD, Verilator, the ASAP7 platform of the flow, `rumur` for the models, and the machine's
`signoff` command, which is the project's sign-off; only its SIGNOFF PASS is a sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off function checks (bench, coverage, mutants), the FIFO flush and power-up unit tests, the flow through global placement, the early sign-off run on that database and the floorplan check on it legalized (1,277 s at c4039a4, 1,329 s at c54f476; CI passed at 0100fa6 in 1,237 s; from a fresh clone of 4a40ce9 with an empty HOME, 6 passed in 1,468 s; with the FIFO flush unit test, from a fresh clone of ff33d9a with an empty HOME beside a layout run, 7 passed in 2,404 s) |
| `make bench` | `signoff run signoff/brx.toml --only lock,design,bench` |
| `make fifo-flush` | the unit test of the lane FIFO flush with the flush synchronizers held behind the pointers (Icarus, about 1 s; in CI) |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database under build/flow |
| `make early` | `signoff run --early` on the global placement |
| `make check-floorplan` | the project's floorplan and scan check on the placed database |
| `make cts`, `make grt`, `make route`, `make finish` | the clock tree, global and detailed routing, and the finishing stage with GDS |
| `make eco` | the first ECO round on the routed block: clock pin moves, slew, setup and hold repair in all modes, the route of the changed nets, the finishing stage and GDS |
| `make eco2` | the second ECO round on the first one's extraction |
| `make eco3` | the third round on the second one's extraction, with tree buffers moved onto supply straps |
| `make eco4` | the fourth round on the third one's extraction, every changed net estimated (run r012) |
| `make eco5` | the fifth round on the fourth one's extraction, one repair step a session (run r013; not the final database) |
| `make eco6` | a sizing-only round on the fifth one's extraction; it stops in OpenROAD 26Q2 at its first resize |
| `make eco7` | the seventh round on the fourth one's extraction: the combinational cells of the paths within 15 ps of failing setup move to where their nets are shortest, and their nets are routed again |
| `make eco8` | the eighth round on the seventh one's extraction: SLVT swaps on those paths, held back where hold at FF would suffer, checked against the LEF to need no new wire (run r014) |
| `make eco9` | the ninth round on the eighth one's extraction: the clock tree branch buffers of the latest core_clk and lane_clk_b sinks move to the middle of their leaves, and their nets are routed again |
| `make eco10` | the tenth round on the ninth one's extraction: slew, hold and shift hold repair (setup margin 0); its database is the final one (run r015) |
| `make eco11` to `make eco15` | the scan_clk balance rounds of run r017 on r015 (lane_clk_b tail, chains on scan_clk's branches, trim, Vt, hold repair); not the final database |
| `make eco16` | shift hold repair on the fifteenth round with the registers behind the lane clock gates timed (not yet run) |
| `make eco-r020`, `make eco-r020-2` to `make eco-r020-5` | the ECO rounds of run r020 on the RTL of f0f05a1; they name its nets and cells and run at commit 01b9294, not on the current RTL |
| `make eco-r021`, `make eco-r021-2` | the ECO rounds written for run r021 on the current RTL: clock nets over 80 ps of slew split, repair, shift and fine shift hold with budgets from the functional constraints, ECO route (not yet run) |
| `make fifo-powerup` | the lane FIFO's power-up from unknown in gates (Icarus, about 10 s; in CI) |
| `make eco8-bad` | the eighth round's LEF check, seen to stop on a swap between two drive strengths |
| `make eco-layers` | the layer trial on the fourth round: long nets of the same paths on M4-M7 only; it stops in the detailed router (DRT-0255) |
| `make check-floorplan-cts` | the same check with the scan chains, on the tree database |
| `make scan-shift NETLIST=...` | shift through all 16 chains of a netlist |
| `make four-state`, `make mux-switch`, `make report-bound` | the netlist simulations (NETLIST=..., default the routed netlist) |
| `make clock-report` | skew and insertion per domain, in both line modes and in shift, SS and FF, on the final database |
| `make views`, `make views-check` | GDS, LEF, timing models and SPEF per corner, netlist and SDC of the final database, and their read-back |
| `make signoff` | the flow of the current RTL to the finishing stage, the whole sign-off run on it, then the project's own checks (the ECO rounds of the current RTL, `make eco-r021` and `make eco-r021-2`, are written and not yet run, and this target does not include them) |

build/ is a scratch folder; every result rebuilds from the committed files. Each flow stage runs
again when the content of its inputs or settings changes (build/flow/stamps/STAGE.sum), not
their dates, so a checkout laid anew over a kept build folder goes on from its last finished
stage; a change to a stage's commands in flow/flow.mk needs that stage's stamp removed by hand.
Detailed routing runs on ROUTE_CORES threads (12 unless set), takes about 47 to 49 GB and needs the machine to itself; on a machine of 49.5 GB
it was killed for memory once even alone, and finished with a 24 GB swap file added (run r018).
