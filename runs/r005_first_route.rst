=================================================
r005: first tree, global route and detailed route
=================================================

The placement of commit 2a843f4 (RTL of e538703, the r004 placement) went
through the tree stage of commit 3c3668e, global routing and detailed routing,
each on 8 threads.

Tree stage
----------

The stage took 26 minutes. Scan stitching formed 16 chains with about 58 mm
of estimated chain wire. The 28 SRAM clock pins each got a leaf buffer beside
the nearest branch of the register tree, and arrived between 15.7 ps before
and 32.0 ps after that branch's registers (placement parasitics). The lane input hold procedure placed 1,313 HB4 delay cells
on the 128 lane inputs, leaving 15.1 ps of hold slack at worst. Setup repair
ended at +1.1 ps with placement parasitics. Hold repair added 2,863 buffers
in 820 s and left four lane start set pins (-87.8 ps) and one bridge
synchronizer input in shift (-0.47 ps)::

   [INFO FLW-0931] Lane input hold: 1313 delay cells on 128 inputs, worst hold slack 15.1 ps.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2863 hold buffers.

The lane start set pins are a crossing by design. They now keep a bound
without a removal check (commit e6330cf), which this database predates.

After the tree the block has 171,068 cells (24,325 um2) and 15,021 um2 of
macros, 55.3% of the core. SLVT is 12.2% of the cells. The floorplan check
passes every rule on the tree database, the chain rule included::

   tree u_core_clk_mux.u_mux: 9 chains of 1711 to 1712 flops
   tree u_ring_clk_mux.u_mux: 1 chains of 576 to 576 flops
   tree u_mux_a.u_out: 3 chains of 1507 to 1508 flops
   tree u_mux_b.u_out: 3 chains of 1507 to 1508 flops
   pass chains: 16 chains, each within one clock tree

The bad input of the check, with one lane register's scan input taken from a
core_clk register, fails it as it must.

Global route
------------

Global routing ended with no overflow after 21 minutes, without the flow's
repair at global route (SKIP_INCREMENTAL_REPAIR), whose run time on this
block was not affordable in this pass::

   M2  41.00%   M3  39.15%   M4  31.77%   M5  17.37%   M6  24.82%   M7  7.78%
   Total wirelength: 1799883 um, 0 overflow

With global-route parasitics, setup at SS misses by 243.8 ps (TNS -60.5 ns).
The worst path ends at u_alloc.alc_rpt_queue[114] and spends 250 ps in one
INVx2 driving 15 fF, so the global-route estimate of its wires is far above
the placement estimate, where the same database meets setup (+1.8 ps, TNS 0).
The extracted figures of the routed block decide which estimate holds. Hold
at global route is -69.0 ps at worst, on u_mpcp0.merge_values_q.

Detailed route
--------------

Detailed routing on 8 threads grew to 46 GB resident, nearly all of the
machine's 47 GB, and went on with swap added. It took 7,471 s and ended with
no violation::

   [INFO DRT-0199]   Number of violations = 56164.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 6938.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 169.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1484755 um.

Fill cells, the finishing stage (extraction with the platform's rules) and the
GDS followed. The finishing stage's own static drop estimate read 3.93%; it is
not the sign-off figure, which comes from the workload's power.

Sign-off
--------

The whole sign-off ran on this database from a checkout of commit 4acd145
(RTL of e538703), in five groups side by side (timing, layout, logic, decks,
function) with 3 jobs each. The lock check was not applicable in that
checkout, and the bench there still fails its two listed runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, macros, grid, routing, power, ir
     - pass (antenna not applicable)
   * - drc, lvs
     - pass
   * - size, structure, equiv, crossings
     - pass
   * - rtl
     - fail: 8,496 of 25,289 registers and 532 macro inputs differ from the RTL,
       not diagnosed
   * - corners, parasitics, clocks, sdc, exceptions
     - pass
   * - slack
     - fail: setup -240.7 ps at SS (1,028 endpoints), output setup -164.8 ps,
       hold -57.9 ps at FF (328 endpoints), shift recovery -838.6 ps at the
       lane start set pins, shift hold -123.9 ps from scan_in
   * - electrical
     - fail: 2,450 slew violations at SS (801 ps against 320 ps), 2 capacitance
   * - constrained
     - fail: scan_out has no output delay in the functional modes
   * - bench, gatesim
     - the two reset runs fail on the RTL and on the synthesized and final
       netlists from every start; the other ten runs pass everywhere
   * - coverage, mutants
     - not measured: coverage needs a passing bench, and test=rates fails on
       the RTL as Yosys reads it with no mutant on

Own checks on the routed netlist: the scan shift passes on all 16 chains
(10,312 scan_clk cycles), the four-state run passes, and the mux switching
test failed with exit 1; its log was not read. The clock report with the
extracted SPEF fails at SS on insertion in every limited domain (core_clk
545.8 ps, lane clocks 591.2 to 650.7 ps) and on skew for core_clk (187.1 ps)
and lane_clk_b (91.2 ps); at FF only core_clk fails (159.3 ps skew, 367.5 ps
insertion). Setup came out at -240.7 ps, close to the global-route estimate
(-243.8 ps) and not to the placement estimate.

Next: repair after the tree and at global route, an ECO on the routed
database, the root cells held at their pins for the tree, scan_out budgets
in the functional constraints, the shift recovery bound, and a diagnosis of
the rtl check and the mux switching failure.

Clock report trial
------------------

Before this run, scripts/clock_report.tcl was tried on a trial tree of the
same placement with placement parasitics (skew / insertion at SS, ps):

.. list-table::
   :header-rows: 1

   * - Domain
     - 10G
     - 1G
   * - core_clk
     - 61.5 / 442.4
     - 61.5 / 442.4
   * - lane_clk_a
     - 57.0 / 671.1
     - 57.0 / 662.3
   * - lane_clk_b
     - 80.6 / 656.9
     - 80.6 / 628.6
   * - ring_clk
     - 25.6 / 305
     - 25.6 / 305

Every domain passes at FF. The tree builder moves the mux output stages and
the test clock muxes to the centre of their sinks (u_mux_a.u_out from
(192, 59) to (96, 71)), so each glitch-free gate drives about 23 fF and the
gate and output stage take about 290 ps. With those cells held at their pins
the lanes came to 540 and 545 ps. A trial with a buffer beside each root
driver read 485 and 498 ps and 445 ps on core_clk, but those figures are void:
the tree builder skips a net that already has a buffer of its own list
(CTS-0105), so in that trial no tree was built below the root buffers, as run
r006 found.
