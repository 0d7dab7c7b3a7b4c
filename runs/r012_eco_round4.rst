===================================================
r012: the fourth ECO round, final database
===================================================

Run r012 is the fourth ECO round (``make eco4``, commit cc23186) on the
routed and extracted database of run r011, the third round. Its database is
the final database of the block: the sign-off, the clock report, the netlist
checks and the hand-off views of the README and doc/integration.rst come
from it. Reason: r011's partial sign-off failed setup by 62.2 ps at SS on a
path through a buffer that its repair had hung, 90 um from its driver, on
the driver net's old extracted network without wire, and hold by 12.9 ps at
FF on a scan path whose capture leaf the IR step had moved
(runs/r011_eco_round3.rst).

Repair (flow/eco.tcl with BRX_ECO_REESTIMATE=1, flow/eco_shift.tcl)
-------------------------------------------------------------------

After setup repair and again after hold repair, every net whose pins
changed is estimated: all nets get the placement estimate and the
extraction is read back from a copy without the changed nets
(flow/spef_filter.py); setup and hold repair then run again::

   [INFO FLW-0940] before repair: setup -64.7 ps, TNS -288.6 ps, hold -13.2 ps, 0 slew pins, 0 capacitance pins
   spef_filter: 50 nets listed, 40 dropped, 10 not in the file (new), 177315 kept
   [INFO FLW-0940] after design and setup repair, 50 changed nets estimated: setup 11.0 ps, TNS 0.0 ps, hold -13.2 ps, 0 slew pins, 0 capacitance pins
   spef_filter: 100 nets listed, 65 dropped, 35 not in the file (new), 177290 kept
   [INFO FLW-0940] after the second setup repair and hold repair, 100 changed nets estimated: setup 11.0 ps, TNS 0.0 ps, hold -5.3 ps, 0 slew pins, 0 capacitance pins
   [INFO FLW-0940] after repair, before routing: setup 11.0 ps, TNS 0.0 ps, hold -5.3 ps, 0 slew pins, 0 capacitance pins
   [INFO FLW-0943] Shift before repair, fast corner: hold -5.3 ps.
   [INFO FLW-0944] Shift hold: 5 delay cells on 5 register pins, 0 pins without setup budget.
   [INFO FLW-0947] Shift hold from inputs: 1 delay cells on 12 register pins to 25 ps, 11 pins without setup budget.
   [INFO FLW-0943] Shift before repair, slow corner: hold 31.7 ps.
   [INFO FLW-0941] ECO: 50 cells new, resized or moved; wires of 84 nets removed.

Design repair inserted one buffer; setup repair removed 4 buffers,
inserted 9, resized 15 cells and swapped pins on 15 (its first pass
ended with RSZ-0062; the pass after the estimate found no violation);
hold repair inserted 25 buffers. Its second pass found two SRAM data
inputs at -5.3 ps on the estimate and left them, reading +10.1 ps on its
own parasitics update; the shift step's fast session then put delay cells
on five pins, that SRAM input among them.

Route
-----

::

   [INFO FLW-0951] ECO route, pass 1: 3 violations, 6 nets on them.
   [INFO FLW-0951] ECO route, pass 2: 0 violations, 0 nets on them.
   eco compare: 177392 signal and clock nets, 177265 exactly as before, 86 rerouted, 41 new, 0 open, 127 touched (0.07%), 3 held nets changed

Pass 1 took 8 min on 8 threads (peak 18.8 GB).

Project checks on the final database
------------------------------------

- REPORT bound: 22 core cycles (limit 26), egress 56.29 Gb/s; pass.
- Mux switching: shortest pulse 1.5515 ns on both pairs, lane back within
  13 cycles; pass.
- Four-state reset: pass. Scan shift: all 16 chains over 10,456 cycles.
- Clock report, insertion / skew in ps at SS: core_clk 430.7 / 101.3 (fails
  both), lane_clk_a 399.4 / 65.0, lane_clk_b 417.5 / 90.0 (fails skew),
  ring_clk 233.1 / 23.7; at FF core_clk skew 106.0 and lane_clk_b 93.6 fail.
