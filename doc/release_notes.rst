=========================
brx release 1.0: notes
=========================

Release 1.0 of ``brx`` is the final routed database of the closure work,
run r015: the routed block of run r008 (RTL of commit 1b47e42, flow of
commit 6086504) after four ECO rounds (``make eco`` to ``make eco4``;
commits 75c3816, bb11424, f5c1b98 and cc23186; run r012), two more on
r012's database (``make eco7`` and ``make eco8``, commit 847b318, run r014:
eight repeaters of the setup-critical paths moved back onto their nets, 29
cells of those paths swapped to SLVT with no wire changed), and two on
r014's (``make eco9`` and ``make eco10``, commits f0f4e47 and 199014a): the
two clock tree branch buffers that fed the latest core_clk and lane_clk_b
sinks from far away moved to the middle of their leaves, and the hold that
this moved was repaired. The figures below come from the project's own
checks on that database and from its whole sign-off from a checkout of
commit 199014a; runs/r015_clock_tail.rst records both.

Verdict
=======

The block is not signed off. A design is signed off when its whole sign-off
gives SIGNOFF PASS and the project's own checks pass, and the project's clock
report fails on two figures: core_clk insertion, 402.7 ps at SS against 350,
and scan_clk skew in shift, 226.9 ps at SS against 80 (listed below, and in
signoff/pending as the project's row). Every functional domain's skew passes
at SS and FF. The whole sign-off of r015 by the sign-off command gives::

   SIGNOFF PASS brx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup passes with +9.0 ps at SS, hold in every mode and corner (+3.6 ps in
shift at FF the smallest), and every other check of the command passes.

``make signoff`` from a clean checkout (a clone of commit 4920ca6 into an
empty build folder, continued to 4e6c3de with no flow stage input changed,
run r016) rebuilt every stage and ECO round equal to the runs that made
r015, the final database byte for byte. At commit 1f30629 one ``make
signoff`` ran there from start to end (02:02 to 04:36 on 2026-12-27; the
commits after it add the ECO rounds of run r017 and documents, and change
nothing that ``make signoff`` builds or checks) and gave::

   SIGNOFF PASS brx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with its record check passing 17 of 17 items and every figure as in the
r015 sign-off; its own checks pass except the clock report, which fails on
the two listed figures (exit status 2). An earlier loop in that clone had
found two faults of the netlist simulation harness, both fixed before this
run (7f88aa4: mux-switch's probe import; ed65ce8: a bad-input target that
could read a stale log).

The release run (``signoff run signoff/brx.toml --release``) on r015, from a
checkout of commit 0100fa6 with the final database (1 h 43 min, run r016)::

   SIGNOFF PASS brx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with its record check passing 17 of 17 items against runs/signoff.csv and
the figures of the r015 sign-off. The release run on r014, the final
database before the two clock rounds, had passed in the same way (checkout
of c4039a4).

Earlier sign-offs: r014 gave SIGNOFF PASS (27 passed; setup +9.0 ps at SS,
shift hold +1.3 ps at FF), r012 SIGNOFF OPEN with its setup rows pending
(-28.2 ps, 21 endpoints, TNS -263.3 ps; checkout of 9d0ac96), and a fifth
ECO round on r012 (run r013, commit cf8e1fb) read -32.6 ps and was not taken
(runs/r012_eco_round4.rst, runs/r013_eco_round5.rst,
runs/r014_eco_rounds7_8.rst).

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
   * - GDS, with the fill that the sign-off read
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

All of them were written from r015 and read back: ``make views-check``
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
- Clock report: fails on core_clk insertion and on scan_clk skew in shift
  (below).

Faults of the released RTL
==========================

The RTL of this release, that of commit 1b47e42, has six faults at its ports,
each found by a check that fails on it (doc/verification.rst, sections
Directed checks and FIFO flush unit test):

- At 10G a good frame whose start block follows an unterminated frame at
  once is lost (test=errors).
- A REPORT of 57 to 63 bytes with a good FCS counts as CRC_ERRORS instead of
  ERRORED, at both rates (test=report).
- A ring reset while a table access waits in the core reads
  TBL_STATUS.busy 0, and the next table command is lost (test=reset_alone).
- A burst inside its own grant's guard, right after an unused grant, is timed
  against the unused grant and cut at that grant's window end
  (test=checker).
- The window end of one grant ends the next burst before that burst is timed
  against its own grant (test=checker).
- A pair reset clears the FIFO write pointer in the edge that raises the
  flush request, so a stale entry can reach ingress when the two
  synchronizers differ by two core cycles (make fifo-flush).

A power-up with the core reset released well before the ring and pair
resets can let a lane FIFO end its flush on the random state of its stopped
write side, so that counters move with nothing on the line. test=reset_all
at Verilator start seed 12 shows it on the RTL of f0f05a1; it was not run on
the RTL of this release, whose FIFO flush flops have no reset either.

The RTL of commit f0f05a1 repairs the six, and leaves three further faults
of the same causes: a good 10G frame after a lone 0x33 start block is lost, a
table command after ring_rst_n with both pair resets and the core running
can complete with the earlier access's result, and a window end can end a
burst timed against no grant after eight such bursts or after a pair reset.
Its last layout, run r020's fifth ECO round, gives SIGNOFF FAIL (27 passed,
failed: clocks). The RTL of commits 884ce5d and aa078dd mends all four, and
the documents of this checkout describe it. Its layout, run r021, has not
been routed, so no release of it is made.

Listed misses
=============

Each miss below is in signoff/pending (the project's own row) or in the
README, with its figure and cause.

- Clock trees (the project's clock report): core_clk insertion 402.7 ps at
  SS (limit 350). The tree has nine buffer stages from the mux to a sink
  where the budget counts seven to eight, and routing adds about 26 ps to
  the tree stage's estimate at the median; a tree with fewer levels has not
  been built. Skew passes in every functional domain (lane_clk_b at FF by
  1.0 ps).
- scan_clk skew in shift (the project's clock report, measured since
  commit 517b656): 226.9 ps at SS and 191.8 ps at FF (limit 80). Each tree
  keeps its functional skew below its root cell, where scan_clk joins it,
  and the spread lies between the roots: the ring_clk tree's sinks from
  348.4 ps at SS, the core_clk tree's up to 575.3 ps. Sign-off's shift hold
  passes on every path between the trees. Delay on scan_clk's own branches
  to the ring_clk and lane roots would close it: a study on r015 read
  73.3 ps at SS and 79.0 ps at FF with it, and shift hold to repair at up
  to -35.0 ps on 96 endpoints at FF (runs/r016_release_checks.rst). No
  chain of delay cells or buffers meets lane pair B's window at both
  corners (a ratio of 1.17 to 1.49 from FF to SS, against 1.58 to 2.0 for
  every cell tried), so no ECO was made.
- The shift hold margin at FF, +3.6 ps, is smaller than the 4 to 6 ps by
  which flat chip timing has read hold inside an ASAP7 block worse than
  the block alone; doc/integration.rst asks the chip to time shift hold
  flat across the block.
- The smallest margins: setup +9.0 ps at SS into the allocator's report
  registers, hold +3.6 ps in shift at FF (alc_gnt_data[0]); the alc_* inputs
  keep 16.3 ps of setup margin at SS in the block, since the delay cells
  behind them for shift hold at FF use the rest.
- The Liberty models read up to 64 ps more input setup margin and up to
  32 ps more hold margin than the block; the M7 supply straps sit VSS west
  and VDD east of each reserve band, 0.272 um off the specified positions.
- A decoder latency of 120 lane cycles at the shortest burst spacing is
  outside the bound that the block supports (85 lane cycles).
