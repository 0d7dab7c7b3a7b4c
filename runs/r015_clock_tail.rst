=====================================================================
r015: branch buffers of the latest clock sinks moved to their leaves
=====================================================================

Run r015 is two ECO rounds on the routed and extracted database of run r014:
the ninth round (``make eco9``) moves two clock tree branch buffers to the
middle of their loads and routes their nets again, the tenth (``make eco10``)
repairs the hold that this moves on the ninth round's extraction. Scripts at
commits f0f4e47 and 199014a. Reason: the project's clock report on r014
failed core_clk skew (101.3 ps at SS, 106.0 ps at FF, limit 80), lane_clk_b
skew (90.0 / 93.6 ps) and core_clk insertion (430.7 ps at SS, limit 350).

Where the tail comes from
-------------------------

scripts/study/clock_stages.tcl on r014 with the flow's extraction
(6_final.spef of ``make eco8``, from which the clock report also reads
430.7 ps) and the func_10g constraints at SS, at the latest core_clk sink
(u_mpcp0.queue_data_q[75]), late rising arrival in ps, against the same
database timed with the placement estimate that the tree stage uses (clock
wire as M5)::

   stage                                    extracted   estimate
   core_clk pin, test clock mux (AO22x2)        26.6       27.6
   clkroot_core_clk (BUFx12f)                   46.0       49.4
   clkbuf_0 ... clkbuf_5_2_0 (6 x BUFx24)      273.1      260.8
   clkbuf_6_4__f output                        298.6      286.5
   wire to clkbuf_leaf_186 input               381.4      320.3   (+82.8 against +33.8)
   leaf buffer output                          428.4      359.1
   sink clock pin                              430.7      359.6

clkbuf_6_4__f stands in the channel at (70.1, 133.4) um and drives twelve
leaf buffers at x = 22 to 32 um, 44 to 66 um away, over 155 um of M5 and M6
(scripts/study/clock_sinks.tcl and clock_sinks_compare.py, same database).
Its leaves carry every core_clk sink later than 410 ps (224 sinks). Over all
15,646 core_clk sinks the estimate reads 25.9 ps earlier than the extraction
at the median and up to 73.9 ps earlier under those twelve leaves; on the
lane clocks the estimate reads 20.7 ps (lane_clk_b) and 26.6 ps (lane_clk_a)
later at the median. On lane_clk_b the latest sinks (412 to 418 ps, 171
sinks) hang on eight leaves that clkbuf_3_7_0 drives from (263.1, 47.0) um,
up to 136 um away, on a net of 255 um that also feeds three near loads.

The core_clk path above has nine buffer stages from the mux to the sink,
two of them (clkbuf_1_0_0 and clkbuf_5_2_0) with one or two loads; the
specification's budget counts a root, a trunk, four to five branching levels
and a leaf. 11,631 of the 15,646 core_clk sinks are over 350 ps on r014. The
insertion miss therefore needs a tree with fewer levels, which this run does
not build; the two skew misses come from the two long branch nets.

Ninth round: moves (flow/eco_clock_tail.tcl)
--------------------------------------------

On the source round's extraction at SS, with the func_10g constraints, each
clock tree buffer with three loads or more, all of them tree buffers or
inverters, under which the latest sink of core_clk or lane_clk_b lies within
20 ps of that clock's latest, moves to the centre of its loads' bounding box
(its x on the nearest VDD strap) when that cuts its longest load distance by
25 um or more; it is legalised with every other cell held::

   [INFO FLW-0980] Clock tail: latest core_clk sink at 430.7 ps.
   [INFO FLW-0980] Clock tail: latest lane_clk_b sink at 417.5 ps.
   [INFO FLW-0982] Clock tail: clkbuf_3_7_0_clknet_root_lane_clk_b_regs (lane_clk_b, latest sink 417.5 ps, 12 loads) longest load distance 136.5 um, 82.0 um from the centre of its loads: moves.
   [INFO FLW-0982] Clock tail: clkbuf_6_4__f_clknet_root_core_clk (core_clk, latest sink 430.7 ps, 12 loads) longest load distance 66.4 um, 16.4 um from the centre of its loads: moves.
   [INFO FLW-0983] Clock tail: 2 branch buffers moved; wires of 4 nets removed.

   clkbuf_3_7_0  (263.09, 46.98) -> (295.00, 83.97)   longest load distance 136.5 -> 84.5 um
   clkbuf_6_4__f (70.15, 133.38) -> (24.25, 125.28)   longest load distance  66.4 -> 19.7 um

   eco compare: 177392 signal and clock nets, 177388 exactly as before, 4 rerouted, 0 new, 0 open, 4 touched (0.00%), 0 held nets changed

