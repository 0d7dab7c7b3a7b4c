=====================================================================
r021: the RTL of aa078dd laid out from synthesis, to global route
=====================================================================

Run r021 lays out the RTL that mends four faults of the RTL of f0f05a1
(commits 884ce5d and aa078dd). The mends touch brx_rx66, brx_ring_node,
brx_checker, brx_cdc_fifo and the top, and add twelve flops with an
asynchronous set or reset, so the block is laid out again from synthesis with
the flow of r020 (``make grt``, flow of 86cab5e; the flow files are those of
r020). This machine had no build folder of r020, so the fifth ECO round of
r020 was not available for a functional ECO either. Started on 2026-12-30 in
the checkout's build folder, NUM_CORES = 8.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Fault (RTL of f0f05a1)
     - Mend
     - Check (doc/verification.rst)
   * - 10G: a good frame whose start block follows a lone 0x33 start block
       was lost, counted as ERRORED
     - brx_rx66 opens a frame on any start block; a start block after a lone
       0x33 drops the 0x33 without an entry
     - test=errors
   * - ring_rst_n with both pair resets and the core running cleared the
       bridge's request toggle, so with the toggle at 1 busy fell and the next
       command completed with the earlier access's result
     - the toggle, command fields and TBL_DATA are cleared only while the
       core reset, taken through a new synchronizer on ring_clk, is asserted
       too
     - test=reset_alone
   * - 10G: the eighth burst timed against no grant after a grant's burst, or
       a burst after a pair reset, had that burst's tag and was ended by the
       grant's window end
     - the checker drops a pending window end when a burst is timed against
       no grant and when its lane's FIFO reads a write-side flush request
       (new output rd_writer_reset)
     - test=checker
   * - power-up with the core reset released first: with a random
       acknowledge of 1 on the stopped write side, the read side ended its
       flush and ingress read unwritten entries, and counters moved
     - the write side's flush request, clear flag and acknowledge are set
       and cleared asynchronously by the pair reset (884ce5d), and the read
       side ends its flush only with the synchronized write pointer at 0
       (aa078dd)
     - test=reset_all at Verilator start seed 12, make fifo-powerup

A first attempt on the RTL of 884ce5d alone was stopped in its global-route
repair, when Verilator runs of test=reset_all still failed at 5 of 60 random
start seeds on that RTL: a simulator applies an asynchronous reset only on an
edge, and where the pair reset synchronizer starts at 1 with no edge, the
write side keeps its random acknowledge. The same attempt's synthesized
netlist failed the four-state reset run on an unknown bit of u_fifo3's write
pointer, whose clear synthesis had merged into a selection between two terms
of the flop's own output. The pointer condition of aa078dd removes both: 0
of 6 power-ups left a counter set at the 91 of 100 start seeds that reach the
check, and the four-state run passes. Figures of that attempt, for
comparison:

.. list-table::
   :header-rows: 1

   * - Figure
     - first attempt (884ce5d)
     - r021 (aa078dd)
   * - synthesized cells
     - 161,866
     - 161,603
   * - tree stage, clock report at SS (placement estimate), core_clk skew / insertion
     - 75.5 / 386.7 ps
     - 62.3 / 372.6 ps
   * - same, lane_clk_b
     - 95.7 / 432.7 ps (fails both)
     - 63.2 / 417.6 ps
   * - tree stage setup / hold
     - +0.069 / -16.95 ps (one scan input)
     - +0.153 / -0.83 ps (one scan input)
   * - global route
     - overflow 0, 1,920,123 um; setup -159.6 ps before repair
     - see below

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Peak memory
   * - 1_2_yosys
     - 5 min 3 s
     - 0.8 GB
   * - 2_1 floorplan
     - 47 s
     - 1.9 GB
   * - 3_3_place_gp
     - 4 min 44 s
     - 2.2 GB
   * - 3_4_place_resized
     - 1 min 50 s
     - 2.2 GB
   * - 3_5_place_dp
     - 3 min 46 s
     - 2.4 GB
   * - 4_1_cts
     - 19 min 0 s
     - 5.0 GB

