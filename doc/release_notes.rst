=========================
brx release 1.0: notes
=========================

Release 1.0 of ``brx`` is the final routed database of the closure work,
run r012: the routed block of run r008 (RTL of commit 1b47e42, flow of
commit 6086504) after four ECO rounds (``make eco`` to ``make eco4``;
commits 75c3816, bb11424, f5c1b98 and cc23186). The figures below come from
the project's own checks on that database and from its whole sign-off from a
checkout of commit cc23186; runs/r012_eco_round4.rst records both.

Verdict
=======

The block is **not signed off**. The whole sign-off of r012 gives::

   SIGNOFF FAIL brx (not signed off): 23 passed; failed: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup at SS is the one class that fails on the design. ir, clocks and
electrical failed only on rows of signoff/pending from run r010 under which
nothing failed any more; those rows are removed, and every item of the three
checks passes (a partial run with the new rows, from a checkout of 7eda084,
passes electrical and clocks and leaves slack open on the setup rows). The
project's clock report fails as well. A whole re-run of the same database
with the current rows of signoff/pending, from a checkout of 9d0ac96, gives
``SIGNOFF OPEN brx (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, with the same setup figure (-28.2 ps, 21 endpoints, TNS
-263.3 ps) and every other check passing. ``signoff run --release`` has not been
run, since it is for a signed-off block, and ``make signoff`` from a clean
checkout has not been run either (the flow to GDS and the four ECO rounds
take about seven hours).

A fifth ECO round on r012 (run r013, ``make eco5``, commit cf8e1fb) was
signed off in whole as well and is not the release: setup read -32.6 ps at
SS on 8 endpoints (TNS -95.8 ps), 4.4 ps worse at the worst endpoint than
r012, with every other check passing (runs/r013_eco_round5.rst).

Views delivered
===============

``make views`` writes each view in an OpenROAD session of its own from the
final database, and ``make views-check`` reads each back (OpenROAD for the
abstract, the timing models, the netlist and the SPEF, KLayout for the
GDS). Views are build outputs and are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS, with the fill it was signed off with
     - brx.gds
   * - Abstract: pins by side and layer, M1 to M6 obstructed, the M7
       reserve bands open
     - brx.lef
   * - Timing models of func_10g at SS, TT and FF, with the port budgets as
       arcs, and the mean register arrival per clock
     - brx_slow.lib, brx_typical.lib, brx_fast.lib, brx_*_latency.txt
   * - The final netlist, as the sign-off judged it
     - brx.v
   * - Parasitics per corner
     - brx_slow.spef, brx_typical.spef, brx_fast.spef
   * - Constraints per mode, flattened to this layout's pins
     - brx_func_10g.sdc, brx_func_1g.sdc, brx_shift.sdc

All of them were written from r012 and read back: ``make views-check``
passes on the abstract, the Liberty models at SS, TT and FF, the netlist, the
SPEF of each corner (every driver annotated) and the GDS. doc/integration.rst
gives their sizes, the mean arrivals and the port margins.

Checks of the project on the final netlist
==========================================

- REPORT bound: 22 core cycles from the corrected block holding the FCS at
  the codeword pins (limit 26); pass.
- Mux switching, both muxes, both directions, both sources running:
  shortest pulse 1.5515 ns (limit half a pcs10_clk period, 1.5515 ns), the
  lane back within 13 cycles (limit 16); pass.
- Four-state reset and scan shift (16 chains, 10,456 cycles): pass.
- Clock report: fails (below).

Listed misses
=============

Each miss below is in signoff/pending (where the sign-off command judges
it) or in the README, with its figure and cause.

- Setup at SS, func_10g and func_1g: -28.2 ps on 21 endpoints (TNS
  -263.3 ps), from u_mpcp0.out_count_q[2] and its neighbours into the
  allocator's output registers. The path crosses a 92 um net whose far end
  got a repair buffer (79.0 ps with its wire); the ECO's estimate of that
  net read the path at +11.0 ps.
- Clock trees: core_clk 430.7 ps of insertion and 101.3 ps of skew at SS
  (limits 350 and 80), lane_clk_b 90.0 ps of skew.
- The alc_* inputs keep 15.4 ps of setup margin at SS in the block: the
  delay cells behind them for shift hold at FF use the rest.
- The Liberty models read up to 65 ps more input setup margin and up to
  32 ps more hold margin than the block; the M7 supply straps sit VSS west
  and VDD east of each reserve band, 0.272 um off the specified positions.
- A decoder latency of 120 lane cycles at the shortest burst spacing is
  outside the bound that the block supports (85 lane cycles).
