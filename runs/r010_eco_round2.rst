==========================================
r010: the second ECO round, final database
==========================================

Run r010 is the second ECO round (``make eco2``, commit bb11424, with the
recipe of the later commit 207f705 unchanged for it) on the routed and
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
