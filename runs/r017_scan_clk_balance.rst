=====================================================================
r017: scan_clk balance in shift, five ECO rounds on r015
=====================================================================

Run r017 is five ECO rounds on the final database of run r015 (``make
eco10``), made to close the one figure of the project's clock report that
r016 added: scan_clk skew in shift, 226.9 ps at SS and 191.8 ps at FF against
the specification's 80 ps per domain. Scripts at commit 758270c
(flow/eco_clock_tail.tcl, flow/eco_scan_clock.tcl, flow/eco.tcl and the
shift hold steps; rules ``make eco11`` to ``make eco15``). The rounds ran
through the flow's run target into the build folder of r008 to r015, as
variants eco11t, eco12v, eco14t, eco14w and eco15t with the settings of
those rules (a scratch makefile that includes the project's Makefile);
``make eco11`` to ``make eco15`` have not yet been run under their own
names. The database of r015 stays the final one until this run's result has
its own sign-off.

All figures are scan_clk arrivals at every register and SRAM clock pin in
shift, each clock gate's test enable held at 0 by a case of its own, on each
round's own extraction, at SS and FF, in ps: for the eleventh to thirteenth
rounds from scripts/study/scan_clk_balance.tcl (its ranges before any added
delay), for the fourteenth and fifteenth from scripts/clock_report.tcl, and
inside the rounds from flow/eco_scan_clock.tcl's own measure (FLW-0985 and
FLW-0989 lines of each round's log). The study and the script agree on the
fourteenth round's database (80.6 / 73.6 ps before its swaps).

Why the first attempt failed
----------------------------

Under each root cell the tree keeps its functional spread, so the window
that a tree's added delay must hit is 160 ps less both its own spread and
the core_clk tree's spread wide. On r015 lane pair B's spread at FF was
79.0 ps, which left a window of 4.3 ps at FF, and no chain of cells (which
slow down 1.6 to 2.0 times from FF to SS, against about 1.3 for the trees'
offsets) fitted it at both corners (runs/r016). This run first narrows the
spreads, then builds the chains.

Eleventh round: lane_clk_b tail (variant eco11t)
-------------------------------------------------

flow/eco_clock_tail.tcl with BRX_TAIL_CLOCKS = lane_clk_b, a window of 12 ps
and a gain of 25 um, on r015 at SS (func_10g)::

   clkbuf_1_1_1_clknet_root_lane_clk_b_regs  (244.73, 41.31) -> (278.53, 56.43)  longest load 92.9 -> 63.5 um
   clkbuf_3_5_0_clknet_root_lane_clk_b_regs  (263.36, 30.24) -> (305.26, 19.71)  longest load 71.8 -> 30.3 um

clkbuf_3_5_0 had driven 22 leaf buffers at x = 288 to 323 um from x = 263 um;
its leaves' inputs arrived 40 to 62 ps after its output at FF. After the
route, lane pair B's scan_clk range: SS 421.2 to 488.8 (67.6, was 72.5), FF
293.0 to 359.2 (66.2, was 79.0). Shift hold at FF then read -15.8 ps on 7
endpoints (repaired in the fifteenth round).

Twelfth round: early leaves and chains (variant eco12v)
-------------------------------------------------------

Early leaves (BRX_SCAN_EARLY_ROOTS = the core_clk test mux and lane pair B's
output stage, quantile 0.01 at FF): 20 leaf buffers had their earliest
register before the tree's first percentile (364.9 ps core_clk, 295.5 ps
lane pair B); 16 took a slower Vt of BUFx24 (14 LVT, 2 RVT), 4 kept SLVT
because a slower one would have put a register past the tree's latest or
more than 2 ps past the quantile. core_clk's FF range went from 355.4 to
361.8 - 432.2, lane pair B's from 293.0 to 294.9 - 359.2. The windows (ps of
added delay) became::

   root cell              SS              FF
   u_mux_a.u_out          42.6 -  72.5    32.2 -  60.2
   u_mux_b.u_out          74.1 - 101.5    57.3 -  82.6
   u_ring_clk_mux.u_mux  146.9 - 218.2   111.8 - 177.7

Chains, from twelve cells (SLVT buffers BUFx2 to BUFx24, HB1/HB2/HB4 SLVT,
BUFx4 LVT), each combination of two to seven scored on the measured delays
and refined on the built chain (design-time delays, SS / FF)::

   u_mux_a.u_out         BUFx4, BUFx24, BUFx24                   62.8 / 36.6
   u_mux_b.u_out         HB2, BUFx12f, BUFx24, BUFx24            99.0 / 58.8
   u_ring_clk_mux.u_mux  HB4, BUFx16f, 5 x BUFx24                197.7 / 127.9

