========================
brx verification summary
========================

The testbench (tb/brx_tb.sv) drives the block at its ports from the brx block
and interface specifications and scores it against the reference model in
model/. It has twelve runs, selected by the plusarg ``test``, which together
take about 8 seconds in Verilator. The sign-off command runs them on the RTL
(bench), on the synthesized and final netlists (gatesim), with line and branch
coverage (coverage) and with 50 drawn mutants (mutants).

Coverage and mutants
====================

Coverage was measured on the frozen RTL of commit 5c223ce with the testbench
of commit 816ff2a (signoff run --only lock,design,bench,coverage,mutants on
commit 1224736). The mutant figures are for the RTL of commit 1b47e42 with the
window-end sweep in test=checker (signoff run --only
lock,design,bench,mutants -j 8).

.. list-table::
   :header-rows: 1

   * - Measure
     - Bar
     - Result
   * - Lines
     - 90%
     - 99.36% (1,876 of 1,888), five written exclusions
   * - Branches
     - 90%
     - 99.37% (790 of 795)
   * - Mutants, all modules
     - 85%
     - 27 of 30 caught (90%)
   * - Mutants, control logic
     - 70%
     - 19 of 20 caught (95%)

On the repaired RTL of commit f0f05a1, with the testbench of commit 96b275a
(signoff run --only lock,design,bench,coverage,mutants -j 8, make
ci-function), coverage reads 99.39% of lines (1,962 of 1,974) and 99.40% of
branches (825 of 830), and the mutant check catches 27 of 30 over all
modules and 18 of 20 in control logic (90% each). The survivors are mutants
12, 22, 23 and 97 of the table below and a new one, mutant 104:
u_checker1.next_guard_hit_q stuck at 1 in the pass over of the head grant,
which no case with a late burst and a next grant outside its guard reached.
The check late_grant_cases in test=checker (commit bb90fd3) fails on a copy
of brx_checker with that term forced to 1 in every port (the burst counts
EARLY against the next grant and the head MISSING, where LATE is expected).
The mutant check run again at commit 167ccfa (testbench and RTL as at
bb90fd3; signoff run --only lock,design,bench,mutants -j 4, 3,716 s for the
mutants) catches mutant 104: 27 of 30 over all modules and 19 of 20 in
control logic (90% and 95%), with survivors 12, 22, 23 and 97.

No mutant is drawn in brx_rx8b10b. Yosys writes its byte packing as a
part-select with a negative base, which Verilator reads as the whole byte, so
a mutant build of that unit loses bytes 1 to 6 of every 1G word. The source
form simulates correctly.

Surviving mutants
-----------------

