========================
brx integration notes
========================

The line-card chip carries four ``brx`` blocks for its 16 PON ports. Each block
is a hard macro of 385.02 x 192.51 um with its pins on all four edges, data
entering at the south and leaving at the north. This document lists what the
chip must provide and observe. The ports, protocols and registers are specified
in the brx interface specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - Clock
     - Frequency
     - Pin
     - Source and requirement
   * - core_clk
     - 1.0 GHz
     - north centre
     - Card PLL. The block's tree may take up to 350 ps from the pin to its
       registers. mpcp_time, the packet buffer and the allocator are timed on
       this clock.
   * - pcs10_clk
     - 322.27 MHz
     - south centre
     - SerDes receive clock of the block's four lanes, 10.3125 Gb/s / 32.
       Both pairs and the decoder use it.
   * - pcs1_clk
     - 125 MHz
     - south centre
     - SerDes receive clock at 1.25 Gb/s / 10, shared by both pairs.
   * - ring_clk
     - 200 MHz
     - east
     - Register ring clock, shared along the ring.
   * - scan_clk
     - 100 MHz
     - east
     - Shift clock. It is blocked inside the block while scan_mode is low.

All five clocks are mutually asynchronous. The lane data of a pair must arrive
at the pins with the clock that the pair has selected, within the window of the
interface specification counted at the block's clock pin, because the inputs
are timed against the source clock at the pin. Inside the block each source
may take up to 420 ps through its glitch-free mux to the lane registers. The
insertion delays that the layout reaches are listed under Clock trees.

Outside a power-up reset, pcs1_clk may stop while neither pair selects it,
once a switch away from it has completed (step 4 of the rate change procedure
in the brx block specification).

The codeword ports run on the lane clock of their pair, which is generated
inside the block from pcs10_clk. The decoder must be clocked from the same
pcs10_clk, with its clock arriving at its own port registers at the same time
as the block's lane clock at the codeword port registers, which is reported in
the block's timing summary for func_10g. The codeword budgets count from that
arrival.

Pins
====

Signal pins lie on M5 at the south and north edges and on M4 at the west and
east edges. The supply pins are the M7 straps described under Supplies. The
counts are those of the abstract of run r015, which ``make views-check``
compares with this section.

.. list-table::
   :header-rows: 1
   :widths: 12 10 62 16

   * - Edge
     - Layer
     - Ports
     - Pins
   * - South
     - M5
     - lane0_data to lane3_data, a quarter of the edge each, with pcs10_clk
       and pcs1_clk at the centre
     - 130
   * - West
     - M4
     - cwa_* and cwb_*, pair A nearer the lanes
     - 282
   * - North
     - M5
     - pb_* and core_clk at the centre, alc_rpt_* over the west port columns,
       alc_gnt_* over the east ones
     - 295
   * - East
     - M4
     - scan ports, resets, ring_* with ring_clk, scan_clk, and mpcp_time
       nearest the core
     - 106
   * - Top
     - M7
     - VDD (31 straps) and VSS (32 straps)
     - 2

Port budgets
============

The chip must meet the budgets of the brx interface specification, section
Ports. An input budget is the latest arrival after the clock edge and an
output budget the time that the receiver needs before the next edge. The
earliest arrival is 0 except on the lane inputs. The lane inputs count from
the clock at the block's pin, every other port from the mean clock arrival at
its port registers. The timing models count from the clock pin, so the chip
adds that mean arrival (listed under Timing models) to each budget when it
times the ports against a model.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Ports
     - Clock
     - Counted from
     - Latest (ps)
     - Earliest (ps)
   * - lane0_data to lane3_data
     - pcs10_clk
     - pin
     - 1,400
     - 150
   * - cwa_in_*, cwb_in_*
     - lane clock of the pair
     - registers
     - 1,400
     - 0
   * - cwa_out_*, cwb_out_*
     - lane clock of the pair
     - registers
     - 1,550
     - 0
   * - pb_credit
     - core_clk
     - registers
     - 500
     - 0
   * - pb_* outputs
     - core_clk
     - registers
     - 450
     - 0
   * - alc_* inputs
     - core_clk
     - registers
     - 550
     - 0
   * - alc_* outputs
     - core_clk
     - registers
     - 550
     - 0
   * - mpcp_time
     - core_clk
     - registers
     - 400
     - 0
   * - ring_in_*
     - ring_clk
     - registers
     - 2,000
     - 0
   * - ring_out_*
     - ring_clk
     - registers
     - 2,000
     - 0

