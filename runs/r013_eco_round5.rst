=======================================================
r013: the fifth ECO round, one repair step a session
=======================================================

Run r013 is the fifth ECO round (``make eco5``, commit cf8e1fb) on the
routed and extracted database of run r012. Reason: r012's sign-off failed
setup by 28.2 ps at SS on two causes (runs/r012_eco_round4.rst): a repair
buffer at the far end of a 92 um net whose routed wire was slower than the
ECO's estimate, and a shift hold delay cell that the earlier rounds had put
at an SRAM's origin, 50 um from the pin that it drives (HB4 at
u_store3.u_bank0 wd_in[49], 252 ps at SS; setup -20.5 ps on that pin).

Estimate against extraction (flow/eco_wire_corr.tcl)
----------------------------------------------------

On the 100 nets that r012's round changed, routed by the ECO around the
existing wiring and extracted by the flow, at SS (215 driver-load pairs,
build output r012_wire_corr.out)::

   net        load                 hpwl  estimate drv+wire  extracted drv+wire
   net13442   rebuffer16539/A      91.8  36.3 + 25.1        42.2 + 39.9
   net13443   rebuffer16540/A     109.5  34.5 + 34.2        39.8 + 48.3
   net359     pin_data_q[46]/D    101.8  60.5 + 31.9        47.3 + 54.6
   net1972    rebuffer14650/A      57.2  18.6 + 12.7        19.2 + 20.5
   _020840_   _193397_/A1          59.1 137.0 + 12.1       140.1 + 19.9

The wire delay of every net over 50 um was 1.4 to 1.7 times the estimate,
and nets under 10 um differ by a few ps at most. The round therefore scales
the estimate's signal wire resistance and capacitance by 1.25
(BRX_ECO_WIRE_SCALE, about 1.56 times the wire delay); nets that kept their
pins keep their extraction.

Repair (flow/eco_steps.tcl)
---------------------------

Three attempts of the round stopped before its route; the steps that ran
are those of the fourth attempt:

1. flow/eco.tcl with the moves and the scale: OpenROAD stopped with signal
   11 at the first pin swap of setup repair (grt::GlobalRouter::addDirtyNet
   from dbITerm::disconnect), and, with pin swaps left out, at the first
   UnbufferMove (grt::GlobalRouter::getPinGridPositions from
   rsz::Resizer::makeBufferedNetGroute).
2. A trial of flow/eco.tcl without the moves ran on; after its re-estimate
   inside the session (-17.4 ps), its next setup repair read -96.7 ps after
   a single resize.
3. flow/eco_steps.tcl with the moves in the setup session: signal 11 at the
   first pin swap again.
4. flow/eco_steps.tcl with the moves in a session of their own, and the
   moved cells' wires opened there: ran to the end.

Each step runs in a session of its own and starts from one fresh estimate of
every net changed so far (flow/spef_filter.py), so the figures at the start
of each step are the ones to read; the figures that OpenROAD prints at the
end of a repair step are its own incremental view::

   [INFO FLW-0955] ECO: 3 delay cells moved beside their SRAM pins.
   [INFO FLW-0940] setup, 6 changed nets estimated: setup -30.8 ps, TNS -289.7 ps, hold 9.7 ps, 0 slew pins, 0 capacitance pins
   [INFO FLW-0940] after setup: setup -43.6 ps, TNS -484.9 ps, hold 9.7 ps, 0 slew pins, 0 capacitance pins
   [INFO FLW-0940] setup2, 120 changed nets estimated: setup -17.2 ps, TNS -17.2 ps, hold 9.7 ps, 0 slew pins, 0 capacitance pins
   [INFO FLW-0940] after setup2: setup -96.5 ps, TNS -710.8 ps, hold 9.7 ps, 0 slew pins, 0 capacitance pins
   [INFO FLW-0940] hold, 120 changed nets estimated: setup -17.2 ps, TNS -17.2 ps, hold 9.7 ps, 0 slew pins, 0 capacitance pins
   [INFO FLW-0940] final, 122 changed nets estimated: setup -17.2 ps, TNS -17.2 ps, hold 10.1 ps, 0 slew pins, 0 capacitance pins
   [INFO FLW-0943] Shift before repair, fast corner: hold 10.1 ps.
   [INFO FLW-0947] Shift hold from inputs: 0 delay cells on 9 register pins to 25 ps, 9 pins without setup budget.
   [INFO FLW-0941] ECO: 129 cells new, resized or moved; wires of 290 nets removed.

