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

Sign-off (running at landing)
-----------------------------

The whole sign-off from a checkout of 207f705 (-j 12) had passed size,
placement, structure, design, grid, equivalence (6 of 6), bench (19 of 19),
coverage (9 of 9), LVS (7 of 7) and rtl (7 of 7) when this record was
written, and its timing group had written TT: setup +164.5 ps, hold
+16.0 ps, shift hold +5.0 ps, and 8 pins over the slew and capacitance
limits (up to 510.8 ps and 34.3 fF): the delay cells that this round's shift
step put in front of ring outputs at the port's own net, after its design
repair, which drive the whole port wire.

A third round (make eco3, commit ae6c2b7, reverted in a575685) read on this
database's own extraction setup -87.0 ps (u_mpcp1.u_qstate.u_mem/wd_in[104];
u_alloc.alc_rpt_link[1] at -37.5 ps, which this round had put at +10 ps),
15 slew and 15 capacitance pins, hold +10.2 ps. The ECO times the nets that
it creates without wire parasitics and those it changes with their old
wires, so each round's route takes back part of its repair; the third round
was stopped before its route. r010 is therefore expected to miss setup at SS
in its sign-off.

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
