=====================================================================
r019: the repaired RTL laid out again from synthesis, to global route
=====================================================================

Run r019 lays out the RTL that repairs six faults of the RTL of commit
1b47e42, the RTL of the final database r015. The repairs change the
checker's grant registers, the ingress hold of BURST entries, the lane's
burst tag, the ring node's reset and the FIFO's flush order, which adds
about 4,600 cells and new registers in every port and lane, so the block is
laid out again from synthesis with ``make grt`` and the stages after it,
not changed by an ECO on r015 (whose build folder this machine does not have,
runs/r018). Flow at commit e8b1c0c, RTL of commit f0f05a1 (the RTL is the
same at every later commit of this record), started at 03:41 on 2026-12-28
in the checkout's build folder.

The faults and their repairs
----------------------------

Each fault broke a rule of the brx interface or block specification with
legal input, and each repair has a check that fails on the RTL of 1b47e42
(doc/verification.rst, section Directed checks, and the FIFO flush unit
test):

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Fault
     - Repair
     - Check
   * - 10G: a good frame whose start block follows an unterminated frame at
       once was lost
     - brx_rx66 opens a frame also inside a frame: the start block writes
       the END entry of the cut frame and the START entry of the next in one
       cycle, and a 0x33 start clears the packing state (c53be49)
     - test=errors
   * - A REPORT of 57 to 63 bytes with a good FCS counted as CRC_ERRORS
     - brx_ingress takes the byte-64 verdict only on a whole eighth word; at
       1G it waits for the next entry (14c9e08)
     - test=report
   * - A ring reset while a table access waits in the core read
       TBL_STATUS.busy 0, and the next table command was lost
     - brx_ring_node keeps the request toggle, command fields and TBL_DATA
       through a ring reset alone, so busy holds until the core acknowledges
       (7abd0a2)
     - test=reset_alone
   * - A burst inside its own grant's guard after an unused grant was timed
       against the unused grant and cut at its window end
     - brx_checker holds the next grant beside the head and judges expiry
       on the latched burst time, so the grant whose guard holds the burst
       start times it (14c9e08)
     - test=checker
   * - A window end ended the next burst before it was timed
     - the lane tags each 10G burst, the tag rides in the BURST entry, and
       a window end ends only the burst with the tag of its grant (14c9e08)
     - test=checker
   * - FIFO flush: the write pointer was cleared in the edge that raised the
       flush request
     - brx_cdc_fifo clears the pointers of a side only once the other side
       is blocked (its acknowledge, or its own request) (c53be49)
     - make fifo-flush

On the repaired RTL the function checks of the sign-off command pass (make
ci-function at c063df3: bench 19 of 19, coverage 9 of 9; mutants below).

Placement: design repair kept off the scan flops
------------------------------------------------

The stock resizing step had taken 2,551 s in r008 and 47 min 43 s in r018,
against 146 s in r007. A placement of the RTL of 1b47e42 in a scratch clone
stood 45 minutes into repair_design with 27,470 of about 161,000 vertices
left. Stack samples of the stage (gdb on the running openroad) were all
under RepairDesign::repairNet, first in EstimateParasitics::updateParasitics
(primDijkstra and ReduceToPiElmore on a net of 25,331 pins, the scan enable
net that flow/scan_swap.tcl connects to every scan flop), and, with that net
buffered beforehand (590 buffers in 36 s), in GraphDelayCalc::findDelays.
Each SDFH that repair_design resizes changes the load on its clock net and on
scan_en, and the update after it estimates that net again and recomputes the
delays behind it. The last 27,000 drivers of the repair's order (the flops)
went at about ten a second.