The ECO route's first pass ended with no violation. The clock report
(scripts/clock_report.tcl) on the round's database and the flow's
extraction, insertion and skew in ps::

   corner  domain      r014              r015 (ninth round)
   SS      core_clk    430.7 / 101.3     402.7 / 73.3    (fails insertion only)
   SS      lane_clk_b  417.5 /  90.0     400.0 / 72.5
   SS      lane_clk_a  399.4 /  65.0     399.4 / 65.0
   FF      core_clk    335.7 / 106.0     306.6 / 76.8
   FF      lane_clk_b  311.1 /  93.6     296.4 / 79.0
   FF      lane_clk_a  281.8 /  61.7     281.8 / 61.7

The latest core_clk sink is now u_mpcp0.queue_data_q[101] (402.7 ps), the
latest lane_clk_b sink u_lane3.u_rx8b10b.wr_data[21].

Tenth round: hold (make eco10)
------------------------------

On the flow's extraction at SS the sinks under clkbuf_6_4__f run up to
76 ps earlier than on r014, those under clkbuf_3_7_0 from 32 ps earlier (the
far leaves) to 31 ps later (the near loads); 1,616 sinks move by more than
1 ps. The paths that the 224 registers under clkbuf_6_4__f launch had
14.6 ps of hold at FF on r014. The tenth
round repairs slew, setup (margin 0, so that the allocator paths at +7.3 ps
on this timer stay as they are), hold (margin 10 ps) and shift hold on the
ninth round's extraction, as the fourth round did (every changed net
estimated)::

   [INFO FLW-0940] before repair: setup 7.3 ps, TNS 0.0 ps, hold -31.4 ps, 0 slew pins, 0 capacitance pins
   [INFO RSZ-0046] Found 39 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   [INFO FLW-0943] Shift before repair, fast corner: hold -13.9 ps.
   [INFO FLW-0944] Shift hold: 10 delay cells on 10 register pins, 0 pins without setup budget.
   [INFO FLW-0946] Shift after repair, fast corner: hold 10.2 ps.
   [INFO FLW-0941] ECO: 35 cells new, resized or moved; wires of 35 nets removed.
   eco compare: 177425 signal and clock nets, 177357 exactly as before, 35 rerouted, 33 new, 0 open, 68 touched (0.04%), 0 held nets changed

The first run of this round put one of the shift hold cells, an HB4, at the
origin of u_mpcp0.u_qstate's SRAM, 15.6 fF of wire from wd_in[73]; the
flow's extraction then read setup -80.2 ps at SS on that pin (the HB4 took
235 ps with a 284 ps output slew), where the round's own timer had read
+7.3 ps: the shift step charges its cells against the functional setup
budget with the cell's own delay, not the wire to a far pin. Its sign-off
was stopped. The rule of the round now sets BRX_ECO_MACRO_PIN = 1
(flow/modes.tcl, written for the fifth round), which puts such a cell beside
the pin; the rerun (commit 199014a) touched the same 68 nets. OpenSTA on
its database with the flow's extraction and the mode constraints: setup
+7.35 ps at SS in func_10g (u_alloc.alc_rpt_queue[43], as on r014), hold
+10.16 ps at FF in func_10g and in shift. The tree is as the ninth round
left it; the clock report reads the same figures.

Sign-off
--------

The whole sign-off from a checkout of 199014a (``signoff run
signoff/brx.toml -j 8 --record``, 2 h 1 min, beside the clean-checkout run
of the next section)::

   SIGNOFF PASS brx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_egress_gbps=56.29 bench_report_cycles=22 synth_cells=1.573e+05 die_area_um2=74120 core_area_um2=71644 cell_area_um2=25292 wire_length_um=1.5127e+06 power_mw=197.01 period_ns=1 setup_slack_ns=0.008976 hold_slack_ns=0.003551 timed_endpoints=1.5902e+05 exceptions=41 excepted_endpoints=15240 max_delays_ns=4.103