Six mutants survived the run on the frozen RTL. Mutants 10 and 109 are caught
by checks added to the testbench in commit 75100c0. On the RTL of commit
1b47e42 the same draw also contains mutant 6, and the mutant check of commit
178348d catches 26 of 30 mutants over all modules and 19 of 20 in control
logic, with mutant 6 among the survivors. The window-end sweep in
test=checker catches it, which gives the figures above. The other four
survivors change nothing at the ports that the specification fixes, for the
reasons in the table.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Outcome
   * - 10
     - The lock bit of lane 0 in LANE_STATUS is held at 0.
     - Caught by test=first_frame. Lane 0
       must read as locked and in burst while its burst passes, the disabled
       lanes as neither, and every bit must be clear once the burst has
       drained.
   * - 109
     - Ingress of port 0 takes DATA entries outside a frame as frame data.
     - Caught by test=reset_alone. A core
       reset falls in the middle of a 1G frame on every lane, and the rest of
       each frame reaches ingress without its START entry. From word 2 on,
       every word of that frame carries the MPCP EtherType and the REPORT
       opcode in bytes 4 to 7 and ends on a valid FCS, so the mutant counts an
       LLID miss. The rest of a frame cut by a core reset must not count as a
       good frame, an LLID miss or a REPORT.
   * - 6
     - The codeword valid of lane 3 ignores the burst end, so an end beat
       that falls in a lane cycle without a block is never sent.
     - Caught by test=checker. Every lane receives twelve bursts that outlast
       their grant window, with grant lengths of 10 to 21 TQ, so that the
       window end moves by half a block from one burst to the next. A lane
       produces a block only every 2.06 lane cycles, and at bench seeds 1 to
       10, 4 to 10 of the window ends of each lane fall in a cycle without
       one. Each burst must send exactly one end beat to the decoder, none in
       the 4 TQ before its window end and one within 10 TQ after it.
       LANE_STATUS must then show no lane in burst, and a further burst on
       each lane must reach the north port. With the change made by hand in
       any single lane, test=checker fails on that lane.
   * - 12 (14 in the draw of the current RTL)
     - The window-end synchronizer of lane 0 drives the inverse of its first
       stage.
     - The toggle and its delayed copy are both inverted, so window_end is
       unchanged from the third lane clock edge on, from any state. A Yosys
       temporal induction (sat -tempinduct -seq 3) over the synchronizer, the
       delay flop and the window_end expression proves this; it fails with
       -seq 2 and on a stuck-at-0 copy. It assumes that every lane reset holds
       the lane through at least three running lane clock edges while
       window_end is masked. The proof scripts are not in the repository.
       The proof was made on the RTL of commit 1b47e42. The lane now registers
       the toggle change once more and compares a burst tag before it ends a
       burst, and the proof has not been repeated on that logic.
   * - 22
     - The correlator clock gate of lane 1 is always open.
     - Not proved. The correlator also runs during bursts and at 1G, where the
       aligner ignores it or holds it in restart, and it is restarted at every
       burst end. Only the phase of the offset sweep carries over. The
       worst-case sync pattern repetitions (brx block specification, section
       Block lock) hold for every start offset, and so for either phase.
   * - 23
     - The reset of mux B ignores ring_rst_n.
     - Not proved. The mux enables of pair B settle from any state within two
       cycles of each source, so the lane clock runs from the selected source
       either way. After a power-up reset, or a ring reset together with
       lane_b_rst_n, pair B leaves reset a few lane cycles earlier. The
       specification gives no bound on that time.
   * - 97 (98 in the draw of the current RTL)
     - The write enable of bank 1 of store 2 is always high.
     - Not proved. A read of bank 1 also writes the store's input word over
       the word being read. The macro reads before it writes, and the store
       writes every word again before it reads it again, so the overwritten
       word is never read.

In all twelve runs the port outputs of mutants 12, 22 and 97 match the
unmutated design cycle by cycle (checked on the RTL of 1b47e42, not repeated
on the current draw).

On the current RTL (aa078dd) with the bench of f516d98, ``make ci-function``
passes: bench 19 of 19 items, coverage 99.60% of lines and 99.52% of
branches, mutants 27 of 30 over all modules and 19 of 20 in control logic
(90% and 95%). The survivors are mutants 14, 22, 23 and 98, the same changes
as 12, 22, 23 and 97 above, numbered by the current draw; one further mutant
is set aside by the command's rule and one proved equivalent. Mutant 23 differs only in the codeword
outputs of pair B during the power-up reset, before any output is judged.

Directed checks
===============

Three checks were added to existing runs, so that the bench keeps its twelve
runs.

.. list-table::
   :header-rows: 1
   :widths: 16 50 17 17

   * - Run
     - Check
     - Frozen RTL
     - Fixed RTL
   * - test=burst_end
     - Pairs of bursts on lane 3 with no quiet line between them, the first
       with a decoder latency of 83 to 95 lane cycles in steps of one, so that
       the end beat of the second burst is sent in every lane cycle around the
       end of the first burst's drain. Every frame of both bursts must reach
       the north port.
     - fails at seed 1 (19 of seeds 1 to 20)
     - passes
   * - test=burst_end
     - Bursts at the shortest spacing of the brx block specification, section
       Codeword port: no quiet line, 25 SP repetitions, and a frame burst
       ending on a full codeword after every burst of one shortened codeword.
       The decoder latency is 85 lane cycles with one lane of pair B
       returning, then 58 with both. Every BD must be taken and every frame
       delivered.
     - not reached, the run stops at the check above
     - passes
   * - test=reset_all
     - The line clocks stop while both pairs send blocks to the decoder, and
       a power-up reset follows. The line clocks restart 200 ns after the
       release. From the assertion until 320 core cycles after the restart,
       cwa_out_valid, cwa_out_end, cwb_out_valid and cwb_out_end must be low
       at every core_clk cycle. A burst on every lane then checks that the
       block runs again. The integration notes ask for running clocks at
       power-up, and the stopped line clocks stand for the lane clock that
       the muxes hold stopped during a power-up reset.
     - fails at seed 1 (20 of seeds 1 to 20)
     - passes

The frozen RTL is that of commit 4176318. The fixed RTL adds the drain end
condition of the brx block specification, section Burst end and drain, and the
asynchronous clear of the codeword valid and end outputs. The decoder latency
of the bench is counted as in the specification, from the sampled closing beat
at the cw*_out pins to the first returned block at the cw*_in pins, in lane
cycles.

