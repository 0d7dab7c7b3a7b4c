=====================================
r009: the ECO on the routed r008 block
=====================================

Run r009 is the first ECO round (``make eco``, commit 75c3816) on the routed
database of run r008 (RTL of 1b47e42, flow of 6086504), with the extracted
parasitics of r008's finishing stage. Its result is the input of the second
round, run r010 (runs/r010_eco_round2.rst), whose database is the final one.
A rebuild from a clean checkout runs r008's stages again before the ECO: the
tree stage is unchanged by the later edits (flow/modes.tcl adds output ports
only to the ECO's shift hold step), and no such rebuild has been run.

Reasons, from the sign-off of r008 (runs/r008_closure_batch.rst): setup
-19.6 ps at SS on 5 endpoints into the allocator's output registers, FF hold
-2.3 ps, shift hold -46.8 ps, shift output hold -5.9 ps on two ring outputs,
8 slew pins at SS, clock-pin slew 62.8 ps at TT on 3 pins and core_clk port
skew 68.8 to 71.5 ps on the allocator's output registers.

Clock moves (flow/eco_clock.tcl)
--------------------------------

Port budgets count from the mean clock arrival at the port registers, and
sign-off allows each of them 5% of the period from it. The flow's timer with
r008's extraction found 334 core_clk port registers, a mean arrival of
367.1 ps at SS (sign-off, with its own derates: 326 and 334.8 ps) and a
largest distance of 69.6 ps (sign-off: 68.8 ps), on
u_alloc.alc_rpt_queue[117]. The step moved 33 register clock pins to leaf
nets of the same clock behind the same root, each at most 60 um from the
register, with at most three new pins a leaf:

- 22 port registers later than the mean by more than 38 ps (all in the
  allocator, 397.8 to 436.8 ps) to leaves 32 to 36 ps after the mean;
- 8 port registers before the mean, among them
  u_alloc.alc_rpt_queue[18], the end of r008's worst setup path, from
  348.7 to 376.5 ps;
- the 3 register clock pins with the worst clock-pin slew at SS (66.2 ps,
  u_mpcp1.out_entry_q[3][112] and its neighbours), which are the three that
  failed at TT, to a neighbouring leaf.

The wires of the 26 leaf nets that gained or lost a pin were removed for the
route.

Functional repair (flow/eco.tcl)
--------------------------------

With the moves, the flow's timer read setup -18.4 ps (TNS -42.3 ps; -21.6 ps
before the moves), hold -35.7 ps and 8 slew pins. repair_design inserted 31
buffers on 30 nets and resized one cell; the three pins that it left over the
limit at the end of long wires (up to 325.0 ps) were split from their wire by
a buffer halfway along it. Setup repair resized 10 cells, swapped pins on 7
and cloned 2, and hold repair inserted 51 buffers::

   [INFO FLW-0940] before repair: setup -18.4 ps, TNS -42.3 ps, hold -35.7 ps, 8 slew pins, 0 capacitance pins
   [INFO FLW-0940] after repair, before routing: setup 10.9 ps, TNS 0.0 ps, hold 5.3 ps, 0 slew pins, 0 capacitance pins

Shift hold (flow/eco_shift.tcl)
-------------------------------

