===================
brx design review
===================

The block plan was reviewed before design work by working concrete cases
through it: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the block's own hazards.
Every finding below was shown with its failing case, and the plan was fixed
before the RTL was written. Findings R1 to R17 are from the review of the plan
and S1 to S5 from the review of the unit interfaces that followed. The last
column names the bench run, model or flow run that covers each finding and its
state on the commit named there.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The last codeword of a burst is shortened, and nothing told the decoder
       where the burst ended. It waited for blocks that never came, so the last
       frames of the burst (often its REPORT) were held until the next burst and
       the datapath gate never closed.
     - high
     - An end beat per lane on the codeword output at every burst end.
     - Bench run test=lanes10g: bursts of 27, 28, 40 and 100 data blocks on
       every lane, with the block count checked at each end beat. Passes on
       commit 665fa8a.
   * - R2
     - The word holding a REPORT's FCS waited in the lane for the terminate.
       With the start in lane 0 the terminate falls in the next data block,
       after the 4 parity blocks or a whole codeword, so the REPORT missed the
       26-cycle bound by 28 cycles or more.
     - high
     - Each word goes to the FIFO as soon as its eighth byte is decoded, the
       frame end follows as its own entry, and the REPORT verdict is taken at
       byte 64.
     - Bench run test=report: REPORTs with /S/ in lane 0 and lane 4 and the
       FCS block at codeword positions 1, 26 and 27, each checked against 26
       cycles; test=workload prints FIGURE report_cycles. Both pass on commit
       665fa8a (report_cycles 25).
   * - R3
     - Both sides of the allocator handshakes register their pins, so several
       beats are on their way when ready falls. A two-entry skid buffer
       silently dropped the third REPORT or grant.
     - high
     - Receivers sized for the beats in flight, with the rule stated in the
       interface specification (since refined by S5).
     - Bench runs test=report (random alc_rpt_ready stalls of 1 to 10 cycles,
       receiver overflow and launch checks) and test=checker (150 streaming
       grants into port 1, overflow counter read back), with the overflow
       assertion in brx_alloc_if; the Murphi handshake models. Pass on commit
       665fa8a.
   * - R4
     - Discovery and registration frames (REGISTER_REQ, REGISTER_ACK) were
       diverted into an engine that handles only REPORTs, so no ONU could
       register.
     - high
     - Only REPORTs are diverted. Other MPCP frames go through the store to the
       north port with pb_ctrl set and their receive time in place of the FCS.
     - Bench runs test=lanes10g and test=rates: REGISTER_REQ on the broadcast
       LLID and REGISTER_ACK on a unicast LLID among REPORTs, with pb_ctrl
       and the receive time checked. Pass on commit 665fa8a.
   * - R5
     - The enable flops of the glitch-free mux run on pcs10_clk and pcs1_clk,
       but the only reset that reached them was released on the mux output. The
       pair stayed in reset for ever, or its enables started unknown.
     - high
     - Reset synchronizers on pcs10_clk and pcs1_clk inside each mux, released
       before the lane reset synchronizer.
     - Bench run test=reset_all from a random start, which passes once the
       lane takes a BD during a drain. make four-state, the four-state Icarus
       reset run on a netlist.
   * - R6
     - Registers behind a closed clock gate got no edge during a synchronous
       reset (lanes idle or disabled at power-up), so the FIFO write side and
       the packer came out unknown and corrupted the pointers and pb_valid.
     - high
     - Every gate is open while its domain's reset is asserted and while
       scan_en is high. A lane disable takes effect at a burst boundary, and a
       disabled lane holds a local reset.
     - Bench run test=reset_alone: lane disabled mid-burst, minimum pair
       reset, re-enable and the next burst checked. Passes once the lane takes
       a BD during a drain.
   * - R7
     - A burst that stopped early, or whose end-of-burst delimiter was lost,
       left the lane in burst with its correlator gate closed, so the next
       burst was never found.
     - high
     - A burst also ends on loss of block lock and when its grant window has
       passed by a margin. The open codeword is closed by the end beat and the
       open frame is marked errored.
     - Bench run test=burst_end: EBD after every last-codeword length from 1
       to 27, a burst cut by lock loss, then a normal burst; test=checker: a
       window-end cut. Pass on commit 665fa8a.
   * - R8
     - Up to six cells stood in the lane clock path before the tree (pin
       buffer, root test mux, gate, OR, test mux, lane gate, about 212 ps at SS
       in LVT), which put the lane insertion at 410 to 430 ps against the
       420 ps limit.
     - high
     - No test mux at the pcs10_clk and pcs1_clk roots, scan_clk folded into
       the mux output stage, LVT clock cells and the mux synchronizers left out
       of the chains. Budget about 135 ps of cells and a tree of 200 ps or
       less.
     - scripts/clock_report.tcl on the routed, extracted r007 database:
       lane_clk_a 522.1 ps and lane_clk_b 508.5 ps at SS against 420 ps, a
       miss listed in signoff/pending; 302.5 and 299.1 ps at FF.
   * - R9
     - A ring write (for example valid cleared on an LLID entry) landing
       between the read and the write of a datapath read-modify-write of the
       same entry was lost, so a deregistered LLID came back.
     - medium-high
     - Ring writes to the LLID and queue-state tables enter the same pipeline,
       with the same address compare and forwarding, so the later write wins.
     - Bench run test=ring_race: a ring write swept across an RTT update and
       a queue-state update of one entry, and a frame from the cleared LLID
       dropped; the Murphi pipeline models, including the variant without
       held-entry update that must fail. Pass on commit 665fa8a.
   * - R10
     - One ready for the four grant schedules let a single full schedule stop
       the grants of the other three ports, whose bursts were then counted as
       unexpected.
     - medium
     - One ready per port, alc_gnt_ready[3:0].
     - Bench run test=checker: port 1 schedule full, alc_gnt_ready[2] stays
       high and port 2 bursts count on time. Passes on commit 665fa8a.
   * - R11
     - A 1G burst has no delimiter, so the datapath gate never opened at 1G and
       the checker counted every 1G grant as missing.
     - medium
     - A 1G burst starts at code-group synchronization and ends on loss of
       synchronization or a run of idles. The correlator gate is closed at 1G,
       and the checker times the first start character.
     - Bench run test=rates: 1G on all lanes with on-time grants, no missing
       or unexpected counts. Passes on commit 665fa8a. Gate toggling at 1G is
       not visible at the ports and is not checked; the 1G unit runs on the
       ungated pair clock.
   * - R12
     - core_clk entered at the east edge, and its farthest sinks were about
       365 um away, about 337 ps against the 350 ps limit.
     - medium
     - core_clk pin and root test mux at the north centre.
     - scripts/clock_report.tcl on the routed, extracted r007 database:
       core_clk insertion 520.1 ps at SS against 350 ps, a miss listed in
       signoff/pending; 341.9 ps at FF. On the final database (r015):
       402.7 ps at SS, still listed; skew 73.3 ps.
   * - R13
     - The input hold rule subtracted skew, but hold is set by the latest
       clock arrival. Because the 0.15 ns window does not shrink with the
       corner, SS binds. At 420 ps of insertion each of the 128 lane inputs
       needs about 300 ps of delay and would have failed hold by about 108 ps
       at SS and 95 ps at FF. The flow's don't-use list also barred the HB
       delay cells, the scan flops and the clock gate.
     - high
     - Delay at least 1.05 x latest lane clock arrival + hold + 8 ps - 0.15 ns
       at every corner, about 640 delay cells beside the capture registers.
       HB cells, SDFH and ICGx1 released in the flow, and hold repaired at the
       slow and the fast corner.
     - Sign-off hold in func_10g and func_1g on the routed r007 database:
       every endpoint passes at SS and TT; at FF 7 endpoints miss by up to
       5.3 ps, the worst on a FIFO SRAM data input. Whether a lane input is
       among the seven was not read from the report.
   * - R14
     - The IR limit was taken at 0.7 V, but the targets hold at SS, where 2% is
       12.6 mV.
     - medium
     - Limit of 12.6 mV per rail at SS, and sign-off power taken at SS.
     - The sign-off ir check at SS on the r007 workload (183.7 mW): 1.36%
       on VDD and 1.48% on VSS, pass.
   * - R15
     - The REPORT budget was counted from the capture register instead of the
       pins, and the returned share of the codeword port was given as 87%
       instead of 84%.
     - low
     - Budget counted pin to pin (about 24 of 26 cycles) with at most four lane
       stages, and the share corrected.
     - Bench runs test=workload and test=report at random lane clock phases.
       Pass on commit 665fa8a.
   * - R16
     - The lane clocks were declared asynchronous to their sources, which left
       the south inputs untimed, and the codeword ports had no budget in
       func_1g, which left unconstrained endpoints.
     - low
     - lane_clk_a and lane_clk_b are generated clocks of the selected source,
       and the codeword budgets hold in func_1g too.
     - signoff run --early in CI in every mode: constrained and sdc pass on
       the placed database of run r002.
   * - R17
     - The north band as drawn left about 27 um of central channel for the
       north pins and the convergence of four lanes, and a 300 x 150 um die
       starts at 55.6% utilization, not 52%.
     - medium
     - Die sized from the core (about 312 x 156 um), central channel at least
       40 um with only the pb_* pins in it, alc_* pins spread over the bank
       rows, and the queue-state tables facing each other at each north corner.
     - The CI floorplan check (pin sides, central channel 73 um, M7 reserve)
       passes those rules on run r002; utilization is a listed miss. Global
       route from placement: no overflow (r002).
   * - S1
     - The receive time was taken when a frame's first word left the FIFO,
       which moves with the decoder latency and with the parity blocks before
       the frame, so the RTT of one link changed from burst to burst by up to a
       codeword (12.4 TQ) plus any change in decoder latency.
     - high
     - The receive time is the MPCP time latched at the burst start plus the
       frame's offset counted by the lane over every line block, parity blocks
       included.
     - Bench run test=report: two bursts with decoder latencies of 3 and 90
       cycles give the same receive time and RTT. Passes on commit 665fa8a.
   * - S2
     - The lane ended its drain by counting returned blocks against the data
       blocks it sent. When a burst ends on lock loss or at the window end
       inside a codeword, the decoder returns a number of blocks that the lane
       cannot know, so the drain never ended and the lane never searched again.
     - high
     - The decoder returns exactly one end beat for every end beat it receives,
       after the blocks it returns for that burst, and the drain ends on it.
     - Every 10G bench run: the decoder model returns exactly one end beat
       per end beat, including bursts with no returned blocks
       (test=burst_end). Pass on commit 665fa8a.
   * - S3
     - A core reset restarted the credit count at zero while credits were in
       flight and the packet buffer still held a frame open from brx, so
       credits leaked and the open frame was never ended.
     - high
     - pb_rst output. The credit count is zero while it is high, and the packet
       buffer drops its open frame, cancels its credits and issues one credit
       per free word after pb_rst falls.
     - Bench runs test=reset_alone and test=reset_all: pb_rst high in core
       reset, no pb_valid under it, credits cancelled. Both pass once the lane
       takes a BD during a drain.
   * - S4
     - A pair reset also reset the mux enable synchronizers, which stopped the
       lane clock for the whole reset, so the lane's synchronous reset reached
       no register and cw*_out_valid stayed high towards the decoder.
     - high
     - The mux enable synchronizers are reset only while the pair reset and
       ring_rst_n are both asserted, so a pair reset alone keeps the lane clock
       running.
     - Bench runs test=reset_alone and test=reset_all: cw*_out_valid low
       within 2 lane cycles of a pair reset. Both pass once the lane takes a
       BD during a drain.
   * - S5
     - With the pins registered on both sides, a receiver that lowered ready
       only when fewer than four entries were free still received a fifth beat,
       launched in the cycle in which the sender's copy of ready was still
       high, and lost it.
     - high
     - Every receiver holds 8 entries and lowers its registered ready while
       fewer than 5 are free. A sender launches only when its registered copy
       of ready is high. The allocator's REPORT receiver follows the same
       rule.
     - Murphi handshake models with five-entry receivers pass and the plan's
       four-entry variant fails; bench runs test=report and test=checker
       scoreboard both handshakes. Pass on commit 665fa8a.
