=====================================================================
r016: scan_clk in the clock report, the release run and a clean build
=====================================================================

Run r016 makes no new database. It holds what was run on the final database
of run r015 (``make eco10``, commit 199014a) after that run's record: the
project's clock report extended to scan_clk in shift, the release run of the
sign-off command, and ``make signoff`` from a clean checkout.

scan_clk in the clock report
----------------------------

Reason: the hand-off asks for skew and insertion of scan_clk at SS and FF
beside the functional clocks, and the specification's skew limit, 80 ps, is
per clock domain; in shift every register is in the scan_clk domain. The
report measured the functional modes only, because in shift the timer
passes no rising edge through a clock gate whose test enable is held at 1 by
case analysis (scan_en = 1 in the shift constraints), which left the 2,420
registers behind each pair's lane gates without a scan_clk arrival.

Change (commit 517b656, scripts/clock_report.tcl): the report's sessions
now include shift. In it the report lifts the case on scan_en after reading
the shift constraints, and does so only after tracing scan_en through its
buffers and finding nothing but register scan enables, clock gate test
enables and buffers; any other cell fails the report (FAIL scan_en). Each
scan_clk sink is traced back through buffers, inverters, delay cells and
clock gates to the first cell after scan_clk's own buffers (its root cell),
and a note gives each root's range; a sink that cannot be traced fails the
report. ``make clock-report-bad`` now also runs the shift session with a
list of allowed cells that leaves out the clock gates, and requires
FAIL scan_en. Seen to fail: that bad list gave
``reaches cells outside the allowed list: {ICGx1_ASAP7_75t_SL (8)}  FAIL
scan_en``, and the first version of the trace, which looked instances up
by their escaped names, left 24,737 sinks untraced and failed the report.

On r015 (database and SPEF of ``make eco10``), scan_en reaches 25,322 scan
flops, the 8 lane clock gates and 591 buffers. The report at 517b656::

   mode      corner domain       sinks macros   min_ps   max_ps  skew_ps  limit insertion  limit  macros_ps       result
   shift     SS     scan_clk     25368     28    348.4    575.3    226.9     80     575.3      -  481.0-571.5     FAIL skew
   shift     FF     scan_clk     25368     28    240.4    432.2    191.8     80     432.2      -  351.8-427.8     FAIL skew

     scan_clk    via u_core_clk_mux.u_mux (AO22x2_ASAP7_75t_SL): 15646 sinks, 502.0-575.3 ps   (SS)
     scan_clk    via u_mux_a.u_out (AO211x2_ASAP7_75t_SL): 4572 sinks, 452.7-517.7 ps        (SS)
     scan_clk    via u_mux_b.u_out (AO211x2_ASAP7_75t_SL): 4572 sinks, 421.3-493.8 ps        (SS)
     scan_clk    via u_ring_clk_mux.u_mux (AO22x2_ASAP7_75t_SL): 578 sinks, 348.4-372.1 ps   (SS)
     at FF: 355.4-432.2, 319.9-381.6, 293.0-372.0 and 240.4-264.1 ps in the same order

The functional rows are the same as at 199014a to 0.1 ps (core_clk 402.7 ps
at SS, failing insertion; every functional skew passing).

Cause: below each root cell the tree is the functional one and keeps its
skew (73.3, 65.0, 72.5 and 23.7 ps at SS), so scan_clk's skew is the spread
between the roots. scan_clk enters at the east edge; the core_clk test mux
stands at the north centre and its tree has nine stages, while the ring_clk
tree is small and near the east edge. Sign-off times shift hold on every
path between the trees and passes it (+3.6 ps at FF at worst, run r015),
and each scan chain stays within one tree (the floorplan check).

What would close it, not made: delay on scan_clk's own branches ahead of
the root cells, which no functional clock passes. Holding the core_clk tree
where it is, the windows that put every tree inside 80 ps are, at SS, 147 to
210 ps of added delay to the ring_clk root, 43 to 64 ps to lane pair A's and
74 to 88 ps to lane pair B's; at FF lane pair B's window is 59 to 63 ps, so
the delay cells' ratio between the corners has to be chosen for it. Paths
from the core_clk tree into the delayed trees would lose that delay's worth
of shift hold margin, which the shift hold step would have to repair, and
paths the other way would gain it.
It needs an ECO round and a new sign-off, which this run does not make.

Study: the added delays and hold in shift
-----------------------------------------