The resets and scan_mode are asynchronous inputs bounded to 1,000 ps. The scan
ports are timed only in shift, with a budget of 2.0 ns on scan_clk.

Reset sequence
==============

At power-up every clock must be running, and all four resets are asserted
together for at least 80 ns. The chip then releases them, in any order. Every
lane comes up disabled at 10G with the default patterns and thresholds. The
bring-up continues over the ring:

1. Wait for the 256 core cycles of table initialization (an LLID or
   queue-state table command waits for it, with TBL_STATUS.busy 1 until the
   command completes).
2. Write the LLID table entry of every link to be received, including the
   broadcast LLID 0x7FFF (index 0xFF, tag 0x7F) for discovery.
3. Write any patterns, thresholds, guard and window margin that differ from
   the defaults.
4. Write CTRL with the rate of each pair, wait at least 100 ns, and write it
   again with the lanes enabled.

The resets may also be used alone, each for at least its minimum length
(core_rst_n and ring_rst_n 20 ns, lane_a_rst_n and lane_b_rst_n 80 ns):

- A core reset empties the stores, the grant schedules and both tables. The LLID
  entries must be written again, and the allocator must treat every grant sent
  to the block and every REPORT not yet received as lost.
- A ring reset keeps the configuration. A ring request in flight through the
  block is lost, so the ring master must time out and repeat it. A table
  access already passed to the core still completes, so a TBL_CMD is repeated
  only once TBL_STATUS.busy reads 0.
- A pair reset drops the bursts in progress on the pair and keeps the lane
  clock running. The decoder's side of the pair must be reset with it.

The rate of a pair is changed only through the procedure of the block
specification, with both lanes of the pair disabled.

Decoder
=======

One RS(255,223) decoder per pair sits beside the west edge. It must:

- take every beat that the block sends on cw*_out_*, at up to one per lane
  cycle, with no back-pressure,
- return only the data blocks of each codeword, in order per lane, with
  cw*_in_start on the first returned block of every codeword and cw*_in_fail
  on the blocks of an uncorrectable codeword,
- return exactly one end beat for every end beat received, after every block
  that it returns for that burst, also when it returns no blocks,
- never return a block before it was sent, and at most one beat per cycle,
- hold cw*_in_valid low while the pair runs at 1G,
- be reset with the pair: lane_a_rst_n (lane_b_rst_n) must also reset the
  decoder's side of pair A (B), which then returns nothing until the block
  sends new beats.

The decoder latency is bounded at 85 lane cycles (264 ns), or 58 lane cycles
(180 ns) when both lanes of a pair return together, for the shortest bursts and
sync patterns, as derived in the brx block specification, section Codeword
port. A lane searches for the next burst while the
previous one drains, takes its BD and sends its blocks at once, and holds only
its BURST entry until the previous burst's end beat has come back. On each
lane, the time from the end of one burst's EBD to the BD of the next must cover
8 lane cycles of restart (about 4 SP repetitions) and the repetitions to lock
(22 at the reset defaults with 16 correlator offsets, 141 ns). A BD is missed
only when a drain outlasts the whole next burst and the sync pattern after it,
so the decoder's latency from an end beat to its return must stay below the
shortest burst plus its sync time. The OLT sets the sync time of its grants
accordingly.

Packet buffer
=============

The packet buffer sits at the north centre, over the central channel, where the
pb_* pins are placed. It must:

- accept one word in every cycle of a frame, from pb_sof to pb_eof, because a
  frame is started only when the credits cover it and then never pauses,
- keep at most 65,535 credits outstanding,
- return credits at least at the frame rate of the line, about 35 Gb/s or 0.55
  credits per cycle for four lanes at 10G, or frames are dropped in the block's
  stores and counted,
- on pb_rst, drop any frame open from the block and cancel the credits issued,
  and after pb_rst falls, issue one credit per free word. A credit counts only
  in a cycle in which pb_rst is low at the pin.

Allocator
=========

The grant allocator lies across the die and reaches the block over the
alc_rpt_* pins above the west port columns and the alc_gnt_* pins above the east
ones. Both sides register the pins. The allocator must:

- take every REPORT beat with alc_rpt_valid high, with a receiver of at least
  five entries that lowers its registered alc_rpt_ready while fewer than five
  are free,
- launch a grant for port p only in a cycle in which its registered copy of
  alc_gnt_ready[p] is high,
- send the grants of one port in order of start time,
- send each grant early enough to take part in timing the bursts, as the brx
  interface specification gives in section Grants,