flow/pre_resize.tcl (PRE_RESIZE_TCL) bars SDFH for that step only; the setup
repair after detailed placement may still resize the scan flops. On the same
placement (scripts/study/resize_trial.tcl through the flow's run target),
repair_design took 102 s with SDFH barred, 71 s with scan_en also buffered
first, and the buffering alone did not help.
In this run the resizing step took 2 min 16 s.

Stage times
-----------

NUM_CORES = 8, from the stage logs:

===========================  ===========  ===========
stage                        elapsed      peak memory
===========================  ===========  ===========
1_2_yosys                    6 min 36 s   0.8 GB
2_1 to 2_4 floorplan         2 min 19 s   1.9 GB
3_3_place_gp                 4 min 49 s   2.2 GB
3_4_place_resized            2 min 16 s   2.1 GB
3_5_place_dp                 5 min 58 s   2.5 GB
4_1_cts                      26 min 26 s  5.1 GB
5_1_grt (stopped)            1 h 50 min   7 GB
===========================  ===========  ===========

Figures
-------

Synthesis gave 161,890 cells (r008: 157,298); u_checker has 12,091. After
placement (flow/place_report.tcl, SS setup and FF hold, ideal clocks) the
worst setup slack is -32.7 ps on core_clk (TNS -1,737.5 ps) and the worst
hold -10.3 ps, on 167,915 cells at 55.0% of the core, SLVT 12.7%. At the
tree stage setup repair took 447 violating endpoints to none, the lane input
procedure placed 614 delay cells (worst lane input hold 15.3 ps), hold
repair inserted 3,821 buffers on 7,090 endpoints and left -31.1 ps on one
scan input, u_mpcp3.tbl_rdata[118]/SI (RSZ-0064), and the shift hold step
put 376 delay cells on 417 register pins with 71 pins without setup budget,
all of them write data inputs of the queue-state SRAMs of ports 0 and 3
(r008: 414 cells on 374 pins, none without budget)::

   [INFO FLW-0933] Shift hold: 376 delay cells on 417 register pins, 71 pins without setup budget.

The project's clock report on the tree-stage database with placement
parasitics (scripts/clock_report.tcl, BRX_CLOCK_SPEF=placement, func_10g),
insertion / skew in ps, against r008 at the same stage:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk
     - lane_clk_a
     - lane_clk_b
     - ring_clk
   * - SS, r019
     - 403.8 / 98.4 (fails both)
     - 410.4 / 64.9
     - 418.5 / 58.3
     - 271.8 / 40.3
   * - SS, r008
     - 379.7 / 67.3
     - 412.0 / 48.3
     - 471.3 / 125.7
     - 261.1 / 27.6
   * - FF, r019
     - 308.2 / 96.8 (fails skew)
     - 294.8 / 60.0
     - 302.3 / 60.3
     - 201.6 / 38.5

The core_clk registers span 305.4 to 401.3 ps at SS, from
u_store2.rd_data[47] to the branch of the port 2 and 3 queue-state SRAMs
(latest sink u_mpcp2.u_qstate.u_mem/clk). The lane_clk_b tree is better than
r008's, core_clk's is 31 ps worse in skew.

Global route and its repair
---------------------------

Global routing: no overflow, 1,955,679 um (r008: 1,851,668 um), 15 min.
Design repair with global-route parasitics took 1,564 s (r008: 1,044 s).
Stack samples show every step in the global router's incremental update
(GlobalRouter::updateDirtyRoutes, then FastRouteCore::run sweeping the whole
grid in getOverflow2Dmaze, check2DEdgesUsage and rebuildUsedGrids), once for
each repeater that repair_design places, so its time follows the number of
repairs, not the size of the nets. Setup repair (aiming 50 ps above zero)
took 1,571 violating endpoints to +16.1 ps, with 36 endpoints inside the
margin (RSZ-0062).

Hold repair then found 3,243 endpoints, the worst -261.9 ps at
u_mpcp3.u_llid.u_mem/wd_in[12] and -223.3 ps at its addr_in[3] (TNS
-136,250 ps), where r008 had needed 855 buffers and reached +15.0 ps. The
repair moved the TNS but not the worst endpoint; its progress row at
iteration 660 reads::

        660 |      85 |      56 |            0 |    +0.5% | -223.260 | -72179.508 | u_mpcp3.u_llid.u_mem/addr_in[3]

The stage was stopped there, 1 h 50 min in, and the block was
not routed: detailed routing needs hold to be nearly met first, and the
cause lies in the tree stage.

Why the SRAM inputs fail hold
-----------------------------

scripts/study/grt_hold.tcl (global route of the tree-stage database without
repair, then the global-route estimate, FF) reads the same endpoints. Every one of
the worst is a data input of an SRAM whose clock pin hangs on the leaf
parent net clknet_6_62__leaf (port 3's LLID table, port 3's checker
schedule, and the queue-state SRAMs of ports 2 and 3)::

   clkbuf_6_62__f_clknet_root_core_clk/Y (BUFx24)  fanout 17  124.6 fF   207.4 ps
   clkbuf_sram_18/Y (BUFx24)                                  +363.2    570.6 ps
   u_mpcp3.u_llid.u_mem/clk                                              573.0 ps
   ...
   u_mpcp3.u_llid.u_mem/addr_in[3]   slack -238.8 ps (launch clock at 218.1 ps)

flow/sram_clock.tcl hangs each SRAM clock buffer on the leaf parent net
whose nearest leaf buffer lies nearest the SRAM's clock pin, with the long
wire on the buffer's input. On r019's placement that net's driver sits at
(264, 152) um, its leaf buffers between x = 286 and 354 um, and two of its
four SRAM buffers at the top edge (y = 190 um) above the queue-state SRAMs,
37 and 17 um from the nearest leaf (FLW-0916). The placement estimate gives
the net 75.2 fF and the SRAM clock 134 ps behind the launching register at
FF (-15.5 ps of hold, which the tree stage's repair nearly met); the global
route gives 124.6 fF and 363 ps of wire delay to the SRAM buffers, so the
SRAM clocks of that branch arrive about 355 ps after the registers that feed
them.

One attempt: SRAM clock buffers beside their leaves
---------------------------------------------------

The first reading was that the SRAM buffers at the top edge had widened the
parent net. Commit 426e304 placed each SRAM clock buffer beside the nearest
leaf buffer of its parent net, with the long wire on its output, and the
tree stage was built again (27 min 48 s). Judged the same way at global
route, it was worse, and commit f55836b put the buffers back at their pins:

.. list-table::
   :header-rows: 1

   * - Figure (FF unless stated)
     - SRAM buffers at their pins
     - beside their leaves (426e304)
   * - clknet_6_62__leaf after global route
     - 124.6 fF
     - 117.2 fF
   * - wire delay to clkbuf_sram_18 (4.7 um from a leaf)
     - 363.2 ps
     - 431.5 ps
   * - worst SRAM input hold
     - -265.3 ps (checker 3 schedule)
     - -341.8 ps (checker 3 schedule)
   * - core_clk skew at the tree stage, placement estimate, SS
     - 98.4 ps (registers 305.4 to 401.3)
     - 107.0 ps (registers 305.4 to 387.8, SRAMs to 412.4)
   * - lane_clk_a / lane_clk_b skew, tree stage, SS
     - 64.9 / 58.3 ps
     - 83.8 / 89.2 ps (FIFO write clocks 32 to 50 ps behind)
   * - shift hold pins without setup budget
     - 71
     - 133

The SRAM buffers' positions are not the cause: with all of them beside the
leaves the parent net still grows from 75 fF in the placement estimate to
117 fF in the global route, and its sinks see 430 ps of wire delay. Where
the global router takes that one net (its layers and detour around the
port 3 SRAMs) has not yet been read; that is the next step, at the tree
stage and global route, before detailed routing. scripts/study/clock_net_route.tcl
is written for it; its first run stopped on a Tcl error in its own
summing of guide lengths after the global route, and the corrected script
has not been run.

What is not done
----------------

- Detailed routing, the finishing stage, the ECO rounds and the whole
  sign-off of the repaired RTL: none has run. The ECO rounds ``make eco`` to
  ``make eco16`` were written on r008's database and have not been run on
  r019's.
- The cause of the slow global route of clknet_6_62__leaf (above), and the
  core_clk tree skew of 98.4 ps at the tree stage. The build folder's tree
  stage is that of the attempt of 426e304; the content stamps rebuild it
  from f55836b.
- The 71 shift hold pins without setup budget at the tree stage (write data
  of the queue-state SRAMs of ports 0 and 3) are not repaired.
- gatesim, equivalence and crossings of the sign-off command have not run on
  a netlist of the repaired RTL; the crossings added for the burst tag are
  listed in signoff/brx.toml but unchecked.
- The mutant check on the repaired RTL caught 27 of 30 mutants over all
  modules and 18 of 20 in control logic (the bars pass), with a new
  survivor, mutant 104: u_checker1.next_guard_hit_q stuck at 1 in the pass
  over of the head grant.