scripts/study/scan_clk_balance.tcl (a study, not a check) reads r015 with
its extraction and the shift constraints at one corner, holds each clock
gate's test enable at 0 by a case of its own (scan_en stays at 1 everywhere
else, as in sign-off's shift mode, and the gates pass the edge), and gives
the scan_clk arc of each root cell its own delay plus an added one with
set_assigned_delay; the database is not changed. Its baseline matches the
report (the same ranges by root cell) and sign-off's shift hold at SS
(+24.6 ps against +24.7); at FF it reads +5.6 ps where sign-off read +3.6.
With the middle of each window added (ring_clk root, lane pair A's, lane
pair B's; ps)::

   corner  added            scan_clk range   skew   worst shift hold   endpoints below 0
   SS      178 / 53 / 81    502.0-575.3      73.3   -30.8              3
   FF      141 / 43 / 61.3  354.3-433.3      79.0   -35.0              96

The endpoints that lose hold are the first register of chains that start at
a scan_in port in the ring_clk or lane trees (u_lane3.u_block_align.word2[30]
-35.0 ps and u_lane3.u_rx66.s1_term_payload[21] at FF, -30.8 ps at SS; their
scan inputs come from the scan_in port buffers), whose capture clock now
comes later against the same input delay, and the first stages of the
ring_clk synchronizers fed from the core_clk tree (u_ring.u_ack_sync.meta,
u_ring.u_status_sync.meta, -24.6 ps and less at FF). The ECO therefore needs
two rounds: the delay cells on scan_clk's three branches, chosen for both
corners (lane pair B's FF window is 4.2 ps wide, so a chain's delay must be
measured on its extraction and trimmed), and a hold repair in shift of about
100 endpoints, as the tenth round did for 10. Neither has been run.

Attempt: delay chains in front of the root cells
------------------------------------------------

flow/eco_scan_clock.tcl builds, on the r015 database with its extraction and
the shift constraints at SS and FF in one session (shift defines no
generated clock, so the corners do not mix), a chain of cells in front of
the scan_clk pin of the ring_clk root and of each lane root: cell by cell,
each new cell tried in every cell of a list, keeping the one that brings the
chain's delays closest to the middle of both corners' windows, until no
cell would bring them closer. Only this design step was run, three times, by
hand through the flow's run target (``make -C $FLOW_HOME ... FLOW_VARIANT=eco11
RUN_SCRIPT=flow/eco_scan_clock.tcl run`` with BRX_ECO_SOURCE at the r015
results, into a scratch build folder); no make rule calls it. The windows
(ps of added delay)::

   root cell              SS              FF
   u_ring_clk_mux.u_mux   146.9 - 210.0   111.8 - 171.3
   u_mux_a.u_out           42.6 -  64.3    32.2 -  53.7
   u_mux_b.u_out           74.0 -  88.2    59.1 -  63.4

What each cell adds in front of lane pair B's root (SS / FF, ps, the
chain's own nets unannotated): HB4xp67 RVT 86.4 / 43.2, HB4xp67 SLVT
53.8 / 32.0, HB2xp67 SLVT 33.0 / 19.1, HB1xp67 SLVT 23.2 / 13.1, BUFx2 RVT
30.9 / 15.6, BUFx2 LVT 24.0 / 13.0, BUFx2 SLVT 19.7 / 11.4, BUFx4 SLVT
25.5 / 15.6, BUFx12f SLVT 16.5 / 10.1. Every cell slows down 1.58 to 2.0
times from FF to SS, while lane pair B's window needs a ratio of 1.17 to
1.49 (the trees' offsets, which are mostly large SLVT tree buffers and wire,
grow about 1.33 times). No chain of these cells meets both corners there:
the best runs read 107.5 / 55.9 ps and 105.6 / 53.0 ps (over the SS window,
under the FF one). Taking the delay that meets SS (74.0 to 88.2 ps), the
lane pair B tree sits 5 to 14 ps too early at FF and scan_clk's skew at FF
stays at 85 to 94 ps. The ring_clk and lane pair A windows allow such a
ratio, though the greedy choice stopped short of the ring_clk window at FF
(197.1 / 99.4 ps).

Conclusion: delay cells cannot balance scan_clk at both corners while lane
pair B's own skew at FF (79.0 ps) leaves a 4.3 ps window. Balancing needs an
added delay that grows like the trees' (mostly wire behind large buffers,
for example a scan_clk trunk laid like a tree stage), or a lane pair B tree
with less skew. Neither has been made, and no database was changed: the
database of r015 stays the final one.

For the next attempt, by arithmetic on the windows' middles and not run: the
kit's extraction has one process corner, so a wire's own delay is the same
at SS and FF, while the cells above add about 1.65 times as much at SS. To
add 81 ps at SS and 61.3 ps at FF in front of lane pair B's root, a branch
needs about 31 ps (FF) of cell delay and 30 ps of wire delay; the ring_clk
root's middles (178.5 and 141.5 ps) need about 57 ps of cell delay and 85 ps
of wire. Such wire delay means a branch of one to two hundred micrometres
behind a large buffer, laid on purpose, and its delay would have to be read
on the extraction and trimmed.

