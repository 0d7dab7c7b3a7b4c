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
machine's 47 GB, and went on with swap added. The first iteration ended with 56,164 violations
after 38 minutes.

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
the lanes came to 540 and 545 ps; a buffer beside each root driver brought
them to 485 and 498 ps and core_clk to 445 ps. Both are still over the limits.