- treat grants and REPORTs as lost on a core reset of the block,
- keep alc_rpt_ready high often enough that no port queues more than four
  REPORTs, because a port's fifth waiting REPORT updates the queue-state table
  but is not sent.

The REPORT latency of the block at 10G is at most 26 core cycles from the
corrected FCS block at the codeword pins to alc_rpt_valid, without contention,
and the allocator's cycle is budgeted on it.

MPCP time and register ring
===========================

mpcp_time is a 32-bit count of time quanta (16 ns) on core_clk, the same in all
four blocks, and advances by one every 16 core cycles. Its budget is 0.40 ns.

The register ring is a daisy chain on ring_clk: ring_out_* of one block drives
ring_in_* of the next. A request is addressed by its hop count, 0 for the first
node that it reaches. Each node forwards in two ring cycles. The ring master
keeps at most one request outstanding.

M7 reserve
==========

One third of M7 over the block is kept for the chip's downstream buses: 32
vertical bands, each 4.0 um wide, on a 12.0 um pitch, the first starting 4.0 um
from the block's west edge, across the full height (x = 4.0 + 12.0 k to 8.0 +
12.0 k um, k = 0 to 31). The block has no M7 shapes in them, and the chip may
route M7 there freely. The block's own M7 wires and supply straps lie in the
8 um gaps between the bands, and in the 4 um west of the first band and the
5.02 um east of the last one.

The abstract states this directly. M1 to M6 are obstructed over the whole
block, and M7 only over the gaps and the two edge strips, so a chip router
sees exactly the 32 bands as free M7. The chip must route no M7 over the block
outside the bands.

Supplies
========

The block has one supply domain, VDD and VSS at 0.63 V to 0.77 V across the
corners. Its supply pins are M7 straps 0.544 um wide from y = 2.151 um to
190.359 um, two in every gap between the reserved bands. In the abstract of run
r015 (as in r012 and r014) the VSS strap lies west of the gap's centre (x = 10.456 + 12.0 k um) and
the VDD strap east of it (x = 12.456 + 12.0 k um). The strip east of the last
band holds only a VSS strap, so there are 32 VSS and 31 VDD straps. The chip's
grid must connect to every strap from above.

The block's static IR drop is held to 2% of the supply per rail at SS, 12.6 mV,
measured from its M7 straps with 3 mW for each of its 24 SRAMs (72 mW, 114 mA)
and the cell power of the sustained workload. The chip's own drop down to the
straps adds to it and must be budgeted at the chip level.

Hand-off views
==============

The views are written by ``make views`` from one routed database, each timing
view in an OpenROAD session of its own, and read back by ``make
views-check``. The sizes are those of the views of run r015 (written at commit
199014a).

.. list-table::
   :header-rows: 1
   :widths: 16 26 12 46

   * - View
     - File
     - Size (r015)
     - Content
   * - GDS
     - brx.gds
     - 248.2 MB
     - layout of the block with its fill and decap cells. The SRAMs are
       empty cells, as the kit ships no layout for them
   * - LEF
     - brx.lef
     - 132 kB
     - abstract with pins, M1 to M6 obstructed, and M7 obstructed outside the
       reserve
   * - Liberty
     - brx_slow.lib, brx_typical.lib, brx_fast.lib
     - 671 to 673 kB each
     - timing model of func_10g at SS, TT and FF
   * - Netlist
     - brx.v
     - 21.1 MB
     - Verilog netlist after routing, with the scan chains stitched
   * - SPEF
     - brx_slow.spef, brx_typical.spef, brx_fast.spef
     - 323.5 MB each
     - parasitics extracted with the kit's rules, one file per corner
   * - SDC
     - brx_func_10g.sdc, brx_func_1g.sdc, brx_shift.sdc
     - 331 to 347 kB each
     - the constraints of each mode, flattened to this layout's pins
   * - Mean arrivals
     - brx_slow_latency.txt, brx_typical_latency.txt, brx_fast_latency.txt
     - under 100 bytes
     - mean register arrival of core_clk, pcs10_clk and ring_clk per corner

The kit's extraction rules have one process corner, so the three SPEF files
hold the same parasitics. The SDC files carry the driving cells and loads of
the block's own sign-off. The mode constraints refer to the project's
procedures for the mux pins and the mean clock arrival, so the written files
resolve them to pins of this layout and are valid only with its netlist.

Timing models
-------------