- Views: ``make views`` and ``make views-check`` pass on every part.
- Port margins (scripts/port_margins.tcl): doc/integration.rst; the alc_*
  inputs keep 15.4 ps of setup margin at SS.

Sign-off
--------

The whole sign-off (``signoff run signoff/brx.toml -j 12 --record``) from a
checkout of cc23186, 1 h 12 min::

   SIGNOFF FAIL brx (not signed off): 23 passed; failed: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- Pass: size, placement, structure, design, grid, equivalence (6 of 6),
  bench (19 of 19), coverage (9 of 9), LVS (7 of 7), rtl (7 of 7),
  crossings (24 of 24), gatesim (24 of 24), power (7 of 7), macros
  (23 of 23), DRC (3 of 3, 156 of 780 windows), mutants (3 of 3),
  parasitics, corners, exceptions, constrained (26 of 26), sdc (33 of 33),
  routing (6 of 6), goals.
- slack, 70 of 73: setup -28.2 ps at SS in func_10g and func_1g (21 of
  53,011 endpoints, TNS -263.3 ps), u_mpcp0.out_count_q[2] to
  u_alloc.alc_rpt_link[1] worst; hold passes in every mode and corner
  (functional +19.0 / +15.9 / +10.0 ps at SS / TT / FF, shift +1.2 ps at
  FF); the pending row of shift hold at FF failed because nothing fails
  under it.
- electrical (19 of 37), clocks (33 of 35) and ir (2 of 3) failed only on
  rows of signoff/pending from r010 under which nothing fails: every slew,
  capacitance, clock slew and port skew item passes, and IR drop reads
  VDD 1.92% (12.1 mV, at clkbuf_6_60__f_clknet_root_core_clk) and VSS
  1.49%. Those rows are removed after this run (7eda084).
- Figures written to runs/signoff.csv: power 197.2 mW (143.2 mW in the
  SRAMs, 29.7 mW in the clock network), wire 1,513,060 um, cell area
  25,289 um2, setup -28.2 ps, hold +1.2 ps.

Cause of the setup miss (sign-off, SS): the path runs from
u_mpcp0.out_count_q[2] through wire13443 (BUFx16f at 228.9, 72.6 um) onto a
92 um net to rebuffer16539 (BUFx3 at 261.0, 133.1 um), which the fourth
round's setup repair put beside the net's far loads, next to rebuffer16507
of the third round; that stage takes 79.0 ps with its wire. The round
estimated the net after its repair and read the path at +11.0 ps, so the
routed wire is slower than the placement estimate on this net. A repeater
halfway along the net, or the net on M5 and M6, is the next fix; it has not
been made, since another round and its sign-off would not end within the
session.

A partial run with the new rows (``signoff run signoff/brx.toml -j 12
--only electrical,clocks,slack`` from a checkout of 7eda084, 29 min; a
partial run is no sign-off)::

   SIGNOFF PARTIAL brx (not signed off): 2 passed; open: slack; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics

electrical passes 19 of 19 items and clocks 33 of 33; slack is open on the
two setup rows (-28.2 ps). ir was not repeated: its one failing item was the
removed row.

Whole re-run with the current pending rows
------------------------------------------

The same database (``make eco4``'s results) signed off in whole again from a
checkout of 9d0ac96, whose signoff/pending holds only the two setup rows and
the clock-report row (``signoff run signoff/brx.toml -j 12 --record``,
1 h 21 min)::

   SIGNOFF OPEN brx (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

slack is open on the two setup rows with the figures above (-28.2 ps, 21 of
52,583 endpoints, TNS -263.3 ps); every other check passes, electrical
(19 of 19), clocks (33 of 33) and ir (2 of 2) among them.
