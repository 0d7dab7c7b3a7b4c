=====================================================================
r020: core_clk leaf parent nets split at the SRAM columns (tree stage)
=====================================================================

Run r020 takes the repaired RTL of r019 (RTL of f0f05a1, the same
synthesis, floorplan and placement, which the content stamps kept) through
the tree stage again with one change, flow/clock_split.tcl (commit
167ccfa), and judges it at global route. It answers the cause that stopped
r019: hold at the SRAM inputs of one core_clk branch, up to 265 ps short at
FF after global routing. Started on 2026-12-28 in the checkout's build
folder, NUM_CORES = 8.

Where the wire of clknet_6_62__leaf went
----------------------------------------

scripts/study/clock_net_route.tcl (global route of a tree-stage database
without repair, then the global-route estimate) ran first on the tree-stage
database of the attempt of 426e304 (runs/r019, section One attempt), which
has the same tree above the SRAM clock buffers. Its guides for
clknet_6_62__leaf, by layer: M4 148 um, M5 233 um, M6 64 um, and about
10 um on each of M1 to M3 at the pins. The net's driver, the level-6 buffer
clkbuf_6_62__f, stands at (264, 152) um, left of the SRAM column of port 2's
store bank 1 and checker schedule; its 17 loads lie in three channels
between SRAM columns: one leaf buffer at x = 286 um, eleven loads (leaf and
SRAM clock buffers) in the channel from x = 299.4 to 316.0 um, and five in
the channel from x = 349.5 to 366.1 um, beyond the column of port 3's store
bank 1, checker schedule and port 2's queue-state SRAM, which runs without
a gap from y = 106 to 190 um. The guides go from the driver down to
y = 92 um, below the foot of those columns, east along M4 to x = 358 um and
up again: about 150 um of wire where the placement estimate takes the
Steiner tree across the columns. The whole net's charge passes through that
detour, so its sinks saw up to 357 ps of wire delay (the load nearest the
driver, 22 um away on the near side, arrived 311 ps before the latest). The same study ranks
every clock net by its largest driver-to-sink wire delay after global
routing: the next was clknet_6_59__leaf at 99.1 ps, then 79.4 and 74.8 ps.

Why the global router takes M4 around the columns rather than M6 over them,
with the clock nets' layer range set to M5 to M7 in the database, has not
been read.

The change
----------

flow/clock_split.tcl gives each load of a core_clk leaf parent net the
channel between the SRAMs to its left and right at its height. Where two or
more loads lie in a channel other than the driver's, with their centre at
least 30 um from the driver, they get a buffer of their own (the leaf
buffers' cell, BUFx24 SLVT) at their centre, driven from the net, so that
one buffer pin sits behind the long wire. flow/post_cts.tcl runs it after
the SRAM clock buffers are hung and before repair, then legalizes. It
placed 14 buffers on core_clk (FLW-0923), two of them on clknet_6_62__leaf::

   [INFO FLW-0923] Clock split: 5 loads of clknet_6_62__leaf_clknet_root_core_clk in channel 349.5:366.1 on clkbuf_split_1 at (354.4, 166.8), 104.8 um from its driver.
   [INFO FLW-0923] Clock split: 10 loads of clknet_6_62__leaf_clknet_root_core_clk in channel 299.4:316.0 on clkbuf_split_2 at (306.6, 149.7), 44.7 um from its driver.

Each split adds one buffer level to the leaves below it; the tree builder
had balanced the tree without it.

Tree stage
----------

The stage took 20 min 43 s (peak 5.1 GB). Setup repair met every endpoint;
hold repair inserted 5,002 buffers on 6,418 endpoints (r019: 3,821 on
7,090) and left -20.4 ps on one scan input, u_fifo2.tag_mem[51][1]/SI
(RSZ-0064; r019: -31.1 ps); the shift hold step put 315 delay cells on 306
register pins, 19 of them without setup budget (r019: 376 cells, 417 pins,
71 without budget)::

   [INFO FLW-0933] Shift hold: 315 delay cells on 306 register pins, 19 pins without setup budget.

The project's clock report on the tree-stage database with placement
parasitics (scripts/clock_report.tcl, BRX_CLOCK_SPEF=placement, func_10g),
insertion / skew in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk, r020
     - core_clk, r019
     - lane_clk_a / lane_clk_b, r020
     - ring_clk, r020
   * - SS
     - 375.5 / 70.1 (fails insertion, limit 350)
     - 403.8 / 98.4 (fails both)
     - 410.4 / 64.9, 418.5 / 58.3
     - 271.8 / 40.3
   * - FF
     - 270.2 / 58.8
     - 308.2 / 96.8
     - 294.8 / 60.0, 302.3 / 60.3
     - 201.6 / 38.5

core_clk registers span 305.4 to 375.5 ps at SS, the latest now
u_mpcp3.tbl_rdata[118] (r019: the port 2 and 3 queue-state SRAMs at
401.3 ps); the SRAM clocks arrive between 314.5 and 375.3 ps. The lane and
ring trees are as in r019.

At global route
---------------

The same study on r020's tree-stage database (global route, no repair; log
kept in the build folder as r020_study_grt.log):