Checks of the receive, checker, ring and flush repairs
------------------------------------------------------

Five more checks went into existing runs for the repairs of the 10G start
block inside a frame, the REPORT verdict, the ring reset during a table
access, the grant a burst is timed against and the window end. Each fails on
the RTL of commit 1b47e42 (the RTL of the final database r015) and passes on
the repaired RTL (signoff run --only lock,design,bench on each; the repaired
RTL also in direct Verilator builds of all twelve runs). The FIFO flush repair
has a unit test of its own (below).

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Check
     - RTL of commit 1b47e42
   * - test=errors
     - On each 10G lane, frame A (64 to 400 bytes) with no terminate, then in
       the next block the start of a good frame B, one lane for each pair of
       start blocks (0x78 or 0x33 for A and for B). ERRORED must rise by one,
       FRAMES_OK by one, and B must reach the north port.
     - fails: B never reaches the north port on any lane
       (frames_ok +0, expected +1)
   * - test=report
     - REPORTs of 60 to 63 bytes with a good FCS at 10G (each length after
       0x78 and after 0x33) and at 1G on lanes 2 and 3, and on every 10G lane
       a REPORT started by 0x33 and cut by the next start block after its
       byte 59. Each must count ERRORED and nothing else, and leave the
       queue-state entry as the model holds it, read back over the ring.
     - fails: crc_errors +1 and errored +0 for every length, at both rates
   * - test=reset_alone
     - A ring reset while a table write waits for the table initialization
       after a core reset, with a read case and a write case. TBL_STATUS.busy
       must read 1 after the ring reset, a TBL_CMD written meanwhile must be
       refused with TBL_STATUS.error, a read must not return the value of the
       write in flight, and a second write must land or be refused.
     - fails: busy reads 0, the read returns the value of the write in
       flight, and the second write is lost with error 0
   * - test=checker
     - An unused grant G1 of 40 TQ, then G2 at S of 400 TQ, and a burst of a
       REGISTER_ACK and five 900-byte frames latching at S-3 to S (S at five
       phases). G1 must count MISSING, the burst ON_TIME, and every frame
       must arrive.
     - fails: the burst counts LATE against G1 and is cut after 162 to 168
       blocks, 2 of its 6 frames received
   * - test=checker
     - A burst on time in G1, then G2 from G1's end E, and a second burst
       right behind the first with a decoder latency of 60 lane cycles,
       latching at E + 1 TQ with WIN_MARGIN 2 and at E + 29 with WIN_MARGIN
       30. Both bursts must be timed and every frame must arrive.
     - fails: the second burst is ended by G1's window end, 2 of the 4
       frames received

The placed start of each burst in test=checker is set from a delay that the
run measures first, per lane; the run stops with a bench error when a burst
lands outside the guard. The case at exactly S did not fail on the RTL of
commit 1b47e42 at seed 1, because that fault depends on the phase of
mpcp_time, so the check fails there only through the cases at S-1 to S-3.

Checks of the lone 0x33, configuration reset, window end and power-up repairs
------------------------------------------------------------------------------

Four more checks went into existing runs for the repairs of commit 884ce5d
and the pointer condition that follows it. Each fails on the RTL of commit
f0f05a1 (signoff run --only lock,design,bench; the power-up check in direct
Verilator builds of test=reset_all over random start seeds) and passes on the
current RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Check
     - RTL of commit f0f05a1
   * - test=errors
     - On every 10G lane, BD, an idle block and a lone 0x33 start block,
       then in the next block the start block of a good frame B (0x78 in one
       burst, 0x33 in another). FRAMES_OK must rise by one, ERRORED must not
       move, and B must reach the north port with its bytes.
     - fails on all 8 bursts: frames_ok +0, errored +1, B never reaches the
       north port
   * - test=reset_alone
     - A table write to LLID entry A waits for the table initialization
       after a core reset, and ring_rst_n, lane_a_rst_n and lane_b_rst_n are
       held low together for 80 ns with the core running, with the request
       toggle at 0 and at 1. A read of entry B sent right after the release
       must be refused, or return B's contents and never A's data, and A must
       then read back as written.
     - fails with the toggle at 0 before the write's TBL_CMD: the read
       returns the data of the write to A
   * - test=checker
     - Lane 0: grant G (length 1300 TQ, GUARD 4, WIN_MARGIN 64), burst 0 on
       time, bursts 1 to 7 with no grant, and burst 8 with no grant and 16
       frames of 1400 to 1500 bytes across G's window end. Lane 2 at the
       same time: pair resets before and during burst 0, and a burst of 20
       frames with the same tag across G's window end. Every frame of the
       long bursts must arrive.
     - fails: burst 8 cut after 1,535 of 3,401 blocks (7 of 16 frames),
       and lane 2's burst 15 of 20 frames
   * - test=reset_all
     - Six power-ups with every clock running, core_rst_n released 100 to
       200 ns after the assertion and the other three 1.2 to 2.0 us later
       within 10 ns, CTRL 0 and a quiet line. Every counter of the four ports
       and GNT_OVERFLOW must read 0 about 1.3 us after the last release, and
       traffic must be received normally afterwards.
     - fails at Verilator start seeds 5, 11, 12, 25, 36, 55 and 58 of 1 to
       60 (ERRORED 22 to 108 or UNEXPECTED 15 or 27, always at the first
       power-up); the sign-off run uses start seed 12, at which the RTL of
       f0f05a1 reads ERRORED 48 on port 3