After the route: skew 109.6 at SS and 85.7 at FF. Lane pair A and the
ring_clk tree landed within 3.5 ps of the design; lane pair B came out 26 ps
(SS) and 20 ps (FF) later. The cause, read on both extractions
(arrival and slew at FF): scan_clk's branch net to lane pair B, routed again
because its loads changed, reached the chain's first cell at 122.6 ps with a
112.3 ps edge, where it had reached the root pin at 108.6 ps with 71.5 ps;
the HB2 behind it slowed with that edge. The branch to lane pair A and the
core_clk root came out 5 ps faster. The design step cannot see this: the
branch net has no parasitics once its loads change.

A run of the design step before this one, without the slew on the first
cell and with the first attempt's one-cell-at-a-time choice (HB4 RVT first),
had read skew 112.4 at SS and 82.5 at FF after its route, lane pair B 20 ps
later than designed; its database was not kept.

Thirteenth round: trim (variant eco14t)
---------------------------------------

On the twelfth round's extraction, each tree outside its window keeps its
chain's first cell, its place and its branch net's wires; the cells after it
are taken out and chosen again, with the branch net's real delay and edge.
Lane pair A and the ring_clk tree lay inside their windows and kept their
chains. Lane pair B needed -57.0 to -29.6 ps at SS and -27.6 to -2.5 ps at
FF; three cells were taken out and two put back (HB2 kept, then BUFx8 and
BUFx24), estimated -34.7 / -21.9 ps with their two short nets unannotated.
After the route: skew 80.6 at SS and 73.6 at FF. The chain's new short nets
added 5.8 ps at SS and 3.3 ps at FF over the estimate; lane pair B's
SRAM write clock (u_fifo2, 584.9 ps) set the SS maximum.

Fourteenth round: Vt of scan_clk-only cells (variant eco14w)
------------------------------------------------------------

On the thirteenth round's extraction, each other Vt of each of the 16 cells
that only scan_clk passes (its tree buffers above the roots and the chain
cells) was timed once as the shift it makes at each root cell's output;
every choice of up to two swaps was scored by the skew at the worse corner.
The best: clkbuf_0_scan_clk and clkbuf_1_0_0_scan_clk from BUFx24 SLVT to
LVT (the second feeds the core_clk and lane pair A roots). No cell moved and
no wire changed; on the same extraction::

   corner   scan_clk range     skew   core_clk        lane pair A     lane pair B     ring_clk
   SS       520.2 - 594.9      74.7   520.2 - 585.3   528.5 - 593.4   527.3 - 594.9   558.5 - 582.2
   FF       358.3 - 431.8      73.5   361.5 - 431.8   358.3 - 420.1   358.6 - 423.2   373.8 - 397.5

The project's clock report (scripts/clock_report.tcl) on this round's
database and extraction, against r015 (SS / FF, ps)::

   clock        skew r015       skew eco14w     insertion SS r015 / eco14w
   scan_clk     226.9 / 191.8   74.7 / 73.5     -
   core_clk      73.3 /  76.8   65.1 / 70.4     402.7 / 402.7 (limit 350, FAIL)
   lane_clk_a    65.0 /  61.7   65.0 / 61.7     399.4 / 399.4 (limit 420)
   lane_clk_b    72.5 /  79.0   67.6 / 64.6     400.0 / 395.1 (limit 420)
   ring_clk      23.7 /  23.7   23.7 / 23.7     -

Every row passes but core_clk insertion at SS, the listed miss that these
rounds do not address (the latest core_clk sink is not under an early leaf).

Fifteenth round: hold repair (variant eco15t)
---------------------------------------------

The tenth round's settings (flow/eco.tcl, then shift hold at FF and at SS
in sessions of their own) on the fourteenth round's extraction. Functional
hold before repair read -24.1 ps (the early leaves delay the registers under
them, so paths into them lose hold); 115 hold buffers brought the estimate
to +9.6 ps with setup at +7.4 ps. Shift hold at FF read -27.7 ps before
repair and +10.2 ps after 16 delay cells on register pins and 5 on input
paths (one input pin, u_alloc.pin_data_q[0], had no setup budget left, as in
r015); at SS it read +19.6 ps and needed none. 137 cells new, resized or
moved, the wires of 20 nets removed; the ECO route needed two passes and
ended with 0 violations, and no antenna violation. The clock report on this
round reads the same rows as on the fourteenth (the clock nets kept their
wires): scan_clk skew 74.7 ps at SS and 73.5 ps at FF.

Sign-off checks on the fifteenth round
--------------------------------------

The fifteenth round's database, netlist and GDS were copied into a checkout
of 758270c and a part of the sign-off was run on them (``signoff run
signoff/brx.toml --only parasitics,slack,corners,electrical,clocks,drc,lvs
-j 13``, from 06:31 to 07:13 on 2026-12-27; a part of the sign-off is no
sign-off)::

   PASS  drc          3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        69 of 72 items passed
   PASS  corners      14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       33 of 33 items passed
   SIGNOFF FAIL brx (not signed off): 6 passed; failed: slack; not run: (every other check)

