===========================================
r006: clock roots at their pins, GRT repair
===========================================

Run r006 took the RTL of commit 2a60b85 (the 1G burst ends after its idle run)
from a clean synthesis through the tree stage and global routing with the flow
of commit a765447, on 8 threads a stage. It tried three changes that run r005
called for: the clock root cells held at their pins, a shift-mode hold step for
the scan inputs, and repair with global-route parasitics. A REPORT latency
fault found during the run changed the RTL (commit 5c223ce), and run r007
takes the new RTL through the same flow; r006 went on to detailed routing
and GDS, because only its routing could finish in the session.

Synthesis and placement
-----------------------

Synthesis took 6 minutes and gave 156,658 cells without macros. Placement
took 19 minutes. With placement parasitics and ideal clocks, the worst setup
slack at SS is -2.0 ps (core_clk), hold at FF -10.0 ps; 159,876 cells, 53.3%
of the core, SLVT 12.4% of the cells.

Clock roots
-----------

flow/clock_roots.tcl places each glitch-free mux and each test clock mux
beside the pin of its clock, found by query, and holds it FIRM through the
tree. The first attempt also put a BUFx12 after each root. The tree builder
then found a buffer of its own list on every root net and skipped it::

   [WARNING CTS-0105] Net "clk_core" already has clock buffer clkroot_core3348. Skipping...

so no tree was built for core_clk, the lane clocks or ring_clk. The register
at the end of the worst path hung 1.9 ps behind the root buffer, and setup
read -613.3 ps. The stage was stopped and the root buffers were taken out.
The trial of run r005 that quoted 485 to 498 ps of lane insertion with root
buffers had the same fault, and its figures are withdrawn.

With the roots held and no root buffer, the core_clk tree has 16,608 sinks,
1,256 leaf buffers and 7 to 8 levels. With placement parasitics a core_clk
register sees about 400 ps of insertion at SS (74 ps in the test clock mux,
which now drives the trunk from the north edge).

Tree stage repair
-----------------

Setup repair started from 134 violating endpoints (-40.4 ps) and ended at 0
in 182 s. The lane input procedure placed 840 delay cells (1,313 in r005) and
hold repair 5,490 buffers (2,863 in r005) in 639 s, leaving every hold
endpoint at 12.9 ps or more at FF against the 15 ps margin.

The new shift hold step, which reads the tree database with the shift
constraints alone, put one delay cell on the 16 scan inputs and left 45.2 ps
of hold slack. In r005 the same paths missed by 123.9 ps at sign-off, because
the flow constraints stop scan_clk at the lane clock definitions.

Global route
------------

Global routing took 11 minutes and ended with no overflow::

   M2  41.53%   M3  40.41%   M4  32.21%   M5  18.78%   M6  25.75%   M7  8.16%
   Total wirelength: 1837759 um, 0 overflow

Repair at global route
----------------------

With global-route parasitics the tree database read -305.2 ps of setup at SS
(TNS -84.8 ns, 1,192 endpoints), close to the -240.7 ps that run r005 measured
after extraction, so the placement estimate is what misled the tree stage.
The flow's repair at global route (SKIP_INCREMENTAL_REPAIR = 0, no last gasp)
took 68 minutes::

   repair_design   1,359 buffers on 735 nets, 1,187 s
   repair_timing   setup -305.2 ps -> +1.7 ps, 0 endpoints (55 buffers
                   removed, 320 cells resized, 26 pin swaps, 3 clones)
                   hold 845 endpoints -> 15.0 ps at worst (3 buffers), 1,543 s
   global route    0 overflow after the incremental passes; 0 antenna nets

The stage's peak memory was 7.0 GB. Slew and capacitance after this repair
are not reported by the flow; the routed block's sign-off will show them.

.. list-table::
   :header-rows: 1

   * - Stage (SS setup, FF hold, flow constraints)
     - r005
     - r006
   * - Placement, ideal clocks
     - -4 ps
     - -2.0 ps, hold -10.0 ps
   * - Tree, placement parasitics, after repair
     - +1.1 ps
     - 0 endpoints, hold 12.9 ps
   * - Global route, before its repair
     - -243.8 ps (no repair)
     - -305.2 ps
   * - Global route, after its repair
     - not run
     - +1.7 ps, hold 15.0 ps


Detailed route and finishing
----------------------------

Detailed routing ran on 8 threads beside the tree and global-route stages
of run r007, with about 12 GB in swap at its peak, and ended with no
violation after 7,987 s (r005: 7,471 s)::

   [INFO DRT-0199]   Number of violations = 54962.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 6136.
   [INFO DRT-0199]   Number of violations = 4595.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1517940 um.

Fill, the finishing stage and the GDS followed in about 15 minutes. The
flow's power report reads 0.155 W at its own activity; it is not the
sign-off figure.

Clock report
------------

scripts/clock_report.tcl on the final database with its extracted SPEF
(skew / insertion, ps; both line modes gave the same figures within 1.3 ps):

.. list-table::
   :header-rows: 1

   * - Domain
     - SS, r005
     - SS, r006
     - FF, r006
   * - core_clk (limit 80 / 350)
     - 187.1 / 545.8
     - 111.5 / 486.5
     - 93.0 / 313.6
   * - lane_clk_a (limit 80 / 420)
     - 73.5 / 650.7
     - 76.1 / 493.8
     - 52.9 / 280.9
   * - lane_clk_b (limit 80 / 420)
     - 91.2 / 617.2
     - 76.7 / 488.7
     - 48.6 / 279.2
   * - ring_clk
     - not recorded
     - 17.6 / 295.9
     - 12.8 / 180.8

Holding the roots at their pins took about 60 ps off core_clk and 130 to 160
ps off the lanes, and brought lane skew within the limit. Insertion at SS
and core_clk skew still miss. The sign-off run of this database has not been
made; its RTL predates the REPORT latency fix, so the next sign-off is of run
r007.

Timing of the routed database
-----------------------------

OpenSTA in the flow, on the final database with its extracted SPEF read for
the slow and the fast corner and the flow constraints (not the sign-off
constraints, modes or corners)::

   worst slack max -34.8
   tns max -700.7
   worst slack min -1.0
   u_ingress1.st_wr_sof$_SDFF_PP0_/D      -34.78 (VIOLATED)
   u_mpcp0.out_entry_q[0][85]$_DFFE_PP_/D -31.04 (VIOLATED)
   max slew: 618 pins over 320 ps, worst 450.05 ps (_224379_/A2)

Run r005 read -240.7 ps (1,028 endpoints), -57.9 ps of hold at FF and 2,450
slew pins up to 801 ps at sign-off. The remaining misses are for an ECO on
the routed database of the frozen RTL.
