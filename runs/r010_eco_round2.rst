==========================================
r010: the second ECO round, final database
==========================================

Run r010 is the second ECO round (``make eco2``, commit bb11424; the recipe
is unchanged in the later commits 207f705 and a575685) on the routed and
extracted database of run r009, the first round. It repairs on the fresh
extraction, without clock moves, and routes the same way. Its database is the
final database of the block: the sign-off, the clock report, the netlist
checks and the hand-off views of the README and doc/integration.rst come from
it. Reason: the first round timed the nets that it opened with their old
wires, and its own extraction read setup -62.3 ps, hold -21.5 ps, 17 slew
pins and shift hold -43.7 ps (runs/r009_eco.rst).

Repair (flow/eco.tcl, flow/eco_shift.tcl)
-----------------------------------------

::

   [INFO FLW-0940] before repair: setup -62.3 ps, TNS -274.8 ps, hold -21.5 ps, 17 slew pins, 17 capacitance pins
   [INFO FLW-0940] after repair, before routing: setup 10.3 ps, TNS 0.0 ps, hold 10.2 ps, 0 slew pins, 0 capacitance pins

repair_design inserted 21 buffers on 23 nets and resized 17 cells (the ring
output delay cells' port wires among them); setup repair resized 24 cells
(21 of them to a faster threshold voltage) and swapped pins on 7; hold
repair inserted 7 buffers. With the shift constraints hold read -43.7 ps;
18 delay cells on 17 register pins took it to +10.0 ps. 83 cells were new,
resized or moved, 7 nets changed their pins on unchanged cells, and the
wires of 103 nets were removed.

Route
-----

- Pass 1: 149 nets (0.08% of 177,325), 15 min on 8 threads, peak 18.3 GB;
  1,107 violations after the first iteration, 7 left against held wires.
  Their 14 nets lost their wires.
- Pass 2: the 14 nets, no violation.

flow/eco_compare.py against r009::

   eco compare: 177325 signal and clock nets, 177186 exactly as before, 93 rerouted, 46 new, 0 open, 139 touched (0.08%), 7 held nets changed

The seven held nets that changed are among those released for pass 2.

Project checks on the final database
------------------------------------

- REPORT bound: 22 core cycles (limit 26), egress 56.29 Gb/s; pass.
- Mux switching: shortest pulse 1.5515 ns on both pairs, lane back within
  13 cycles; pass.
- Four-state reset: pass. Scan shift: all 16 chains over 10,456 cycles.
- Clock report, insertion / skew in ps at SS: core_clk 437.6 / 102.3 (fails
  both), lane_clk_a 392.6 / 58.1, lane_clk_b 417.6 / 90.1 (fails skew),
  ring_clk 233.1 / 23.7; at FF core_clk skew 106.1 and lane_clk_b 93.7 fail.
- Views: ``make views`` and ``make views-check`` pass on every part; the
  SPEF annotates every driver.
- Port margins (scripts/port_margins.tcl): doc/integration.rst.

Sign-off
--------

The whole sign-off (``signoff run signoff/brx.toml -j 12 --record``) from a
checkout of 207f705, 1 h 25 min::

   SIGNOFF FAIL brx (not signed off): 23 passed; failed: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- Pass: size, placement, structure, design, grid, equivalence (6 of 6),
  bench (19 of 19), coverage (9 of 9), LVS (7 of 7), rtl (7 of 7),
  crossings (24 of 24), gatesim (24 of 24), power (7 of 7), macros
  (23 of 23), DRC (3 of 3, 156 of 780 windows), mutants (3 of 3),
  parasitics, corners, exceptions, constrained (26 of 26), sdc (33 of 33),
  routing (6 of 6), goals. The lock check is N/A in a separate checkout.
- slack, 69 of 77: setup -86.2 ps at SS in func_10g and func_1g (8 of
  52,583 endpoints, -217.8 ps in all), shift hold -10.0 ps at FF (17 inputs
  into their first registers); functional hold +19.1 / +16.0 / +10.4 ps at
  SS / TT / FF, shift hold +11.7 ps at SS and +5.0 ps at TT, shift output
  hold +62.9 ps at FF. Five pending rows of r008 now pass.
- clocks, 31 of 40: core_clk port skew 50.3 ps at FF in both functional
  modes (3 of 326 port registers, u_alloc.alc_rpt_link[4]); port skew at
  SS and TT and clock slew at TT now pass (seven pending rows of r008).
- electrical, 1 of 19: 15 pins over the slew limit at SS and TT (810.8 ps
  at SS) and 3 at FF, and over the capacitance limit at every corner
  (34.27 fF against 23.04), all delay cells in front of ring outputs.
- ir, 1 of 2: VDD 2.47% (15.5 mV) at clkbuf_6_60__f_clknet_root_core_clk,
  under three BUFx24 SLVT core_clk tree buffers stacked beside a macro's
  edge; VSS 1.49%.
- Figures written to runs/signoff.csv: power 197.4 mW (143.2 mW in the
  SRAMs, 29.9 mW in the clock network), wire 1,513,325 um, cell area
  25,282 um2, 159,021 timed endpoints, setup -86.2 ps, hold -10.0 ps.

A third round (make eco3, commit ae6c2b7, reverted in a575685) read on this
database's own extraction setup -87.0 ps (u_mpcp1.u_qstate.u_mem/wd_in[104];
u_alloc.alc_rpt_link[1] at -37.5 ps, which this round had put at +10 ps),
15 slew and 15 capacitance pins, hold +10.2 ps. The ECO times the nets that
it creates without wire parasitics and those it changes with their old
wires, so each round's route takes back part of its repair; the third round
was stopped before its route.

Cause of the setup miss on r010's worst path (sign-off, SS): after
u_mpcp1.merge_pend_q the path to u_mpcp1.u_qstate.u_mem/wd_in[104] runs
through wire16464 and wire16463, two HB1xp67 delay cells that the ECO's
design repair inserted as wire repeaters (112.6 and 119.5 ps, 204.5 ps of
slew). The flow frees the HB cells for hold repair from the tree stage on,
and flow/eco.tcl runs design and setup repair with the same cell list: the
base database has no HB cell among its repair buffers, r009 has 21 and r010
25. The sign-off's slack check passes 69 of 77 items; it misses setup at SS
in func_10g and func_1g (-86.2 ps, 8 endpoints) and shift hold at FF
(-10.0 ps, mpcp_time[9] into mpcp_time_q[9], inputs at the budget's minimum).