- slack, 72 of 72 items: setup +9.0 ps at SS in func_10g and func_1g
  (u_mpcp0.out_count_q[2] to u_alloc.alc_rpt_queue[43], as on r014),
  +129.7 ps at TT, +195.2 ps at FF; hold +24.7 / +19.1 / +10.3 ps at SS / TT
  / FF in the functional modes (r014: +19.0 / +15.9 / +10.0) and +24.7 /
  +19.1 / +3.6 ps in shift (r014: +1.3 ps at FF; now alc_gnt_data[0] into
  u_alloc.pin_data_q[0]). scripts/timing_summary.py gives the table per mode
  and corner in doc/integration.rst.
- clocks 33 of 33: clock pin slew at most 40.3 ps at TT, core_clk port skew
  37.5 / 38.0 / 39.6 ps at SS / TT / FF (limit 50), scan_clk 141.8 ps at SS
  (limit 500).
- electrical 19 of 19, ir 2 of 2 (VDD 1.92%, 12.1 mV at
  clkbuf_6_60__f_clknet_root_core_clk, as on r014; VSS 1.49%), power 7 of 7
  (197.0 mW on the workload at SS: 143.2 mW in the SRAMs, 29.5 mW in the
  clock network, 6.4 mW leakage), routing 6 of 6 (0 router violations, 0
  opens, 0 shorts), DRC 3 of 3 (258 rules), LVS 7 of 7, equivalence 6 of 6,
  rtl 7 of 7, gatesim 24 of 24, crossings 24 of 24, bench 19 of 19, coverage
  9 of 9, mutants 3 of 3, macros 23 of 23, sdc 33 of 33, constrained 26 of
  26, exceptions 3 of 3, goals 3 of 3, corners 14 of 14, parasitics 3 of 3.
- runs/signoff.csv is that checkout's, written by the run's --record.

Own checks on the r015 database and netlist (build/logs/post_r015.sh, not a
committed script; the make targets and scripts that it calls are):
REPORT bound 22 cycles (limit 26), egress 56.29 Gb/s; mux switching passes
(shortest pulse 1.5515 ns on both pairs, lane back within 13 cycles);
four-state passes; scan shift passes on all 16 chains over 10,456 scan_clk
cycles; ``make views`` and ``make views-check`` pass on every part. The
clock report fails on core_clk insertion alone, with the figures of the
ninth round's table above. Port margins (scripts/port_margins.tcl) move by
up to 6.0 ps from r014's; the smallest hold margin is that of the lane pair
B codeword inputs at FF, 23.2 ps (r014: 27.1 ps).

The sign-off of the first run of the tenth round (the HB4 at the SRAM
origin) was stopped after its first checks, once the flow's extraction had
shown the -80.2 ps path; it gave no verdict.

Decision
--------

r015 is the final database: ``make signoff``, the views and the clock
report follow ``make eco10``, whose rule copies its results into build/brx
(commit 39cb393). The release run (``--release``) was made on r014 and was
not repeated on r015 in this run; it was made on r015 afterwards
(runs/r016_release_checks.rst).

Clean checkout
--------------

A clone of commit 4920ca6 (the content stamps of flow/flow.mk) into an empty
build folder ran ``make signoff JOBS=12`` from 10:35 on 2026-12-26:

- synthesis gave the netlist of r008 again, equal once the checkout's path,
  which Yosys writes into its attributes, is taken out;
- the floorplan, placement and tree databases (2_floorplan.odb, 3_place.odb,
  4_cts.odb) came out equal byte for byte to r008's;
- global routing gave the same route guides byte for byte and a database
  equal in every cell, place, orientation and connection (20 bytes differ in
  the file);
- detailed routing was killed by the kernel at 14:12, 72 minutes in, at
  46.6 GB, while the r015 sign-off ran beside it (r008's route peaked at
  48.9 GB alone on this 48 GB machine). The clone was brought to commit
  39cb393 and ``make signoff`` started again at 14:54; the content stamps
  took it straight to detailed routing, with no earlier stage rerun.

Detailed routing, the ECO rounds and the sign-off of that run did not
finish in this run; they finished in the next (runs/r016_release_checks.rst),
with the final database rebuilt byte for byte and SIGNOFF PASS.
