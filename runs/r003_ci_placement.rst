=====================================
r003: placement from a clean checkout
=====================================

The CI script ran on a fresh clone of commit 306c638 with an empty build
folder and an empty HOME: the function checks, then synthesis, floorplan and
placement with the committed configuration (385.02 x 192.51 um die, core
380.70 x 188.19 um). This is the first placement that the committed files
reproduce; r002 had the die on the command line.

::

   cells (macros excluded): 155417
   worst setup slack -3.6 ps, total -13.9 ps
   worst hold slack -6.0 ps
   core 71644 um2, cells 23087 um2, macros 15021 um2, utilization 53.2%
   cells 158986: LVT 18.1%, RVT 69.2%, SLVT 12.7%

Stage times on 8 threads: synthesis 4 min, global placement 3 min, repair
6 min, detailed placement 4.5 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - r002
     - r003
   * - Core (um2)
     - 67,418
     - 71,644
   * - Utilization after placement
     - 56.7%
     - 53.2%
   * - core_clk WNS / TNS (ps)
     - -3.7 / -15.8
     - -3.6 / -13.9
   * - Hold at FF (ps)
     - -7.8
     - -6.0

The congestion estimate from the placed database (global route with
congestion allowed) left a small overflow, where r002's converged to none::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1486050        531239           35.75%             1 /  0 /  2
   M3             2037998        712704           34.97%             0 /  1 /  1
   M4             1579842        442447           28.01%             3 /  0 / 26
   M5             1682714        264121           15.70%             0 /  1 /  2
   M6             1204555        316319           26.26%             1 /  0 / 27
   M7              774492         49670            6.41%             0 /  0 /  0
   Total          8765651       2316500           26.43%             5 /  2 / 58

The floorplan check passed every rule but scan: 1,981 scan flops have their
scan enable off scan_en (a listed miss). The early sign-off run on this
database passed lock, placement, constrained, exceptions and sdc. The whole
CI script took 34 minutes and ended with "4 passed, 0 failed".

The larger core lowers utilization by 3.5 points and changes slack by a few
picoseconds only. The remaining negative core_clk paths are left for the
repair after the clock tree.

The project's own checks were each run once on a bad input from this
database. ``make check-floorplan-bad`` turns a store bank to R180 over its
neighbours, moves pb_credit to the south edge and removes an M7 band; the
floorplan check then failed on orientation, pins, m7, macros, channel and
keepout, as it must. scripts/known_misses.sh exited 1 when the scan row was
taken out of signoff/pending and 0 with it listed.