On the current RTL, test=reset_all passed at 91 of Verilator start seeds 1 to
100 with 0 of 6 power-ups leaving a counter set. The other 9 stop at an RTL
assertion within 16 ns, before any reset acts (see Known weaknesses).

Seeds
=====

The plusarg ``seed`` (default 1) reseeds the stimulus and the start phases of
core_clk, pcs10_clk, pcs1_clk and ring_clk, which the test process draws after
it reseeds. Every run was repeated with seeds 1 to 20 on the fixed RTL,
outside the sign-off command, with the plusargs of its sign-off run, so
test=reset_all kept its random register start with Verilator seed 7, its
sign-off seed at the time (it is 12 since the power-up check above).

.. list-table:: Results by seed
   :header-rows: 1

   * - Test
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
   * - first_frame
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - lanes10g
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - burst_end
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - rates
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - errors
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - checker
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - report
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - credit
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ring_race
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - reset_alone
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - reset_all
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - workload
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass

The frozen RTL fails test=burst_end at 19 of these 20 seeds (all but seed 11)
and test=reset_all at all 20, in the directed checks above.

FIFO flush unit test
====================

``make fifo-flush`` simulates ``brx_cdc_fifo`` alone in Icarus
(tests/fifo_flush/), with the lane clock at the 10G and at the 1G period. Both
flush synchronizers are rebuilt in the testbench with 0, 1 or 2 extra cycles of
their own clock, so that the flush request and acknowledge reach the other side
that much later than the pointers. Each round fills and drains the FIFO, leaves
it empty with its pointers away from zero, and applies a pair reset, a core
reset or both. The test fails on any entry presented or popped from the start of
a reset until the first word written after it, on a write accepted in reset,
and on any word at the output that is not the next one written. CI runs it;
the sign-off command does not.

.. list-table::
   :header-rows: 1

   * - Extra cycles
     - RTL of commit 1b47e42
     - Current RTL
   * - 0
     - passes at 10G and 1G
     - passes at 10G and 1G
   * - 1
     - passes at 10G and 1G
     - passes at 10G and 1G
   * - 2
     - fails at 10G and 1G
     - passes at 10G and 1G

With 2 extra cycles on the RTL of commit 1b47e42, the read side pops a word
written 64 entries earlier while the write side is in reset, because the write
pointer is cleared in the same lane edge that raises the flush request.

The test has these limits:

- Only the flush synchronizers are delayed, so a pointer that arrives late is
  not exercised.
- The skew is in whole cycles, on ideal flops.
- The resets are applied only with the FIFO empty.
- A core reset is applied only with the lane idle.
- Resumption after a reset is held only to a loose limit of 200 lane cycles.

Lane FIFO power-up in gates
===========================

At power-up the pair's clock mux holds the lane clock until the ring and pair
resets have let it restart, so the write side of each ``brx_cdc_fifo`` cannot
clock its reset in while the core side leaves reset. Its flush request, clear
flag and acknowledge are therefore set and cleared asynchronously by the pair
reset (brx block specification, section Flush handshake), and the read side
keeps its own flush request until an acknowledge that the write side gave after
its release, with the synchronized write pointer at 0. The pointer condition
also holds where a simulator leaves the acknowledge at a random start value,
because it applies an asynchronous reset only on an edge (Verilator, and the
event-driven models of the cells).

The four-state reset run (``make four-state``) passes on the synthesized
netlist of run r021 (no unknown output in 1,106 samples of 26 outputs).