The three failed items are one endpoint in shift, at each corner::

   hold/shift/SS: -27.8 ps, scan_in[13] to u_lane3.u_rx66.s1_term_payload[21]$_DFF_P_/SI
   hold/shift/TT: -12.1 ps, the same path
   hold/shift/FF:  -8.8 ps, the same path

Every other setup and hold item passes in all three modes and corners:
setup +8.9 ps at SS (r015: +9.0), functional hold +19.8 / +13.0 / +10.3 ps
at SS / TT / FF (r015: +24.7 / +19.1 / +10.3); clock skew 66.1 ps, port
skew 41.5 ps, clock slew 40.3 ps at TT. The
cause: the shift budget of scan_in[13] counts from a core_clk tree register
(its input external delay ends at 472.0 ps at SS, the latency of a register
under clkbuf_leaf_254), and the chain's first register is in lane pair B's
tree, which the chains now put 50 to 75 ps later in shift than before
(546.3 ps at this register at SS); the path itself is one input buffer. The
fifteenth round's shift step at FF put delay cells on five input paths, and
its SS session read +19.6 ps and added none, so its view of this input at SS
differs from the sign-off's by about 47 ps; that difference has not been
traced. A likely cause, not verified: the shift budgets count from the
register whose clock arrival lies nearest the mean, which the ECO session
and the sign-off each pick on their own (flow/eco_shift.tcl records 11.9 ps
of difference from that choice on r010), and with the trees now overlapping
in shift, registers of every tree lie near the mean, so the choice can move
a budget by tens of ps. A delay cell on that SI path (and a look at the other scan_in paths
into lane trees) is the next round; this database is not signed off.

The failing register and the flow's shift sessions
--------------------------------------------------

Read in the RTL after the record above: u_lane3.u_rx66 is clocked by the
lane's path_clk, the output of its path clock gate (brx_lane, u_path_gate,
whose test enable is scan_en). The shift constraints hold scan_en at 1, and
the timer passes no rising edge through a clock gate whose test enable is
held at 1 by case analysis (found in r016 for the clock report). In the
flow's shift sessions (flow/eco_shift.tcl, rounds one to fifteen) every
register behind a lane clock gate therefore has no scan_clk arrival: its
shift hold is not timed there, and the mean clock arrival from which the
shift port budgets count leaves those registers out, while sign-off times
them. That explains why the fifteenth round's SS session saw nothing on
this path. The fifteenth round's database itself could not be read again:
its build folder no longer exists on this machine.

scripts/study/shift_gates.tcl shows the mechanism on the tree-stage
database (4_cts.odb) of the rebuild that ``make signoff`` is making from a
clone of commit 153ec57, at SS with the tree stage's placement estimate, the
shift constraints read after the estimate::

   test enables held at 0   scanned registers without a scan_clk arrival   paths through s1_term_payload[21]/SI   worst shift hold
   none (as the flow)       4,840 of 25,322                                 0                                      +20.86 ps
   all 12 clock gates       0 of 25,322                                     1, +31.54 ps                           +19.30 ps

With the gates held, the path is the one that sign-off failed on the
fifteenth round: scan_in[13]'s budget counts from u_mpcp2.queue_held_q[4]
under the core_clk tree (472.9 ps), the register's clock comes through
u_lane3.u_path_gate at 518.2 ps, and the path is scan_in_buffer_13 alone.
At the tree stage, before the r017 chains put lane pair B 50 to 75 ps later
in shift, it has 31.5 ps of hold; after them sign-off read -27.8 ps. Read
with the constraints before the estimate, the same path reads +42.46 ps,
because the register that the budgets count from is then chosen on untimed
wires: the choice of that register moves a budget by about 11 ps, which is
why the ECO's shift sessions read their parasitics first.

flow/eco_shift.tcl now takes BRX_ECO_SHIFT_GATES: each clock gate's test
enable is then held at 0 by a case of its own before the shift constraints
are read (as flow/eco_scan_clock.tcl and the clock report do), and the
gates' own enable pins are left out of the endpoints. ``make eco16`` is a
sixteenth round from the fifteenth with it set and otherwise the fifteenth
round's settings. Without the setting the script does what it did, so the
rounds up to the fifteenth are unchanged. The sixteenth round has not been
run: it needs ``make eco10`` to ``make eco15`` rebuilt first.

Reproduction and limits of this record
--------------------------------------

- The rounds ran under variant names of a scratch makefile, with the
  settings of the rules ``make eco11`` to ``make eco15``; the thirteenth
  round's first run wrote no wire removal (a bracket error in the trim step,
  fixed before the run that is recorded) and, like one run of the design
  step, ended with a Tcl error after its database was written because the
  script file was edited while the session read it: OpenROAD reads a script
  as it runs it, so a script must not change while a round uses it.
- Functional figures of these rounds (setup, hold, the functional clock
  report) are not in this record; the fifteenth round's result needs the
  whole sign-off before it can replace r015.