Each model is written from the func_10g constraints without driving cells,
because write_timing_model counts a port's driving cell into every arc. The
lane clocks of that mode are generated on the output pins of the glitch-free
muxes, and write_timing_model relates no arc to a clock that starts on an
internal pin, so the models time the lane registers on pcs10_clk through the
muxes, with the same period and uncertainty. The models contain no 1G and no
shift arcs. The clock pins carry the insertion delay as clock-tree arcs, which
only a propagated clock at the chip takes into account.

The port budgets count from these mean register arrivals.

.. list-table:: Mean register arrival (ps), run r015
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - core_clk
     - 329.8
     - 270.8
     - 240.4
   * - pcs10_clk (lane registers)
     - 312.0
     - 249.1
     - 216.9
   * - ring_clk
     - 203.3
     - 165.4
     - 146.3

Read-back
---------

``make views-check`` reads every view back and fails if any does not. The
abstract is read with the kit's technology LEF, and its size, the pins on each
edge and layer, the supply straps and the open M7 bands are compared with this
document. Each model is linked into a top that wires every pin to a port of its
own, and the port budgets are applied against it with the mean arrivals above.
A port group without a setup or hold arc fails. The netlist is linked against
the kit's cells at all three corners, and each SPEF must annotate every driver
in it. The GDS is opened in KLayout, where the top cell must be brx alone,
with the die's size as its bounding box, its fill cells and the 24 SRAMs.

Every part passes on the views of run r015 (written at commit 199014a). The clock-tree dummy loads
have outputs without a net, which carry no parasitics and are not counted as
unannotated.

Figures of the final database
=============================

The figures in this section come from the final routed database, run r015
(the r008 route of the RTL of commit 1b47e42 after eight ECO rounds: four in
r009 to r012, the moves and SLVT swaps of ``make eco7`` and ``make eco8``,
then the clock branch moves and hold repair of ``make eco9`` and ``make
eco10``), and its sign-off from a checkout of commit 199014a, which gives
SIGNOFF PASS, or from the project's scripts on the same database where
named. At SS and FF the SRAMs are timed with their
typical views and twice the derate of the kit cells, and their power and
currents come from the same views, so every figure that rests on the SRAMs
is an estimate and is marked so.

Timing per mode and corner
--------------------------

Slack is in ps. An endpoint is a timed pin with its worst slack: register,
SRAM and output checks, with recovery and removal. Paths into and out of the
SRAMs at SS and FF are estimates.

.. list-table:: Sign-off timing, run r015
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Setup endpoints, violating of timed
     - Hold WNS
     - Hold TNS
     - Hold endpoints, violating of timed
   * - func_10g
     - SS
     - +9.0
     - 0
     - 0 of 53,011
     - +24.7
     - 0
     - 0 of 52,875
   * - func_10g
     - TT
     - +129.7
     - 0
     - 0 of 53,011
     - +19.1
     - 0
     - 0 of 52,875
   * - func_10g
     - FF
     - +195.2
     - 0
     - 0 of 53,011
     - +10.3
     - 0
     - 0 of 52,875
   * - func_1g
     - SS
     - +9.0
     - 0
     - 0 of 53,011
     - +24.7
     - 0
     - 0 of 52,875
   * - func_1g
     - TT
     - +129.7
     - 0
     - 0 of 53,011
     - +19.1
     - 0
     - 0 of 52,875
   * - func_1g
     - FF
     - +195.2
     - 0
     - 0 of 53,011
     - +10.3
     - 0
     - 0 of 52,875
   * - shift
     - SS
     - +2,766.8
     - 0
     - 0 of 52,999
     - +24.7
     - 0
     - 0 of 52,995
   * - shift
     - TT
     - +2,845.1
     - 0
     - 0 of 52,999
     - +19.1
     - 0
     - 0 of 52,995
   * - shift
     - FF
     - +2,890.0
     - 0
     - 0 of 52,999
     - +3.6
     - 0
     - 0 of 52,995

The table is written by scripts/timing_summary.py from the sign-off's timing
dumps (OUT/timing/MODE/CORNER/sta.tsv) of r015, from a checkout of 199014a.
func_10g and func_1g differ only in the lane clocks, and no path on them is
among the worst, so their figures are equal. Every endpoint meets setup and
hold in every mode and corner. The smallest setup margin, +9.0 ps at SS,
runs from u_mpcp0.out_count_q[2] into the allocator's output register
u_alloc.alc_rpt_queue[43]; the smallest hold margin is +3.6 ps in shift at
FF, from the input alc_gnt_data[0] into u_alloc.pin_data_q[0]. On r012 the
same allocator paths missed setup by up to 28.2 ps on 21 endpoints; the two
rounds of r014 moved eight repeaters back onto their nets and swapped 29
cells to SLVT (runs/r014_eco_rounds7_8.rst), and the two rounds of r015
moved two clock branch buffers and repaired the hold that this moved
(runs/r015_clock_tail.rst).