``make fifo-powerup`` (tests/fifo_powerup/) maps ``brx_cdc_fifo`` to simple
gates with Yosys, so that an unknown condition is not taken as false as in the
RTL, starts every flop unknown, asserts the pair reset as an edge, releases the
core side first and starts the lane clock later (7 start times, 3 core clock
phases, both rates). From 60 ns after the lane clock starts, rd_valid must be a
known 0 and wr_ready known. From 8 lane cycles after the pair reset's release,
the specification's bound at power-up, the FIFO must be idle and ready, and 8
entries must then pass through it in order. It passes 42 of 42 cases on the
current RTL and fails 42 of 42 on the RTL of f0f05a1, whose write-side flush
flops had no reset. CI does not run it.

Faults found and fixed
======================

Two design faults found after the RTL freeze were fixed in commit 1b47e42,
each after a bench check that fails on the frozen RTL (see Directed checks).

- The block aligner cleared its drain state when the previous burst's drain
  completed in the same lane cycle as the next burst's end beat, one cycle
  before that beat counted as outstanding. The path clock gate then closed
  and the burst was lost, against the brx block specification, section Burst
  end and drain. The sign-off gatesim check found it from seed 3, and 18 of
  200 stimulus seeds failed on the RTL. The drain now ends only when no end
  beat is being sent.
- After a power-up reset, the codeword outputs of a pair could hold the
  random start value of their port register until the pair's mux restarted
  its lane clock. In test=reset_all at seed 7, cwa_out_valid and cwa_out_end
  stayed high from 3.4 ns to about 149 ns, past the fall of pb_rst at
  136.7 ns. The pair reset now clears the valid and end registers
  asynchronously.

Known weaknesses
================

- With a random start, Verilator applies no asynchronous reset whose input
  is low from time 0 without an edge, so RTL assertions fire before the lane
  reset acts in 19 of 200 seeds. Silicon holds such a reset, so this is a
  simulation effect, but the bench's start relies on an edge at time 0. The
  same effect leaves the codeword valid and end outputs at their random start
  value until the first lane clock edge in 13 of 76 pair starts of a debug
  run of test=reset_all (40 seeds), although they are now cleared
  asynchronously by the pair reset.
- After every reset the testbench takes the frame counters as they stand
  rather than comparing them with the model. The new check in
  test=reset_alone covers one case at 1G.
- LANE_STATUS lock timing and the sweep phase after a burst are not fixed by
  the specification, so mutant 22 can be argued but not tested.
- The flow's shift hold steps (flow/shift_hold.tcl at the tree stage and
  flow/eco_shift.tcl in the ECO rounds up to the fifteenth) time shift with
  scan_en held at 1, where the timer passes no edge through a clock gate
  whose test enable is held at 1, so the registers behind the lane clock
  gates are not timed there, and only sign-off judges their shift hold. On
  the final database r015 sign-off's shift hold passes (+3.6 ps at FF at
  worst); on the fifteenth round of run r017 one such register failed it
  (runs/r017). BRX_ECO_SHIFT_GATES, which ``make eco16`` sets, times them in
  the ECO; the tree stage's step has no such setting.
- A 10G burst timed against no grant is not ended by any window end. An
  unexpected burst that loses its EBD therefore ends only on loss of block
  lock. If a sync pattern with a valid sync header follows at the same bit
  phase, as the default one has, the lane stays in that burst and misses the
  next BD.
- A grant takes part in timing a burst only when it reaches alc_gnt_* at least
  1 TQ before MPCP time start - cfg_guard (brx interface specification,
  section Grants). That margin is counted from the RTL, about 10 core cycles
  from the pins to the next-grant register of the checker, and has not been
  measured on the layout.
- Ingress marks a latched delimiter time as pending with one flag
  (bd_pending), not a count. When a second BD of a lane arrives before the
  first burst's BURST entry has been read, the checker stops holding back the
  removal of grants once that first entry is read, so the grant of the second
  burst can be counted as missing before that burst is timed.
- Window ends of one port are spaced 32 core cycles apart, so a window end
  can leave the checker up to 32 core cycles late.
- When the core reset is released less than 2 ring_clk and 3 core_clk cycles
  after the ring side has cleared the bridge's request toggle, the core runs
  one counter read of index 0, whose result is dropped, and TBL_STATUS.busy is
  1 until it ends. No run of the bench makes this overlap.
- TBL_CMD reads 0 after a ring reset, also while TBL_STATUS.busy is held by
  the access that was in flight, so software cannot read which access that
  is.
