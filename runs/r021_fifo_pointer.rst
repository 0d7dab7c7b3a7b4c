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

Second run: the stage's repairs read one by one (flow of bd0b22a)
-----------------------------------------------------------------

On 2026-12-30 and 31, on a new machine (15 cores at 2.0 GHz, 47 GB, a 40 GB
swap file; the first run's build folder was gone), the RTL of aa078dd was
laid out again from synthesis with NUM_CORES = 8. Synthesis (161,603 cells),
placement (166,947 cells) and the tree stage (11 split buffers, 4,914 hold
buffers, 564 lane input delay cells, 317 shift hold cells on 296 pins, 2
without budget) gave the same counts as the first run. This machine took
about 1.7 times as long for single-threaded steps: pin access 859 s,
global routing 1,039 s (first run 430 s and 595 s).

flow/pre_grt.tcl of bd0b22a runs the stage's setup and hold repair as two
calls, runs the hold repair again while it gains, and logs the worst hold
endpoints and the first run's stuck scan input, with its driver's loads and
cells, after each repair (FLW-1030, FLW-1031). From the stage log
(5_1_grt.log), worst hold over both corners:

.. list-table::
   :header-rows: 1

   * - Point
     - Worst hold, TNS
     - Setup
     - u_fifo0.rd_gray[0]/SI, driver u_ingress0.burst_evt
   * - before design repair
     - -67.1 ps, -12,480.6 ps
     - -438.2 ps
     - +3.333 ps, SDFHx3 (SLVT); loads SI and one BUFx3
   * - after design repair (1,465 s; 1,328 buffers on 704 nets, 357 resized)
     - -83.7 ps, -12,709.2 ps
     - -191.2 ps
     - +3.333 ps, SDFHx3
   * - after setup repair (690 s; 835 resized, 679 of them by Vt, 52 buffers)
     - -83.5 ps, -13,995.9 ps
     - +49.909 ps (2 endpoints inside the 50 ps margin)
     - -10.852 ps, **SDFHx4**
   * - after the first hold repair (3,584 s; 2,081 endpoints)
     - -11.290 ps, -11.743 ps (9 endpoints under the margin)
     - +49.909 ps
     - -11.290 ps, SDFHx4
   * - after the second hold repair (108 s)
     - -11.290 ps, -11.290 ps (1 endpoint)
     - +49.909 ps
     - -11.290 ps, SDFHx4

What moved the path: the setup repair upsized the launching register
u_ingress0.burst_evt from SDFHx3 to SDFHx4 for its functional load, and its
faster clock-to-output took the scan input beside that load from +3.3 ps to
-10.9 ps. The path was already inside the hold margin (15 ps) before any
repair on this stage's estimate (the first run's study had read +23.1 ps
at FF on a global route of its own). The hold repair then put no delay cell in front of that scan input
in either call; why it did not (its setup condition on that pin, or the
take-back of a move that lowers the block's worst setup slack while that
stands 0.09 ps inside the setup margin) was not read. The first run was not
stuck: the repair's progress column counts endpoints within a pass, and in
this run the same first call ended by itself after 3,584 s at the same
-11.29 ps. The second call mended 8 of the 9 endpoints that the first had
left (TNS -11.743 to -11.290 ps, 3 buffers). No change was made to keep the
setup repair from speeding a register whose output also drives a scan input
with hold inside the margin; the one endpoint left goes to the ECO round.

The stage took 2 h 16 min 52 s at a peak of 7.0 GB: overflow 0 and
1,924,412 um of wire after the first global routing, as in the first run.

Detailed routing (second run)
-----------------------------

``make route`` with ROUTE_CORES = 12 (commit b3324dc) started at 00:25 on
2026-12-31. Violations after iteration 0: 59,094 (54 min 56 s, peak
47.8 GB); after iteration 1: 7,875 (1 h 19 min 40 s, with 17 to 19 GB in
the swap file); iteration 2 had 6,222 at 50% after 16 min (r020 on 8
threads: 59,212 / 8,141 / 5,516, and 0 after iteration 21). The route was
unfinished when the session that ran it ended, so no routed database of
r021 exists.

Own checks on the global-route database and netlist (second run)
----------------------------------------------------------------

The netlist was written from 5_1_grt.odb by write_verilog without the tap
cells (build/r021_grt/grt.v); detailed routing and the finishing stage add
no logic cell to it, but these are not the routed netlist's runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan-cts`` (5_1_grt.odb)
     - all rules pass: utilization 57.7%, SLVT 13.9% of 181,356 cells, 813
       pins in order, 26,072 scan flops on scan_en, 16 chains each within
       one clock tree; the bad input fails as it must
   * - ``make four-state``
     - pass (106 s of simulation); four-state-bad fails as it must
   * - ``make mux-switch``
     - pass: shortest pulse 1.5515 ns on both pairs (limit 1.5515 ns);
       mux-switch-bad fails as it must
   * - ``make scan-shift``
     - all 16 chains pass over 10,942 scan_clk cycles; the bad inputs fail
       (swap: 2 of 16 chains, open: 1 of 16), with SCAN_DB = 5_1_grt.odb
   * - ``make report-bound``
     - pass: report_cycles 22 (limit 26), egress_gbps 56.29; the bad input
       fails as it must
   * - ``make fifo-flush``, ``make fifo-powerup`` (RTL, unit level)
     - 6 of 6 and 42 of 42 pass

What is not done
----------------

- Detailed routing did not finish, so the finishing stage, the ECO rounds
  (make eco-r021 and eco-r021-2, written for this run, not run), the whole
  sign-off and the project's checks on a routed block, the clock report
  among them, are not done.
- The setup repair's move that took u_fifo0.rd_gray[0]/SI to -10.9 ps is
  read, but why the hold repair then placed no delay cell there is not, and
  the flow does not yet keep the setup repair from speeding a register whose
  output also feeds a scan input with hold inside the margin.
- core_clk insertion at the tree stage is 372.6 ps at SS, above the
  specification's 350 ps, as in r020; lane_clk_b reads 417.6 ps against 420
  on the placement estimate, before routing adds to it.