With the shift constraints alone, hold read -58.8 ps. Delay cells in front
of 203 register pins and output ports (305 cells, each charged against the
pin's functional setup slack) took it to +10.1 ps, with no pin short of
budget. In all, 403 cells were new, resized or moved. The wires of every net
on them were removed, and of 11 more nets whose pins changed on unchanged
cells (pin swaps and loads moved to a clone by setup repair): 318 nets.

The first ECO database of this run (attempt 1) removed only the wires of
nets on changed cells. Its read-back of the SPEF left 20 drivers without
parasitics and its sign-off failed LVS (5 of 7 items), because those 11 nets
kept wires that no longer met their pins. The pin comparison was added
(flow/eco_shift.tcl, FLW-0953) and the ECO was run again from its first
step (attempt 2, the final database); the figures in this record are those
of attempt 2 where they differ.

Route (flow/eco_route.tcl, flow/eco_droute.tcl)
-----------------------------------------------

Every net that kept its wires was held as special wiring with its own wire
detached: 176,554 nets held, 725 to route (0.41%). Two problems were met on
the way and fixed in a04a116: the detailed router rewrites the wire of every
net that it reads, held ones included (hence the detached wires), and it
crashed twice while writing back the access points of cells whose nets are
all held (signal 11 in dbITerm::setAccessPoint; the stored access points are
now dropped before the route).

- Pass 1: 725 nets, 16 min 27 s on 8 threads, peak 27.5 GB; 1,725
  violations after the first iteration, 3 shorts on M2 against held wires
  left after 12 iterations. Their 6 nets lost their wires.
- Pass 2: the 6 nets, 50 s, no violation.

flow/eco_compare.py on the result::

   eco compare: 177279 signal and clock nets, 176552 exactly as before, 335 rerouted, 392 new, 0 open, 727 touched (0.41%), 3 held nets changed

The three held nets that changed are those released for pass 2. Fill, the
finishing stage (extraction with the platform's rules) and the GDS followed.

Project checks on the final database
------------------------------------

The final netlist of attempt 2 is byte for byte the netlist of attempt 1
(cmp), since the second attempt changed only wires; the netlist simulations
ran on the netlist of attempt 1, the clock report and the port margins on
the database of attempt 2.

- REPORT bound (``make report-bound``): 22 core cycles from all starts
  (limit 26), egress 56.29 Gb/s; pass.
- Mux switching (``make mux-switch``): shortest high and low pulse 1.5515 ns
  on both pairs (limit 1.5515 ns), the lane back at most 13 cycles after the
  enable (limit 16); pass.
- Four-state reset (``make four-state``): pass.
- Scan shift (``make scan-shift``): all 16 chains pass over 10,456 scan_clk
  cycles.
- Clock report (scripts/clock_report.tcl, extracted), insertion / skew in
  ps at SS: core_clk 437.6 / 102.4 (fails both: 350 and 80), lane_clk_a
  392.6 / 58.2, lane_clk_b 417.6 / 90.0 (fails skew), ring_clk 233.2 /
  23.7; at FF core_clk 341.5 / 106.2 and lane_clk_b 311.2 / 93.7 fail skew.
  The latest core_clk sink is now u_ingress0.st_link[2] (437.6 ps); the
  allocator's output registers, which set r008's insertion, moved earlier.
  The report fails.

Sign-off of r009 and why a second round
---------------------------------------

The whole sign-off of the r009 database ran from a checkout of 75c3816 with
-j 12 and was stopped after 50 minutes, when the second round's timer showed
the first round's misses (below). By then size, placement, structure,
design, grid, equivalence (6 of 6), bench (19 of 19), rtl (7 of 7) and
coverage (9 of 9) had passed, and its timing group had written
func_1g/FF and shift/TT and FF: hold -21.4 ps at FF on three FIFO-store SRAM
data inputs (u_ingress1.st_wr_data[41] to u_store1.u_bank1.u_mem/wd_in[41];
+31.7 ps on r008) and 17 slew pins, all delay cells of the shift step in
front of ring outputs. The SRAM path lost its slack when the scan flop's
output net was rerouted: its far scan load had moved to a delay cell, and
the first round had timed the net with its old wire. Each ring output delay
cell had been placed at the port's driver and drove the whole 213 um port
wire (up to 405.8 ps at FF).

The flow's timer on r009's own extraction (the second round's first step)
read setup -62.3 ps (TNS -274.8 ps; u_checker3.event_in_window_q,
u_alloc.alc_rpt_link[1] at -45.0 ps, an SRAM input of u_mpcp2 at -33.5 ps),
hold -21.5 ps, 17 slew and 17 capacitance pins, and shift hold -43.7 ps:
the nets that the first round opened and rerouted changed the paths through
them, which it had timed with their old wires.