Release run
-----------

From a checkout of commit 0100fa6 (the r015 record and its runs/signoff.csv)
with the r015 database, synthesis netlist, GDS and final netlist of ``make
eco10`` in build/brx,
``signoff run signoff/brx.toml -j 7 --release --out build/signoff/release``
(18:31 to 20:14 on 2026-12-26, 1 h 43 min, beside the clean-checkout run's
ECO rounds)::

   SIGNOFF PASS brx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its record check passes 17 of 17 items against runs/signoff.csv, and its
figures are those of the r015 sign-off: setup +9.0 ps at SS, +129.7 at TT,
+195.2 at FF; hold +24.7 / +19.1 / +10.3 ps functional and +3.6 ps in shift
at FF; IR drop 1.92% (12.1 mV); power 197.0 mW; 0 router and 0 DRC
violations; 1,512,750 um of wire. The lock check is not applicable in a
checkout outside the project's own folder, as in the r014 release run. The
commits after 0100fa6 change the project's own clock report, studies and
documents, none of which the sign-off reads.

Clean checkout
--------------

``make signoff JOBS=12`` from a clone of commit 4920ca6 (the content stamps
of flow/flow.mk) into an empty build folder. The run started at 10:35 on
2026-12-26 and went on over two sessions: the clone was brought forward to
each later commit with ``git pull`` (39cb393, then 0100fa6 and the commits of
this run up to 4e6c3de), none of which changed an input of a flow stage, and
``make signoff`` was started again each time from the last finished stage,
which the content stamps found with no earlier stage rerun. Detailed routing
was killed once by the kernel for memory (beside the r015 sign-off) and
restarted alone; the session stop ended the run once inside the second ECO
round, which was run again from its start.

Every stage came out as in the runs that made r015:

- synthesis: the netlist of r008, equal once the checkout's path, which
  Yosys writes into its attributes, is taken out;
- floorplan, placement and tree (2_floorplan.odb, 3_place.odb, 4_cts.odb):
  equal byte for byte to r008's;
- global routing: the same route guides byte for byte and a database equal
  in every cell, place, orientation and connection (20 bytes differ in the
  file);
- detailed routing and the finishing stage: 6_final.def byte for byte equal
  to r008's, 6_final.v equal once paths are taken out;
- the ECO rounds ``make eco`` to ``make eco4`` and ``make eco7`` to ``make
  eco10``: each round's 6_final.def and list of rerouted nets (the eighth
  reroutes none) equal byte for byte to the round that made r015 (compared
  by SHA-256), its netlist equal once paths are taken out; the tenth round's 6_final.odb is equal byte for
  byte to r015's, its SPEF after the date line, and its GDS once the date
  fields of its 273 library and structure records are blanked.

The project's own checks of ``make signoff`` were also run on the clean
build folder's final database and netlist while its sign-off ran (the same
make targets, in two parallel groups, outputs in build/early), and two of
the bad inputs, run on a routed netlist for the first time, did not do
their job:

- ``make four-state-bad`` stopped in its netlist edit before the
  simulation: on the routed netlist the prefix u_rst_ring.meta also names
  two tie cells that the flow placed beside the register. netlist_edit.py
  now counts only the instances that have the pin to be edited (commit
  92c0f02); the bad copy then fails the four-state check on ring_out_valid,
  as it must.
- ``make report-bound-bad``: its fault, one more stage on every FIFO write
  pointer synchronizer, was made when the REPORT bound read 26 cycles; on
  the r015 netlist, which reads 22, the bad copy read 23 and passed, so the
  check did not catch it. The fault is now six more stages (commit 4e6c3de),
  and the bad copy reads 28 cycles and fails (8 failed items).

Both fixes were committed and pulled into the clone before ``make signoff``
reached its own checks, and were tried once on the r015 netlist from the
project's main checkout (four-state-bad and report-bound-bad pass there,
that is, each check fails on its bad copy).

The sign-off of that build folder (``signoff run signoff/brx.toml -j 12``
inside ``make signoff``, at commit ca151ec of the clone, 21:55 to 23:17)::

   SIGNOFF PASS brx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its record check passes 17 of 17 items against runs/signoff.csv, and every