The shift hold margin at FF, +3.6 ps, is smaller than the 4 to 6 ps by which
flat timing of a chip has read hold inside an ASAP7 block worse than the
block timed alone (the sign-off command's notes, "closing: tool traps
between a stock flow and sign-off", section "asap7, at 20,000 cells and
more"). That path starts at the port alc_gnt_data[0], so its margin at the
chip depends on the chip's own input timing in shift; the chip should time
shift hold flat across this block, with the block's netlist and SPEF, and
not only against the timing models. The functional hold margins, +10.3 ps at
FF at worst, leave that allowance.

Port margins
------------

The worst slack of each budgeted port group in func_10g, for the block from
scripts/port_margins.tcl (the routed database of run r015 with the flow's
extraction and the block's own constraints) and for its timing model with the
budgets applied as described under Read-back (``make views-check`` on the
views of run r015). Setup is at SS and hold at FF, both in ps. The model's
input constraints are single values, written with an ideal input transition,
and its clock-tree arcs carry no on-chip variation, so it reads up to 64 ps
more setup margin on the inputs and up to 32 ps more hold margin than the
block does; on the codeword and packet-buffer outputs its setup margin is up
to 41 ps below the block's. The chip must use the smaller of the two.

.. list-table:: Port margins in func_10g, run r015
   :header-rows: 1

   * - Ports
     - Block setup (SS)
     - Block hold (FF)
     - Model setup (SS)
     - Model hold (FF)
   * - lane0_data to lane3_data
     - +1,188.1
     - +59.6
     - +1,241.6
     - +84.3
   * - cwa_in_*, cwb_in_*
     - +1,198.2
     - +23.2
     - +1,255.0
     - +40.1
   * - cwa_out_*, cwb_out_*
     - +1,084.9
     - +80.3
     - +1,043.5
     - +99.6
   * - pb_credit
     - +157.8
     - +45.2
     - +215.2
     - +77.1
   * - pb_* outputs
     - +269.3
     - +42.4
     - +231.7
     - +57.8
   * - alc_* inputs
     - +16.3
     - +38.1
     - +78.8
     - +70.2
   * - alc_* outputs
     - +109.6
     - +53.4
     - +104.8
     - +68.6
   * - mpcp_time
     - +134.7
     - +53.8
     - +198.7
     - +85.7
   * - ring_in_*
     - +2,584.6
     - +63.8
     - +2,630.2
     - +83.2
   * - ring_out_*
     - +2,252.9
     - +204.1
     - +2,263.8
     - +231.5

The alc_* inputs keep 16.3 ps of setup margin at SS in the block (r010:
72.6 ps), and mpcp_time 134.7 ps (r010: 182.5 ps): the ECO rounds of r011
and r012 put delay cells behind these inputs for their shift hold at FF,
which sign-off read 10.0 ps short on r010. On r015 the codeword inputs of
lane pair B keep the smallest block hold margin, 23.2 ps at FF (r014:
27.1 ps), after the tenth round's moves of lane_clk_b's tree.

Clock trees
-----------

Insertion delay from the clock pin to the register and SRAM clock pins in
func_10g, and for scan_clk in shift, with the extracted parasitics of run r015
(the final database), from scripts/clock_report.tcl on its database at commit
199014a (the functional rows) and 517b656 (the scan_clk rows; its functional
rows are the same to 0.1 ps). Each range runs from the earliest to the latest
sink; the lane clocks count from pcs10_clk through their glitch-free mux. The
limits are 80 ps of skew in every domain, 350 ps of insertion on core_clk and
420 ps through each mux; the specification sets no insertion limit on
scan_clk.

.. list-table:: Clock trees, run r015
   :header-rows: 1

   * - Clock
     - Sinks (SRAMs)
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - core_clk
     - 15,646 (24)
     - 329.4 to 402.7
     - 73.3
     - 229.7 to 306.6
     - 76.8
   * - lane_clk_a
     - 4,572 (2)
     - 334.5 to 399.4
     - 65.0
     - 220.0 to 281.8
     - 61.7
   * - lane_clk_b
     - 4,572 (2)
     - 327.5 to 400.0
     - 72.5
     - 217.5 to 296.4
     - 79.0
   * - ring_clk
     - 578
     - 209.8 to 233.5
     - 23.7
     - 146.2 to 170.0
     - 23.7
   * - pcs10_clk
     - 12
     - 415.9 to 418.1
     - 2.2
     - 280.5 to 282.1
     - 1.6
   * - pcs1_clk
     - 8
     - 388.4 to 389.0
     - 0.6
     - 260.0 to 260.6
     - 0.6
   * - scan_clk (shift)
     - 25,368 (28)
     - 348.4 to 575.3
     - 226.9
     - 240.4 to 432.2
     - 191.8

In func_1g the lane trees read 333.0 to 397.9 ps (lane_clk_a) and 327.6 to
400.2 ps (lane_clk_b) at SS, with the same skew. core_clk misses its
insertion limit at SS (402.7 ps, on u_mpcp0.queue_data_q[101]); every skew
limit is met at SS and FF, lane_clk_b's at FF by 1.0 ps. On r014 core_clk
read 329.4 to 430.7 ps (skew 101.3 ps) and lane_clk_b 327.5 to 417.5 ps
(skew 90.0 ps) at SS: the ninth ECO round moved the two branch buffers that
fed the latest sinks of each from up to 66 and 136 um away to the middle of
their leaves (runs/r015_clock_tail.rst). The third ECO round had moved 32
core_clk and SRAM tree buffers onto VDD straps for IR drop
(runs/r011_eco_round3.rst). The chip's tree must balance against the mean
arrivals under Timing models, from the same database.

In shift, scan_clk enters at the east edge and reaches every register through
the root cell of its functional tree: the test clock muxes of core_clk and
ring_clk and the output stage of each glitch-free mux. Below each root the
tree is the functional one and keeps its skew, so scan_clk's skew is the
spread between the four roots' arrivals, and it misses the 80 ps limit at both
corners (listed in signoff/pending). The report traces every scan_clk sink
back to its root cell:

.. list-table:: scan_clk in shift by root cell, run r015 (ps)
   :header-rows: 1

   * - Root cell
     - Sinks
     - SS
     - FF
   * - u_ring_clk_mux.u_mux (ring_clk)
     - 578
     - 348.4 to 372.1
     - 240.4 to 264.1
   * - u_mux_b.u_out (lane pair B)
     - 4,572
     - 421.3 to 493.8
     - 293.0 to 372.0
   * - u_mux_a.u_out (lane pair A)
     - 4,572
     - 452.7 to 517.7
     - 319.9 to 381.6
   * - u_core_clk_mux.u_mux (core_clk)
     - 15,646
     - 502.0 to 575.3
     - 355.4 to 432.2

Sign-off times shift hold on every path between these trees and passes it
(+3.6 ps at FF is the smallest margin), and each scan chain stays within one
tree. Delay on scan_clk's own branches ahead of the ring_clk and lane root
cells would bring the four trees into one 80 ps window without touching a
functional clock path; it has not been made. To measure scan_clk the report
lifts the case analysis on scan_en in its shift session, because the timer
passes no rising edge through a clock gate whose test enable is held at 1,
and it does so only where scan_en reaches nothing but the registers' scan
enables, the eight lane clock gates' test enables and buffers.

Power and IR drop
-----------------

.. list-table:: Power and static IR drop at SS, run r015
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Power on the sustained workload
     - 197.0 mW, of which 143.2 mW in the SRAMs, 29.5 mW in the clock
       network and 6.4 mW leakage (estimate)
     - reported
   * - IR drop on VDD
     - 1.92%, 12.1 mV (estimate)
     - 2%, 12.6 mV
   * - IR drop on VSS
     - 1.49%, 9.4 mV (estimate)
     - 2%, 12.6 mV

The worst VDD drop lies under one BUFx24 SLVT core_clk tree buffer
(clkbuf_6_60__f) at a row's end beside a macro at (289.1, 146.6) um, where
the M5 core straps stop at the macro halo; the third ECO round moved the two
buffers stacked with it, and 30 others, onto straps (r010: 2.47% there).
The ninth round aimed the two branch buffers that it moved at the nearest
VDD strap before legalisation, and both rails read as on r014.
The chip's grid above that corner adds to it.

The SRAMs are characterized at the typical corner only, and both the power and
the IR drop rest on their currents at SS, so all three are estimates.