Placement: 166,947 cells after detailed placement, setup met after its
repair (+0.031 ps, flow constraints, SS). Tree stage: the clock split placed
11 buffers (FLW-0924); setup repair met every endpoint (+0.153 ps); hold
repair inserted 4,914 buffers and left -0.83 ps on one scan input,
u_lane3.u_rx8b10b.wr_data[55]/SI (RSZ-0064); the lane input step put 564
delay cells on 128 inputs (worst +15.1 ps), and the shift hold step 317 delay
cells on 296 register pins, 2 without setup budget (FLW-0933).

The project's clock report on the tree-stage database with placement
parasitics (func_10g), skew / insertion in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk
     - lane_clk_a
     - lane_clk_b
     - ring_clk
   * - SS
     - 62.3 / 372.6 (fails insertion, limit 350)
     - 45.5 / 401.8
     - 63.2 / 417.6
     - 42.1 / 268.6
   * - FF
     - 49.6 / 264.5
     - 42.7 / 288.8
     - 67.0 / 300.8
     - 44.2 / 199.5

Own checks on the synthesized netlist
-------------------------------------

``make four-state`` passes (0 of 1,106 samples of 26 outputs unknown; the
first attempt's netlist failed from 347.3 ns), and ``make four-state-bad``
fails as it must. ``make mux-switch`` passes. ``make fifo-powerup`` passes 42
of 42 cases and ``make fifo-flush`` 6 of 6.

Global route
------------

``make grt`` on the tree stage, from its stage log: pin access 430 s;
global routing 595 s, no overflow, 1,924,412 um (r020: 1,917,902 um; the
first attempt 1,920,123 um); design repair 1,220 s (1,328 buffers on 704
nets, 357 cells resized). Setup repair (margin 50 ps) took 1,525 violating
endpoints from -189.2 ps to +49.9 ps, 2 endpoints inside the margin
(RSZ-0062; r020: +22.3 ps, 8)::

       final |       5 |     835 |       52 |      0 |    18 |    +0.0% |   49.909 |        0.0 |        0.0 |      2 | u_mpcp1.queue_held_q\[87\]$_DFFE_PP_/D

Hold repair found 2,081 endpoints, the worst -83.5 ps at
u_ring.u_bridge.mpcp_tbl_wdata[70]/D (r020: 2,074 and -65.3 ps), and reached
-11.29 ps by iteration 580. From there the worst endpoint and the total
stayed the same for more than 1,200 iterations while the repair went on
adding buffers elsewhere::

        1790 |      42 |     270 |            0 |    +0.5% | -11.290 | -34.858 | u_fifo0.rd_gray[0]$_SDFFE_PP0P_/SI

The endpoint is a scan input: u_ingress0.burst_evt drives it directly from
its QN beside two other loads. Both flops are clocked by core_clk in the
functional modes and by scan_clk in shift. The stage was stopped there, so
no global-route database of r021 was written; the tree stage's database
(4_cts.odb) is the last one.

Two study sessions (scripts kept outside the repository) read the tree
stage's database, ran the global router and read that path with the
global-route estimate before any repair. With only the fast corner loaded it
reads +23.0 ps of hold under core_clk and under scan_clk. With the slow and
the fast corner loaded together, as in the stage, it reads +23.1 ps at the
fast corner and +54.0 ps at the slow one, while the worst hold of the block
is -66.7 ps. So the path meets the repair's margin of 15 ps before repair in
either session, and the failure at -11.29 ps came with the stage's design,
setup or hold repair before iteration 580, which changed the cells or wires
around it. Which change that was has not been read. In the first session
an insert_buffer -load_pins of an HB2 on that scan input stopped OpenROAD
with signal 8 in dpl::Opendp::pointOffMacro (legalizing the new buffer).

What is not done
----------------

- The global-route stage did not finish (hold repair stuck on one scan
  input), so detailed routing, the finishing stage, ECO rounds of r021's
  own, the whole sign-off and the project's checks on the routed block, the
  clock report among them, are not done.
- The floorplan check with stitched chains (make check-floorplan-cts) reads
  the global-route database and was not run.
- The stuck hold repair: its cause (which repair move made the path fail)
  has not been read, and no fix has been made or tried.
- core_clk insertion at the tree stage is 372.6 ps at SS, above the
  specification's 350 ps, as in r020.