.. list-table::
   :header-rows: 1

   * - Figure (global-route estimate, before repair)
     - r020
     - before: the 426e304 tree (in brackets r019's tree, at FF, from its record)
   * - clknet_6_62__leaf guides by layer
     - M5 108 um, M6 95 um, under 3 um on M1 to M4
     - M4 148, M5 233, M6 64 um
   * - clknet_6_62__leaf wire capacitance
     - 34.9 fF (4 loads)
     - 117.2 fF (124.6 fF)
   * - largest wire delay on that net
     - 56.2 ps (to clkbuf_split_1)
     - 356.6 ps (363.2 ps)
   * - largest wire delay of any clock net
     - 64.1 ps (clknet_3_3_0 of lane_clk_a, to an SRAM clock buffer)
     - 356.6 ps
   * - worst hold
     - -55.7 ps (u_mpcp0.merge_values_q[102]/D -36.6, u_mpcp1.u_llid addr_in -34.3 in core_clk)
     - (-265.3 ps, checker 3 schedule)
   * - worst setup, SS, before design repair
     - -483.8 ps
     - not read (r019's stage read -374.0 ps after design repair)

The leaf inputs behind clkbuf_split_2 arrive at 600 ps and those behind
clkbuf_split_1 at 618 to 620 ps after global routing, against 807 to 875 ps
on the 426e304 tree. Wire delays and arrivals in this section are the
study's arrival_max_rise, the latest over the session's two corners (the
study's log header for the ranking says fast corner, which the script did
not select; corrected in the script). Worst hold and setup are
report_worst_slack over both corners; the hold endpoints named are from the
study's path list at FF. The worst hold before repair is now of the
size that r008's global-route repair met with 855 buffers (runs/r008).

The global-route stage with its repair (make grt)
--------------------------------------------------

``make grt`` on r020's tree stage, from its stage log while it ran: pin
access 446 s; global routing 701 s, no overflow, 1,917,902 um (r019:
1,955,679 um); design repair 1,286 s (r019: 1,564 s); setup repair (aiming
50 ps above zero) took 1,392 violating endpoints to +22.3 ps, with 8
endpoints inside the margin (RSZ-0062; r019: +16.1 ps, 36). Hold repair
found 2,074 endpoints, the worst -65.3 ps at
u_ring.u_bridge.mpcp_tbl_wdata[121]/D (r019: 3,243 endpoints, -261.9 ps),
and its progress row at iteration 290 read::

        290 |      12 |      48 |            0 |    +0.1% | -11.732 | -1892.872 | u_ring.u_bridge.mpcp_tbl_wdata[54]$_SDFFE_PP0P_/D

where r019's stood at -223.3 ps at iteration 660. The hold repair ended
with every endpoint met (the run's final row)::

      final |      43 |    1143 |            0 |    +0.6% |  15.003 |   0.000 | u_mpcp3.queue_held_q[86]$_DFFE_PP_/SI

1,143 hold buffers (r008: 855), 182,391 cells after the stage's
legalization with no placement failure. The stage took 1 h 32 min at a
peak of 7.0 GB. No congestion report was written after the repairs'
incremental routes (the flow writes one only where overflow remains);
setup after the hold repair and the overflow figure after it were not
read.

Detailed routing and the finishing stage
----------------------------------------

The tree and global-route stages ran with flow/clock_split.tcl as at
167ccfa; commit 58b0bc0 changed only its header comment. The content stamp
of the tree stage was written again for the committed file without running
the stage again, on that reading (git diff 167ccfa 58b0bc0 --
flow/clock_split.tcl shows comment lines only). A first ``make route`` in
this session, started before that, began the tree stage again and was
stopped after one minute; its clean step removed the tree stage's
databases (4_1_cts.odb, 4_cts.odb, 4_cts.sdc) from the build folder, so the
floorplan check with stitched chains now reads the global-route database
(flow/flow.mk, check-floorplan-cts).

``make route`` (detailed routing on 8 threads, nothing else running):
1 h 52 min for the stage, 1 h 43 min of it in the detailed router, peak
47.7 GB in the router with up to 12 GB of the swap file in use. Violations
after each iteration::

   59,212 / 8,141 / 5,516 / 186 / 17 / 3 / 3 / 1 ... 0 after iteration 21

1,590,482 um of wire (r008: 1,514,114 um on the RTL of 1b47e42), 2,009,425
vias. Fill took 20 s. ``make finish`` took 7 min; its IR report (static,
slow corner, the flow's own power estimate) reads VDD 2.33% (14.7 mV) and
VSS 2.22% (14.0 mV), against the specification's 2%.

First ECO round (make eco-r020)
-------------------------------

The round (flow/flow.mk, commit 9d1f5d3) starts with the IR step of the
third round: 23 clock buffers lay more than 3 um from a VDD strap, 22 moved
beside one (clkbuf_6_58__f stayed 3.82 um away), and the wires of 34 nets
were removed. Those nets take the placement estimate in the repair session
(BRX_ECO_IR_ESTIMATE, new in flow/eco.tcl); the rest is the finishing
stage's extraction. The repair session's figures (FLW-0940), both corners::

   before repair:                      setup -100.1 ps, TNS -3732.4 ps, hold -37.6 ps, 10 slew pins
   after design and setup repair,
     127 changed nets estimated:       setup  +11.6 ps, TNS 0.0 ps,     hold -37.6 ps, 0 slew pins
   after the hold repair, 749 changed
     nets estimated:                   setup  +11.6 ps,                 hold -44.8 ps
   after the second hold repair,
     763 changed nets estimated:       setup  +11.6 ps,                 hold -35.2 ps

Each hold repair ended with its own view at +10.0 ps or better (the first
stopped at +4.0 ps, RSZ-0064); the estimate of the changed nets read again
after it moves hold back by 45 ps. The cause of that swing has not been
read. Before repair the worst hold endpoints were scan inputs of core_clk
registers (u_mpcp3.tbl_rdata[118]/SI -37.6 ps, u_mpcp0.queue_held_q[56]/SI
-35.0 ps) and one lane_clk_a synchronizer (-24.2 ps).

The shift hold step, fast corner: -70.0 ps before repair, 245 delay cells on
264 register pins and 17 on 50 pins from the inputs, 62 pins without setup
budget (u_alloc.pin_data_q and u_alloc.rpt_ready_q among them), -8.8 ps
after repair; slow corner 22.5 ps with nothing to repair. In all 659 cells
new, resized or moved and the wires of 709 nets removed for the ECO route.

The round's route stopped at once in its first run: the shared route
recipe (ECO_ROUTE_ROUND in flow/flow.mk) wrote the pass counter as
``$$$$pass``, which a recipe's single expansion of ``$(call)`` leaves as the
shell's process id, so pass 1 looked for the database of a later pass
(read_db, signal 6). The recipe now writes ``$$pass``; the route, compare,
finishing report, GDS and copy of this round ran from there with the same
commands (make -n eco-r020 from the route on), without running the repair
sessions again.

Whole sign-off of the finished database
---------------------------------------

``signoff run signoff/brx.toml -j 6`` on the finishing stage's database,
GDS and netlist (copied into a clone of 6b7632d, before any ECO round), run
beside the first ECO round; it took 2 h 32 min and ended
``SIGNOFF FAIL brx (not signed off): 25 passed; failed: slack, clocks,
electrical, record``::

   PASS  size 2 of 2, design 14 of 14, structure 6 of 6, grid 7 of 7, equiv 6 of 6
   PASS  lvs 7 of 7, coverage 9 of 9, rtl 7 of 7, bench 19 of 19, parasitics 3 of 3, corners 14 of 14,
         placement 4 of 4, crossings 25 of 25
   FAIL  electrical 16 of 19: slew at SS in func_10g, func_1g and shift, 10 pins over;
         worst hold16524/Y 421.7 ps (at most 320)
   FAIL  slack 62 of 72:
         setup/func_10g/SS  -68.1 ps, u_alloc.last_port_q[0] to u_alloc.alc_rpt_queue[22]; 67 of 54,095 endpoints
         hold/func_10g/TT    -1.3 ps, alc_gnt_data[51] to u_alloc.pin_data_q[51]; 1 endpoint
         hold/func_10g/FF   -10.1 ps, u_fifo3.wr_ptr[0] to u_fifo3.u_sram.u_mem/waddr_in[0]; 16 endpoints
         (func_1g the same)
         hold/shift/SS, TT, FF  -47.6, -47.6, -48.7 ps, alc_gnt_data[51] to u_alloc.pin_data_q[51]; 13, 20, 77 endpoints
         output_hold/shift/FF  -11.2 ps, u_ring.ring_out_data[15] to ring_out_data[15]; 12 of 398
   FAIL  clocks 24 of 33: core_clk port skew 87.1 / 76.9 / 71.3 ps at SS / TT / FF (at most 50;
         u_alloc.alc_rpt_queue[76], 60 of 326 port registers over at SS); clock pin slew
         136.3 ps at TT at u_ring.cfg_ebd[34]/CLK (at most 60; 7 pins)
   FAIL  record 10 of 17 (the figures differ from r015's row in runs/signoff.csv)
   PASS  gatesim, power, drc 3 of 3, ir 2 of 2, macros 23 of 23, mutants 3 of 3, constrained 26 of 26,
         exceptions 3 of 3, sdc 33 of 33, routing 6 of 6, goals 3 of 3

The layout checks that need no ECO pass on the routed repaired RTL; what
fails is what the ECO rounds repaired on r008 (setup at the allocator's
report registers, hold at the SRAM inputs and the alc_* inputs, shift hold
and the slew at hold buffers).

What the first round did to the lane_clk_a tree
-----------------------------------------------

The second round (make eco-r020-2, below) reads the first round's routed
extraction: setup -91.8 ps (u_checker1.head_early_q[29]), TNS -2,835.6 ps,
hold -85.9 ps at u_fifo0.u_sram.u_mem/wdata_in[26], [22] and [24], four
slew pins. The IR step had moved clkbuf_sram_0 and clkbuf_sram_4 by 5.6 um
(4.41 to about 1.2 um from a strap), and so the wires of their input net,
clknet_3_3_0_clknet_root_lane_clk_a_regs, were removed; the repair session
timed that net on the placement estimate, and the ECO route laid it again.
That net was already the slowest clock net at global route (64.1 ps, above).
On the extraction after the ECO route it breaks the slew limit, and
u_fifo0's SRAM clock arrives late enough to fail hold on its data inputs by
86 ps. The finishing stage's IR report still reads 2.33% on VDD after the
moves (2.23% on VSS), so the IR step did not reach the worst point either.
The second round's slew step put a buffer on that clock net (flow/eco.tcl
splits every remaining slew pin from its wire, clock nets included), and
its repair session then read hold +3.8 ps.

Second ECO round (make eco-r020-2)
----------------------------------

Repair on the first round's extraction, settings of the tenth round with
the shift gates held (flow/flow.mk). Repair session: setup -91.8 to +0.8 ps,
hold -85.9 to +5.6 ps on its estimate of 45 changed nets. The shift hold
step at the fast corner read -14.0 ps before and after: 10 delay cells on
32 register pins, 22 pins without setup budget, and from the inputs 39
pins without setup budget and no cell placed; the slow corner read
+22.5 ps. 38 cells new, resized or moved; the ECO route's first pass ended
with 0 violations (200, 12, 11 ... 0), 80 nets touched (0.04%), 0 held
nets changed. The flow's IR report is unchanged (2.33% VDD, 2.22% VSS).
``signoff run --only slack,electrical,clocks -j 4`` on the second round's
database (a partial run, which is no sign-off): electrical 19 of 19 pass;
slack 69 of 72, failing setup -2.6 ps at SS in func_10g and func_1g (one
endpoint, u_ring.cfg_guard[5] to u_checker1.head_early_q[29]) and shift
hold -13.8 ps at FF (9 endpoints, alc_rpt_ready to u_alloc.rpt_ready_q),
the input paths without setup budget named above. clocks 28 of 33: core_clk
port skew 54.9 ps at SS (at most 50; u_alloc.alc_rpt_link[6], 43 of 326
port registers over) and clock pin slew 136.3 ps at TT at
u_ring.cfg_ebd[34]/CLK (7 pins, as on the finished database).

Third ECO round (make eco-r020-3)
---------------------------------

Made for what the second round's partial sign-off left (commit 0cc8cea).

Clock net step (flow/eco_clock_net.tcl), on the second round's extraction
at SS: three clock tree nets had a clock pin over 80 ps of slew
(clknet_2_0_0_clk_ring 134.6 ps at u_ring.cfg_ebd[34]/CLK, the wire
resistance of one BUFx24 net over the ring's ten leaves; two core_clk leaf
nets at 134.2 and 110.9 ps at their farthest registers). Each is split in
two: the loads fall into two groups by place, and the far group moves to a
copy of the driver at its centre, on a VDD strap. clknet_split_6, whose
BUFx24 drove twelve leaves and two SRAM clock buffers (37 ps of output
slew), is split the same way, and the leaf buffers 115, 125, 249 and 251,
which carried the latest core_clk port registers behind clkbuf_split_7, _8
and _9, hang one level higher. Four buffers added, 18 nets opened. On the
placement estimate of those nets, the core_clk port registers lay within
36 ps of their mean at SS (48.6 ps on the second round's extraction); the
eco.tcl repair read them on the same estimate (BRX_ECO_IR_ESTIMATE).

Repair (eco.tcl, setup margin 5 ps): setup -25.1 to +7.2 ps. Hold read
-27.2 ps before and -47.9 ps after the two hold repairs on the estimate of
the changed nets, where the repair's own last iteration read +10.0 ps: the
endpoint is u_checker1.next_early_q[1], from u_ring.cfg_guard[1], a ring to
core path that the flow's constraints time under scan_clk (the clock split
made the ring's leaves earlier). The shift step at the fast corner read
-51.7 ps and put 242 delay cells on 254 register pins; 25 pins and 31 input
pins had no budget for an HB4. The new fine step (flow/eco_shift_fine.tcl:
HB1 up to HB4 within each pin's setup budget at SS, read in a session of
its own) took the remaining 34 pins from -15.0 ps to their margin (10 ps,
20 ps behind the inputs) with 34 cells: u_alloc.rpt_ready_q +17.6 to +30.0
ps with one HB1, u_checker0.next_early_q[1] -15.0 to +12.1 ps with one HB3.
The ECO route: pass 1 ended with 14 violations on 25 nets, pass 2 with 0;
741 nets touched (0.40%), 378 rerouted, 363 new, 13 held nets changed (the
nets of pass 1's violations). The flow's IR report stays at 2.33% on VDD.

On its extraction (the flow's, SS, func_10g constraints): core_clk port
registers within 39.2 ps of their mean (37.4 ps late, 39.2 ps early),
clock-pin slews on the split nets 17 to 38 ps; setup -8.7 ps on six
crossing paths from u_ring.cfg_guard into the checkers (maximum delay;
u_ring.cfg_guard[2] drives 19.9 fF at 257 ps of slew), where the repair
session read +12.3 ps; hold +7.0 ps at FF, shift hold +2.3 ps at FF
(cwb_out_start). These are the flow's readings, not sign-off's.

The whole sign-off of the third round was started (`signoff run -j 6`,
own folder) and stopped after 1 h 19 min for the fourth round's, with
lock, size, structure, design, equiv (6 of 6), bench (19 of 19), grid (7
of 7), coverage (9 of 9) and placement (4 of 4) passed. Nothing failed in
that part. The project's own checks ran in full on the third round's
netlist and database: the floorplan check and its bad input, the scan
shift simulation, the mux switching run and the REPORT bound pass with
their bad inputs; the clock report fails (below); the four-state reset
simulation fails (below).

Fourth ECO round (make eco-r020-4)
----------------------------------

Repair on the third round's extraction with a setup margin of 10 ps, then
the shift step and the fine step (commit d19f69a). Repair session: setup
-13.9 to +6.2 ps, hold +10.0 ps on the estimate of 23 changed nets. Shift
at the fast corner -0.9 ps before, one HB4 cell; the fine step took 12
pins from -6.3 ps to their margin with 12 cells. ECO route: 0 violations
in the first pass, 63 nets touched (0.03%), no held net changed.

On its extraction (the flow's, SS and FF, the functional 10G and shift
constraints), setup is -3.1 ps at one endpoint, u_alloc.pin_data_q[21]
behind the input alc_gnt_data[21] (+11.6 ps on the third round's), with
the ring-to-checker crossings at +6.0 ps or more. Hold is +10.0 ps at FF,
and shift hold +2.8 ps at FF (cwb_out_start).
The fine step put an HB3 in front of pin_data_q[21] against a budget of
142.2 ps that it read from the flow's written constraints
(6_final.sdc). Those time the allocator inputs from a fixed reference pin
(u_mpcp1.tbl_rdata[99]/CLK), the one at the mean clock arrival when they
were written. Sign-off and the functional constraints take the register at
the mean of this database, which gives that input path 11.6 ps. The fine
step's budget session should read the functional modes' own constraints
(not changed here, since the third and fourth rounds are built with it). The same pin misses shift hold by 0.9 ps without a cell, so
the window is about 12 ps at SS for a delay that is about 2.3 times
smaller at FF. A Vt swap of the pin's input buffer would fit it, but an
HB cell does not.

Whole sign-off of the fourth round
----------------------------------

``signoff run signoff/brx.toml -j 10 --record`` from a checkout of d19f69a
with the fourth round's database (2 h 13 min):
``SIGNOFF FAIL brx (not signed off): 26 passed; failed: slack, clocks``.

.. list-table::
   :header-rows: 1

   * - Item
     - Second round (partial)
     - Fourth round
   * - setup at SS
     - -2.6 ps (1 endpoint)
     - -2.3 ps (1 of 54,095, alc_gnt_data[21] into u_alloc.pin_data_q[21])
   * - hold at FF, functional and shift
     - +5.2 ps; shift -13.8 ps
     - +10.1 ps in every mode
   * - core_clk port skew at SS / TT / FF
     - 54.9 / 47.9 / 44.0 ps
     - 42.4 / 37.3 / 34.4 ps
   * - clock pin slew at TT
     - 136.3 ps (7 pins)
     - 61.7 ps (2 pins, u_mpcp0.out_entry_q[1][110])
   * - IR drop VDD / VSS
     - not run
     - 1.43% / 1.58%

Every other check passes (LVS, DRC, equiv, rtl, gatesim, bench, coverage,
mutants, crossings, power, routing, electrical, macros, sdc, constrained).
The record figures were written in that checkout only and are not
committed. The fifth round mends the setup miss (below); the slew at the
2 pins needs a clock net repair in a further round.

Fifth ECO round (make eco-r020-5)
---------------------------------

brx_eco_fine_018941, the HB3 in front of u_alloc.pin_data_q[21], goes from
RVT to LVT through the apply step of flow/eco_vt.tcl (checked against the
LEF, no wire changed). On the fourth round's extraction: setup +17.3 ps at
that pin under the functional 10G constraints, worst setup +6.0 ps. Its
whole sign-off (checkout of 01b9294, ``-j 8 --record``, beside the fourth
round's) ended::

   SIGNOFF FAIL brx (not signed off): 27 passed; failed: clocks

with setup +7.0 ps and hold +10.1 ps (slack 72 of 72), electrical 19 of 19,
gatesim, LVS, DRC, crossings, rtl, mutants and power passing. clocks fails
only on clock pin slew at TT at the same 2 pins as the fourth round (the
fifth keeps their wires). This is the last finished layout of the RTL of
f0f05a1; its record was not committed, because the run failed.

Own checks on the repaired RTL
------------------------------

Run on the third round's netlist and database (make targets of the
signoff target's list, one after the other):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan-cts, and its bad input
     - pass, pass
   * - clock-report, and its bad inputs
     - fails; the bad inputs fail as they must
   * - scan-shift, and its bad input
     - pass, pass
   * - four-state, and its bad input
     - fails; the bad input fails as it must
   * - mux-switch, and its bad input
     - pass, pass
   * - report-bound, and its bad input
     - pass, pass

The clock report reads core_clk skew 132.2 ps and insertion 424.6 ps at SS
(limits 80 and 350 ps), 113.8 ps of skew at FF, lane_clk_b 83.8 ps of skew
and 426.0 ps of insertion at SS (limits 80 and 420 ps) and 80.2 ps at FF,
and scan_clk 300.4 ps of skew in shift at SS. On r015 core_clk skew was
73.3 ps. The clock split of this run's tree stage and the ECO rounds'
moves leave the core_clk leaves 292 to 425 ps after the source; the tree
has not been rebuilt.

The four-state reset simulation reports alc_rpt_valid unknown from
347.3 ns and pb_valid, pb_sof, pb_eof and the pb_* data from 349.3 ns, in
182 of 1106 samples. It fails the same way on the finished database's
netlist before any ECO and on the second round's, so it comes with the
repaired RTL, not with the layout or the ECO rounds: the synthesized
netlist fails the same way. It passed on r015 (RTL of 1b47e42). The cause
is the lane FIFO's flush handshake at power-up, which stays unknown in
gates while the RTL's if statements hide it (doc/verification.rst, Lane
FIFO power-up in gates); ``make fifo-powerup`` shows it on the FIFO alone
(42 of 42 cases fail) and a two-line RTL change passes it, not applied.

What is not done
----------------

- The repaired RTL is not closed or signed off: the fourth round fails
  setup by 2.3 ps and clock slew by 1.7 ps at 2 pins at TT; the fifth
  mends the setup and fails only on the slew (27 passed; failed: clocks).
- The four-state reset simulation fails on the repaired RTL's netlists.
  The RTL change that mends its cause needs a new layout and is not made.
- The clock report fails on core_clk and lane_clk_b skew and insertion;
  the tree is not rebuilt.
- The fine step reads its budgets from the flow's written constraints
  (above).
- The eco.tcl repair session's hold after its hold repair differs by up
  to 58 ps from its own reading after the changed nets are estimated
  again (third round: +10.0 against -47.9 ps on a ring-to-core path that
  only the flow's constraints time under scan_clk); the cause is not read.
- The IR step did not lower the flow's IR figure (2.33% on VDD); the worst
  point was not located.
- core_clk insertion at the tree stage is 375.5 ps at SS, above the
  specification's 350 ps.
- Why the global router took M4 around the SRAM columns is not read.
- The third round's content stamp was written again after the round: the
  fine step was corrected three times (an instance name that insert_buffer
  changes, fillers, the estimate's order) while the round ran, before the
  round reached it, so the round ran the committed file.

Mutant check beside the run
---------------------------

The mutant check on the repaired RTL with late_grant_cases (commit
bb90fd3), run from the checkout at 167ccfa beside this run (signoff run
--only lock,design,bench,mutants -j 4; bench 19 of 19 in 1,617 s, mutants
3,716 s), catches 27 of 30 mutants over all modules and 19 of 20 in control
logic; mutant 104 is caught, and 12, 22, 23 and 97 survive as before.