The setup step removed 35 buffers, inserted 12, resized 172 cells (84 up,
88 Vt), swapped pins on 48 and cloned one, and ended on its own view at
-43.6 ps; the fresh estimate of the next session read -17.2 ps on one
endpoint (u_alloc.alc_rpt_queue[59]). Setup2 tried buffer moves on that
endpoint, undid them, and kept one Vt swap; its own view then read -96.5 ps,
the next session's estimate again -17.2 ps. Hold repair inserted one
buffer.

Route
-----

::

   [INFO FLW-0951] ECO route, pass 1: 5 violations, 10 nets on them.
   [INFO FLW-0951] ECO route, pass 2: 0 violations, 0 nets on them.
   eco compare: 177371 signal and clock nets, 177067 exactly as before, 290 rerouted, 14 new, 0 open, 304 touched (0.17%), 5 held nets changed

Timing on the flow's extraction
-------------------------------

OpenSTA on the routed database with the flow's extraction (6_final.spef)
and the flow constraints, slow corner alone::

   setup -34.7 ps, TNS -113.0 ps, hold +19.0 ps
   u_alloc.alc_rpt_queue[59] -34.67, alc_rpt_queue[35] -19.35,
   alc_rpt_queue[123] -18.54, alc_rpt_link[5] -11.83, alc_rpt_queue[12] -9.67,
   alc_rpt_link[1] -9.18, alc_rpt_link[6] -6.54, alc_rpt_queue[20] -3.21

The same timer read r012 at -30.8 ps (TNS -310.5 ps, 32 endpoints). The
round took TNS down by two thirds and the store3 SRAM data paths out of the
list, but the worst path is 3.9 ps worse: the estimate read
u_alloc.alc_rpt_queue[59] at -17.2 ps and the extraction at -34.7 ps. Its
path keeps two long nets of the source round, rebuffer5137 to _224154_
(30.7 fF, 53.2 ps of wire) and wire1747 to wire1746 (27.9 fF, 57.9 ps of
wire, 174 ps of slew at the load), and the round's new clone16604 and
rebuffer16589 in series on it.

Sign-off
--------

The whole sign-off (``signoff run signoff/brx.toml -j 12 --record``) from a
checkout of cf8e1fb, 1 h 18 min::

   SIGNOFF OPEN brx (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- slack, 70 of 72 items: setup -32.6 ps at SS in func_10g and func_1g,
  u_mpcp0.out_count_q[2] to u_alloc.alc_rpt_queue[59], 8 of 52,583
  endpoints, TNS -95.8 ps; both items are on the pending rows of r012.
  Setup at TT +129.7 ps and at FF +193.6 ps. Hold passes in every mode and
  corner: functional +19.0 / +15.9 / +9.3 ps at SS / TT / FF, shift +1.0 ps
  at FF.
- Every other check passes, electrical (19 of 19), clocks (33 of 33) and
  ir (2 of 2; VDD 1.92%, VSS 1.49%) among them, with LVS 7 of 7, DRC 3 of 3,
  gatesim 24 of 24, crossings 24 of 24, equivalence 6 of 6 and rtl 7 of 7.
- Figures of the run: power 197.2 mW, wire 1,511,400 um, cell area
  25,290 um2, setup -32.6 ps, hold +1.0 ps. They were recorded in the
  checkout's runs/signoff.csv and are not committed: runs/signoff.csv keeps
  those of r012.

Own checks on the r013 netlist and database: REPORT bound 22 cycles, mux
switching, four-state and scan shift pass; the clock report fails as on
r012 (core_clk 431.0 / 101.2 ps at SS; no tree buffer moved in this round).

Decision
--------

The round cut the setup misses from 21 endpoints and TNS -263.3 ps to 8 and
-95.8 ps, but its worst endpoint is 4.4 ps worse than r012's (-32.6 against
-28.2 ps). r012 stays the final database; ``make signoff``, the views and
the clock report stay on ``make eco4``, and ``make eco5`` leaves build/brx
as it is.

A sixth round by sizing and Vt swap alone (``make eco6``, flow/eco_size.tcl)
was tried on r013, since sizing keeps every net's extraction valid: OpenROAD
stopped with signal 11 at its first resize (grt::GlobalRouter::addDirtyNet
from GRouteDbCbk::instItermsDirty in dbInst::swapMaster), also with the
source round's global route guides cleared first in the repair session and
in a session of its own (flow/eco_clear.tcl). The same two sessions run by
hand on r012's database (BRX_ECO_CLEAR_IN and BRX_ECO_SOURCE on the fourth
round's results, three threads) stopped the same way, with and without the placement estimate made
first (BRX_ECO_SIZE_ESTIMATE = 1). The cause was not found; the same stop
ended the first and third attempts of this round, while the trial of
flow/eco.tcl on r012 without cell moves ran through its pin swaps and
resizes.