figure of its report equals the release run's on r015 except the RTL
simulation's run time: setup +9.0 / +129.7 / +195.2 ps at SS / TT / FF, hold
+24.7 / +19.1 / +10.3 ps functional and +3.6 ps in shift at FF, IR drop
1.92%, power 197.0 mW (143.2 mW in the SRAMs, 29.5 mW clock, 6.4 mW
leakage), 176,566 placed cells, 25,292 um2 of cell area, 1,512,750 um of
wire, 0 router and 0 DRC violations.

The project's own checks that ``make signoff`` runs after the sign-off:

- clock-report: FAIL, on the two listed figures and nothing else, its rows
  equal line for line to the report on r015 at 517b656 (core_clk insertion
  402.7 ps at SS in both line modes; scan_clk skew 226.9 ps at SS and
  191.8 ps at FF);
- mux-switch: FAIL, not on the design: 92c0f02, pulled into the clone
  during its sign-off, gave netlist_edit.find() two more arguments, and
  scripts/netlist_sim/mux_probes.py, which imports it, stopped with a
  TypeError ("probes not found"). Commit 7f88aa4 makes the arguments
  optional; ``make mux-switch`` then run alone in the clone on the same
  netlist (7f88aa4): pass, shortest pulse 1.5515 ns on both pairs, every
  resume within 13 cycles;
- pass: check-floorplan-cts and its bad input, clock-report-bad,
  scan-shift and scan-shift-bad, four-state and four-state-bad (with the
  fix above), report-bound (22 cycles) and report-bound-bad (with the fix
  above);
- mux-switch-bad: reported pass, but not on its own run: its simulation
  never ran (the same TypeError), and its grep found the expected ERROR
  line in the run.log that the earlier run of that target had left in the
  clone's build folder. Commit ed65ce8 makes mux_switch.sh and
  four_state.sh remove their run.log first (seen: a stale run.log and no
  netlist leave no run.log, so the target's grep fails).

``make signoff`` therefore ended with exit status 2, on clock-report (the
listed figures) and mux-switch (the import), and its mux-switch-bad result
does not count. The own-check loop of ``make signoff`` (the same twelve
targets and commands) was run again in the clone at ed65ce8, from 00:39 to
01:34 on 2026-12-27 (the loop alone, not the sign-off before it):

- clock-report: FAIL, on the same two listed figures;
- pass: check-floorplan-cts and its bad input, clock-report-bad,
  scan-shift and scan-shift-bad, four-state and four-state-bad,
  mux-switch (shortest pulse 1.5515 ns on both pairs), mux-switch-bad (its
  run.log written by this run: pair 0 lane clock low pulses of 1.0775 ns
  and more), report-bound and report-bound-bad.

So the clean checkout's sign-off and own checks agree with the README: SIGNOFF
PASS, and the clock report failing on the two listed figures only.

One ``make signoff`` at the last commit
---------------------------------------

The same clone was brought to commit 1f30629 with ``git pull --ff-only`` (the
commits since ed65ce8 change only runs/, the README and doc/) and ``make
signoff JOBS=12`` was run once from start to end, from 02:02 to 04:36 on
2026-12-27, with nothing committed in between. The content stamps found
every stage and ECO round finished (no flow stage ran), so the run was the
sign-off and the twelve own checks on the build folder's r015 database and
netlist.

The sign-off (``signoff run signoff/brx.toml -j 12``, 02:02 to 03:35)::

   SIGNOFF PASS brx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its record check passes 17 of 17 items, and each of the 15 figures of
runs/signoff.csv reads the same in its report (setup_slack_ns 0.008976,
hold_slack_ns 0.003551, power_mw 197.009, synth_cells 157298,
timed_endpoints 159021, wire_length_um 1.51275e+06, bench_egress_gbps
56.29, bench_report_cycles 22 and the rest), as do the figures that the
README quotes: setup +9.0 / +129.7 / +195.2 ps at SS / TT / FF, hold +24.7
/ +19.1 / +10.3 ps functional and +3.6 ps in shift at FF, IR drop 1.92%
(12.1 mV), 0 router and 0 DRC violations, 176,566 placed cells.

The own checks that follow it:

- clock-report: FAIL, on the two listed figures only (core_clk insertion
  402.7 ps at SS in both line modes; scan_clk skew 226.9 ps at SS and
  191.8 ps at FF); every other row passes, as in the README;
- pass: check-floorplan-cts and check-floorplan-cts-bad, clock-report-bad,
  scan-shift and scan-shift-bad, four-state and four-state-bad,
  mux-switch (shortest high and low pulse 1.5515 ns on both pairs, every
  resume within 13 cycles of the new clock) and mux-switch-bad,
  report-bound (22 cycles against 26) and report-bound-bad.

``make signoff`` ended with exit status 2, on the clock report alone, which
is what the README and signoff/pending state: the verdict and the main
figures of this run match the README and runs/signoff.csv.
