=========================
brx block specification
=========================

The block ``brx`` receives the upstream bursts of four 10G-EPON OLT ports and
runs their MPCP engine. Each port has one lane. Lanes 0 and 1 form lane pair A
and share one line clock, and lanes 2 and 3 form pair B. Each pair runs either
at 10G (32-bit words of 64b/66b at 322.27 MHz) or at 1G (10-bit 8b/10b code
groups at 125 MHz). Frames that pass their CRC-32 check leave on one north
port at one 64-bit word per core cycle. REPORT frames are consumed, and their
queue values are sent to the grant allocator. A checker per port times every
burst against that port's grant schedule.

The block is implemented flat, as one level named ``brx``, in ASAP7 at
core_clk = 1.0 GHz, with about 155,000 synthesized cells at CORR_OFFSETS = 8
and 24 SRAM macros. The line-card
chip carries four instances for 16 PON ports. The ports, line formats, protocols
and registers are specified in the brx interface specification, and the
obligations of the chip in the brx integration notes.

Targets
=======

Every timing target holds at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
and hold is also met at the fast corner (FF), in every mode.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - core_clk
     - 1.0 GHz
   * - Setup uncertainty
     - 3% of the period of the capturing clock
   * - Hold uncertainty
     - 8 ps
   * - Skew
     - 80 ps per clock domain
   * - Insertion delay
     - 350 ps on core_clk, 420 ps on each lane clock from the pin through its
       mux
   * - SLVT share
     - at most 25% of cells
   * - Floorplan
     - 2:1 rectangle at 52% starting utilization
   * - Routing layers
     - M1 to M7, with one third of M7 kept for the chip
   * - Static IR drop
     - 2% of the supply per rail at SS (12.6 mV), with 3 mW for every SRAM
   * - CRC state update
     - one core cycle
   * - REPORT latency at 10G
     - at most 26 core cycles, without contention
   * - North port throughput
     - at least 41.25 Gb/s sustained while frames wait
   * - Mux switching
     - no clock pulse shorter than half a pcs10_clk period, and the lane
       resumes within 16 cycles of the new clock

Receive path
============

10G lanes
---------

A 10G burst passes these steps in order. The sync correlator
(``brx_sync_corr``) compares the 66-bit sync pattern (SP) with the raw word
stream at CORR_OFFSETS bit offsets per lane cycle and declares lock at one bit
phase. The block aligner (``brx_block_align``) cuts 66-bit blocks at that phase,
holds block lock and searches for the burst delimiter (BD). SP, BD and the
end-of-burst delimiter (EBD) are each matched within their own Hamming-distance
threshold.

From the BD on, the aligner forwards every block to the pair's codeword port
towards the RS(255,223) decoder beside the block, marking the first block of
every 31-block codeword (27 data and 4 parity blocks). The last codeword of a
burst is shortened to between 1 and 27 data blocks plus 4 parity blocks. A burst
ends on the EBD, on loss of block lock, or when its grant window has passed by
the programmed margin. At every burst end the lane sends exactly one end beat,
and the decoder answers it with one returned end beat after the blocks that it
returns for that burst.

The decoder returns only data blocks, corrected. ``brx_rx66`` descrambles them
(x^58 + x^39 + 1), decodes 64b/66b, delineates frames, extracts the LLID from
the preamble and packs the frame bytes into 64-bit words with the first byte in
bits [7:0]. A word is written into the lane's FIFO as soon as its eighth byte is
decoded. The end of a frame follows as an END entry, so a word never waits
for the next block. At 10G a frame whose last word is partial carries that word
in its END entry, so a frame never writes more entries than it has blocks and
the lane queue cannot build up in front of a REPORT while the decoder returns
one lane's blocks every cycle. Ingress takes such an entry as the DATA word and
then as the END, one cycle apart. After the first error in a frame (a failed codeword,
a code violation, a frame over 1522 bytes or a FIFO overflow) the lane writes no
more data words of that frame, only its END entry with the error bit set. A
REPORT, whose verdict is taken at byte 64 before its END entry, therefore never
reaches its verdict after an error.
The correlator and the aligner run on the lane clock,
as do the codeword port, ``brx_rx66`` and the write side of the FIFO.

1G lanes
--------

At 1G the correlator and the codeword port are idle. ``brx_rx8b10b`` aligns to
the comma, decodes 8b/10b, delineates frames, extracts the LLID and packs bytes
into the same FIFO entries as at 10G. A 1G burst has no delimiter. It starts
when code-group synchronization is acquired and ends on loss of synchronization
or after cfg_idle_run consecutive idle code groups. The checker times the first
start character of the burst. After a code violation, or once a frame has passed
1522 bytes, the lane writes no more data words of that frame, only its END entry
with the error bit set, as at 10G. A partial last word is an ordinary DATA entry
at 1G, so ingress takes the verdict of a 1G REPORT at the entry after its eighth
DATA word, and only when that entry is a DATA entry or an END entry without the
runt bit.

Core path
---------

Each lane has a 64-entry two-clock FIFO (``brx_cdc_fifo``) whose read side runs
on core_clk. In the core domain ``brx_ingress`` checks every frame with CRC-32
(the state update closes in one core cycle), parses the header and looks up the
LLID in the port's LLID table. REPORT frames (EtherType 0x8808, opcode 0x0003)
are diverted to ``brx_mpcp`` and never stored. Every other frame, other MPCP
frames such as REGISTER_REQ included, is written into the port's frame store
(``brx_store``) and is committed at its END entry, or rolled back if it fails a
check. An MPCP frame leaves on the north port with pb_ctrl set and its FCS
replaced by its receive time.

``brx_mpcp`` merges the queue values of a good REPORT into the port's
queue-state table and hands the merged entry to ``brx_alloc_if``, which sends
the REPORTs of the four ports round robin to the grant allocator. The same unit
writes the RTT of the link into the LLID table. ``brx_egress`` serves the four
stores round robin and starts a frame on the north port only when the credit
count covers its whole length, so a frame never stalls once started.

Grants from the allocator enter ``brx_alloc_if``, one receiver per port, and are
queued in the port's grant schedule in ``brx_checker``. The checker classifies
each burst start as on time, early, late or unexpected, counts grants that pass
without a burst as missing, and ends a burst whose window has passed by the
programmed margin.

The window end carries the 3-bit tag that the lane gave the burst timed against
the grant, and the lane ends only its current burst, and only when the tags
match. The checker drops a pending window end when a later burst is timed
against no grant, and when the read side of the lane's FIFO sees a flush
request of the write side, because a pair reset restarts the lane's tags. A
burst whose start was latched before such a flush is timed without a window
end.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 8 62

   * - Unit
     - Clock
     - Copies
     - Function
   * - brx_sync_corr
     - lane
     - 4
     - Hamming distance of SP at CORR_OFFSETS bit offsets per cycle, threshold
       compare, repetition count, lock
   * - brx_block_align
     - lane
     - 4
     - 32-to-66 gearbox, block lock, BD and EBD search, codeword framing, burst
       end on EBD, lock loss or window end
   * - brx_cw_port
     - lane
     - 2
     - Interleaves the blocks of the two lanes of a pair onto the codeword
       output with a lane tag and end beats, and steers returned beats
   * - brx_rx66
     - lane
     - 4
     - Descrambler, 64b/66b decode, delineation, LLID extraction, packing,
       receive time offset
   * - brx_rx8b10b
     - lane
     - 4
     - Comma alignment, 8b/10b decode, delineation, LLID extraction, packing
   * - brx_cdc_fifo
     - lane to core
     - 4
     - 64 x 64 register file with a 2-bit tag column in flops, Gray pointers,
       flush handshake
   * - brx_ingress
     - core
     - 4
     - CRC-32, header parse, LLID lookup, REPORT parse and verdict, store
       writes, burst events to the checker
   * - brx_store
     - core
     - 4
     - Two-bank frame store, commit or rollback, 16-entry descriptor queue
   * - brx_mpcp
     - core
     - 4
     - LLID and queue-state read-modify-write pipelines with same-address
       forwarding, REPORT merge, RTT update, ring table access
   * - brx_checker
     - core
     - 4
     - Grant schedule, burst classification in MPCP time, window end, burst
       counters
   * - brx_egress
     - core
     - 1
     - Round robin over the four stores, credit count, north packet-buffer
       port
   * - brx_alloc_if
     - core
     - 1
     - Round robin of REPORTs to the allocator, four grant receivers
   * - brx_ring_node
     - ring
     - 1
     - Register ring node, configuration and status registers, bridge to the
       core counters and tables

Clock muxes, test clock muxes, clock gates, synchronizers, reset synchronizers
and SRAMs sit behind the wrappers ``brx_clk_mux``, ``brx_test_clk_mux``,
``brx_clk_gate``, ``brx_sync``, ``brx_rst_sync`` and ``brx_sram_*``. Only the
clock wrappers instantiate kit cells by name.

The size parameter is CORR_OFFSETS, planned at 16 and accepted from 8 to 16. It
was set once after the first synthesis to come nearest the first plan of
50,000 cells, and is 8: the first synthesis gave 170,011 cells at 16 and
155,515 at 8 (runs r001 and r002). The planned size is corrected to about
155,000 synthesized cells at CORR_OFFSETS = 8. The first plan underestimated
the register queues, not the correlators, as the unit breakdown of run r001
shows (hierarchical synthesis at 16 offsets, RVT only, 119,485 cells).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells per copy
     - Copies
   * - brx_sync_corr
     - 7,312
     - 4
   * - brx_rx66
     - 4,500
     - 4
   * - brx_mpcp
     - 3,196
     - 4
   * - brx_ingress (with brx_crc32, 849)
     - 2,830
     - 4
   * - brx_block_align
     - 1,896
     - 4
   * - brx_store
     - 1,763
     - 4
   * - brx_checker
     - 1,759
     - 4
   * - brx_rx8b10b
     - 1,130
     - 4
   * - brx_alloc_if
     - 5,371
     - 1
   * - brx_ring_bridge
     - 3,590
     - 1
   * - brx_ring_node
     - 2,232
     - 1
   * - brx_egress
     - 1,142
     - 1

The correlators are near the first plan (about 29,000 cells at 16 offsets
against 18,000), while the output queues of brx_rx66, the grant receivers of
brx_alloc_if, the descriptor queues of brx_store and the counter multiplexer
of the ring bridge are about three times their estimate. The sign-off
targets keep a planned size of 100,000 cells, which predates this correction,
and the size check allows 1.5 times that in logic cells.

Bursts and frames
=================

Burst end and drain
-------------------

A lane is in burst from the BD (10G) or from synchronization (1G) until its
drain has ended. At 10G the drain ends when the returned end beat for the burst
has been processed and every entry of the burst has been written into the FIFO.
The lane does not count returned blocks, so a decoder that returns fewer blocks
than expected, or none, still ends the drain. While a lane forwards blocks to
the codeword port its correlator gate is closed. From the burst end on, the
correlator searches for the next burst while the previous one drains, because a
drain (the decoder latency and the return of the last codeword on the pair's
shared port, bounded in section Codeword port) can outlast the sync pattern.

A BD that arrives during the drain is taken, and the blocks of the new burst go
to the codeword port at once. Its BURST entry waits in the lane until the end
beat of the previous burst has come back and every entry written before that
end beat has left ``brx_rx66``, and only those entries are written into the FIFO
meanwhile. The BURST entry of a new burst therefore always follows every entry
of the previous one. A short burst can end before the previous one has drained,
and the lane then stays in burst until every end beat that it has sent has come
back and been processed. A BD is missed only while the BURST entry of the burst
before it still waits, which takes a drain longer than the next burst and the
sync pattern that follows it.

When a burst ends on lock loss or on the window end, the open codeword is closed
by the end beat and any open frame gets an END entry with its error bit set.

Receive time and RTT
--------------------

Every frame carries its receive time in MPCP time quanta (TQ, 16 ns). The lane
counts the frame's offset from the burst start, and the core adds the MPCP time
of the burst start.

- At 10G the BD is line block 0. Returned data block p (0 to 26) of codeword c
  is line block 1 + 31c + p, and the offset of a block is floor(2 x line block
  / 5), because a block lasts 6.4 ns and a TQ 16 ns. The count runs on a
  modulo-5 accumulator that adds 2 per line block and adds the 4 parity blocks
  at each new codeword.
- At 1G the offset is 0 at the first start character of the burst and counts
  one TQ every two code groups.

The offset of a frame is taken at its start block (10G) or start code group
(1G) and travels in the frame's START entry. The receive time of every frame of
the burst is rx_time = bd_time + offset, where bd_time is taken from the
registered copy of mpcp_time in ingress.

- At 10G the lane toggles a flag in the lane cycle in which a BURST entry that
  does not wait is written into the FIFO, one cycle after the BD is taken. The
  flag crosses to core_clk through a two-flop synchronizer, and ingress latches
  mpcp_time when it sees the flag change, at least one core cycle before the
  BURST entry can be popped. Ingress takes that time as bd_time when it pops
  the BURST entry, also when the entry has waited behind the previous burst.
- At 1G the BURST entry never waits in the lane, and ingress latches bd_time
  when it pops the entry. Ingress reads the FIFO at full rate except during
  table initialization and while a BURST entry waits for the checker to finish
  timing the burst before it.

In both cases bd_time has a fixed latency from the delimiter at the pins. During
table initialization, while the FIFO is not read, a 10G BURST entry that is
still in the FIFO when the next BD of its lane arrives takes the time of that
BD, and a 1G one the time at which it is popped. A 1G BURST entry that waits
for the checker also takes the time at which it is popped.

The receive time therefore does not depend on where a frame sits in its
codeword or on the decoder latency. bd_time lags the delimiter at the pins by
the fixed latency of the aligner, the crossing (the flag at 10G, the FIFO at
1G) and the pin register of mpcp_time, which is the same for every burst and is
calibrated once by the OLT for all links. The remaining error is less than 2.3 TQ: up to one TQ each for
the quantization of mpcp_time and of the offset, and up to 4.2 ns for the phase
of the delimiter in the lane word (one lane cycle at 10G is 3.1 ns) and of the
crossing (one core cycle).

The RTT of a good REPORT is (rx_time - timestamp)[15:0], where the timestamp is
the one carried in the REPORT. An MPCP frame other than a REPORT is stored with
rx_time in place of its FCS.

Block lock
----------

The correlator examines CORR_OFFSETS consecutive window offsets per lane cycle
in a history of four lane words, and the set advances by CORR_OFFSETS each cycle
modulo 32, so every offset of the 32-bit word is covered once in 32 /
CORR_OFFSETS cycles. A window within the SP threshold is a hit at its bit phase
(its position modulo 66). Lock is declared after cfg_lock_hits hits at one phase
with no hit at another phase in between. After a reset, and after every restart
of the search, the first 8 lane cycles are not counted, so that the history
holds line data only.

An SP repetition is 66 bits, so successive repetitions start 2 bits later in
the word. Only the repetitions whose start falls in the offsets examined in that
cycle are hits. At 16 offsets the examined starts form an arc of 32 of every 64
bit positions, so up to 16 repetitions in a row can miss before every
repetition hits, and the worst case is 16 + cfg_lock_hits repetitions. At 8
offsets a quarter of the positions are examined, in four arcs of 8 of every 128,
so short runs of misses recur. Counting the examined positions for every start
offset of the pattern gives the worst case below.

The correlator takes five lane cycles from the last bit of a window to lock, and
the aligner two more before it cuts blocks at the locked phase, about three
repetitions in all. The BD must therefore follow at least the repetitions in
the last column.

.. list-table:: Worst-case SP repetitions
   :header-rows: 1

   * - cfg_lock_hits
     - To lock, 16 offsets
     - To lock, 8 offsets
     - Before the BD, 16 offsets
     - Before the BD, 8 offsets
   * - 1
     - 17
     - 11
     - 20
     - 14
   * - 3 (reset default)
     - 19
     - 18
     - 22
     - 21
   * - 15
     - 31
     - 62
     - 34
     - 65

From cfg_lock_hits = 5 on, 8 offsets need more repetitions than 16, up to twice
as many at 15. When a burst's SP is already running as the search
restarts after the previous burst, add 4 repetitions for the 8 uncounted lane
cycles.

Before the BD the locked phase is kept, and a hit at another phase is ignored.
The search restarts after 64 blocks without an SP hit at the locked phase. In a
burst, block lock is lost when 16 of the last 64 blocks have an invalid sync
header (00 or 11). Blocks 27 to 30 of every codeword, counting its first block
as 0, are the parity of a full codeword and count as valid whatever their
headers. The parity blocks of the shortened last codeword are counted where
they lie before block 27, because the aligner does not know the burst length.

Line-to-core FIFO
=================

Each lane writes its FIFO with entries of a 2-bit tag and 64 bits of data. The
tag column is kept in flops beside the register file.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Tag
     - Entry
     - Data
   * - 11
     - BURST
     - [0] rate (1 = 1G), [3:1] burst tag (10G). Written at the BD (10G) or
       the first /S/ of a burst (1G), or at 10G after the last entry of the
       previous burst when that comes later.
   * - 01
     - START
     - [14:0] LLID[14:0], [35:16] offset in TQ, [38] rate
   * - 00
     - DATA
     - eight frame bytes, first in [7:0]
   * - 10
     - END
     - [2:0] valid bytes in the last DATA word (0 meaning 8), [3] error (code
       violation, FEC failure on a block of the frame, burst ended with the
       frame open, longer than 1522 bytes, lane queue overflow), [4] runt
       (shorter than 64 bytes). With [63] set (10G only), the entry also
       carries the partial last word in [55:0] and the fields above in
       [60:56] instead of [4:0].

The pointers are 7-bit Gray codes that cross through two-flop synchronizers. A
write at a lane edge is visible to the read side after the second core edge,
and the entry is in the output register two core cycles later, where it can be
popped in the same cycle (first-word fall-through). The write side keeps
wr_ready high while fewer than 64 entries are in use.

Flush handshake
---------------

The write side is reset by the pair reset and the read side by the core reset.
A reset of either side starts a four-phase handshake through two-flop
synchronizers:

1. The side in reset raises its flush request, which it holds until its reset
   has been released and the acknowledge has arrived. The write side's
   request is set, and its clear flag and acknowledge are cleared,
   asynchronously by the pair reset, so while the lane clock is stopped the
   read side sees a request and no acknowledge, whatever the flops held. Its pointers keep their
   values until the acknowledge, or a flush request of the other side, has
   arrived. The pointers and the request cross in separate synchronizers, and
   only the acknowledge or that request shows that the other side is blocked.
2. The other side sees the request, clears its own pointers, and raises its
   acknowledge one cycle later.
3. The first side sees the acknowledge and clears its pointers. One cycle
   later, once out of reset, it drops the request and resumes. The read side
   also waits until the synchronized write pointer reads 0.
4. The other side sees the request fall, drops the acknowledge, and resumes.

While a side takes part in the handshake it is blocked. A blocked write side
holds wr_ready low and accepts nothing, and a blocked read side reports empty.
The acknowledge arrives at most 4 cycles of the acknowledging clock and 3 of the
requesting clock after the request, and the second side resumes at most 4 of
its own cycles after the request falls.

- After a pair reset at 1G the acknowledge has arrived after 4 ns + 24 ns, well
  within the 80 ns minimum. The lane accepts entries again at most 5 lane cycles
  after the release (40 ns at 1G) and the core reads 4 ns after that.
- After a core reset the acknowledge arrives at most 32 ns + 3 ns after the
  assertion at 1G (15.4 ns at 10G). The core resumes one cycle after it has
  arrived, once out of reset, and the lane at most 4 lane cycles later, 32 ns
  at 1G.
  Both fall inside the 256 cycles of table initialization, during which the
  core does not read the FIFO.
- At power-up the write side runs only once the pair's mux has restarted. The
  read side stays blocked with its request raised until the write side's
  acknowledge, which comes after the lane reset's release, and the lane
  accepts entries at most 8 lane cycles after that release (64 ns at 1G).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 18 10 7 20 25

   * - Use
     - Macro
     - Words x bits
     - Count
     - Clocks
     - Placement
   * - Line-to-core FIFO
     - fakeregfile_64x64
     - 64 x 64
     - 4
     - write lane, read core_clk
     - port column, right stack, lowest, at the lane and core boundary
   * - Frame store, two banks
     - fakeram_256x64
     - 256 x 64
     - 8
     - core_clk
     - port column, top of both stacks
   * - LLID table
     - fakeram7_256x32
     - 256 x 32
     - 4
     - core_clk
     - port column, left stack, below bank 0
   * - Queue-state table
     - fakeram_256x128
     - 256 x 128
     - 4
     - core_clk
     - corner columns, north-west and north-east
   * - Grant schedule
     - fakeram7_128x64
     - 128 x 64
     - 4
     - core_clk
     - port column, right stack, below bank 1

The two store banks of a port are single-port macros interleaved by the word
address LSB (even addresses in bank 0) and used as one 512-word circular buffer.
A frame is read at one word per cycle from alternating banks, and a write that
meets a read on the same bank waits one cycle in a one-word buffer.

An LLID table entry is indexed by LLID[7:0] and holds {valid[31], tag[30:24] =
LLID[14:8], link[23:16], rtt[15:0]}. A queue-state entry is indexed by the link
and holds eight 16-bit queue values, queue q in bits [16q+15:16q]. A grant
schedule entry holds one grant in the format of the grant port.

Neither the LLID nor the queue-state table has a write mask, so every update is
a read-modify-write. Each table of ``brx_mpcp`` issues one access per cycle in
program order, and keeps one held entry in flops: the last entry read for an
update, with its index. A read lands in the held entry two cycles after it is
issued, and every write issued to the held index, whether from the datapath or
from the ring, also updates the held entry. A write wins over a read landing in
the same cycle. An update is computed from the held entry and written back, so
it always starts from the latest write, and the later of two writes to one entry
wins.

.. list-table:: Access order per cycle, first listed first
   :header-rows: 1
   :widths: 20 80

   * - Table
     - Requests
   * - LLID
     - initialization, RTT update (write when the held entry is its index,
       otherwise a read into the held entry), LLID lookup, ring read or write
   * - Queue state
     - initialization, REPORT merge (write when the held entry is its link,
       otherwise a read into the held entry), read-ahead of a looked-up link,
       ring read or write

An RTT update writes only the RTT field, and only when the held entry is still
valid with the REPORT's tag, so an entry cleared over the ring is not brought
back. A merge replaces the queue values that the REPORT carries and keeps the
others. The LLID lookup responds four cycles after the request when no RTT
update waits. Every merged entry goes into a four-entry REPORT queue of its
port, and a merge that finds that queue full still updates the table but is not
sent, and is counted.

For 256 core cycles after the core reset is released every entry of both tables
is written to zero. During that time lookups, REPORTs and ring table accesses
wait and the FIFOs are not read.

The kit ships an empty stub as the behavioural model of fakeram7_128x64 and a
model with the wrong ports for the register file, so the project supplies both
models. The SRAM Liberty views are typical only, so every timing and power
figure that rests on them is an estimate.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 46

   * - Clock
     - Period
     - Source
     - Reaches
   * - core_clk
     - 1.000 ns
     - card PLL, north centre pin
     - core units, FIFO read sides, 20 SRAMs
   * - pcs10_clk
     - 3.103 ns
     - SerDes, south centre pin
     - both glitch-free muxes
   * - pcs1_clk
     - 8.000 ns
     - SerDes, south centre pin
     - both glitch-free muxes
   * - lane_clk_a, lane_clk_b
     - as selected
     - output of the pair's glitch-free mux
     - lanes of the pair, codeword port, FIFO write sides
   * - ring_clk
     - 5.000 ns
     - east pin
     - ring node and configuration registers
   * - scan_clk
     - 10.000 ns
     - east pin
     - every scan register in shift

The five input clocks are mutually asynchronous. lane_clk_a and lane_clk_b are
generated clocks of the source that their mux selects, so the south inputs stay
timed against that source at the pin. Pair A selects pcs1_clk when
cfg_rate_1g[0] is set and pair B when cfg_rate_1g[1] is set.

Glitch-free mux
---------------

Each ``brx_clk_mux`` has one clock gate (ICGx1) on pcs10_clk and one on
pcs1_clk, driven straight from the pin buffers, and a two-flop enable
synchronizer for each gate, clocked by the same source. The enable of a source
is requested only while the rate select names that source and the synchronized
enable of the other source is low, so one gate closes before the other opens.
The two gated clocks and scan_clk meet in one AO211 output stage, whose output
is the lane clock:

   lane clock = (scan_clk AND scan_mode) OR gated pcs10_clk OR gated pcs1_clk

While scan_mode is high both gate enables are forced low, so both gates close at
the next low phase of their source, whatever the synchronizers hold, and
scan_clk passes. In the functional modes scan_mode is low and scan_clk is
blocked.

The enable synchronizers have their own reset synchronizers on pcs10_clk and
pcs1_clk, driven by the pair reset and ring_rst_n together, so they are reset
only at power-up. A pair reset alone leaves the lane clock running.

A switch takes two steps. The select passes the old source's synchronizer (at
most 3 cycles of the old source, counting the phase), and the old gate closes.
The new source's synchronizer then sees the old enable low (at most 3 cycles of
the new source) and its gate opens at the next low phase, one more cycle. The
first pulse of the new source follows the select by at most 3 old and 4 new
cycles, 9.3 + 32 = 41.3 ns from 10G to 1G and 24 + 12.4 = 36.4 ns from 1G to
10G. The new gate opens at least two cycles of the new source after the old
enable fell, which is longer than the last high phase of the old source (4 ns
at most), so the output never carries a pulse shorter than the high phase of
either source.

Rate change
-----------

Software changes the rate of a pair only while both of its lanes are disabled:

1. Clear the cfg_lane_en bits of both lanes of the pair in CTRL.
2. Wait at least 100 ns, so that the disable has passed the lane's synchronizer
   and the status its own, then read LANE_STATUS until the burst bits of both
   lanes are 0. A disable takes effect at the end of the burst in progress, and
   a disabled lane holds a local reset with its gates closed.
3. Write the pair's bit of cfg_rate_1g in CTRL.
4. Wait at least 100 ns for the mux, which switches within 42 ns.
5. Set the cfg_lane_en bits again. The lane runs about 12 cycles of the new
   clock later: two for the enable synchronizer, one to leave the local reset,
   one for the correlator gate and eight before the correlator counts hits.

The configuration registers that a lane reads (patterns, thresholds, lock hits,
idle run) are changed only while that lane is disabled. GUARD and WIN_MARGIN,
which the burst checkers read in the core_clk domain, are changed only while
every lane is disabled and no grant is queued or current.

Clock gates
-----------

Each lane has two clock gates (``brx_clk_gate``, ICGx1). The correlator gate
(``brx_sync_corr``) is open while the lane is enabled at 10G and not forwarding
the blocks of a burst, and is closed at 1G. The datapath gate (``brx_rx66``) is
open from the BD until the drain has ended. Every gate is also open while the
pair reset is asserted, so that the synchronous resets reach every register,
for one cycle when the lane is disabled, which clears the gated units, and for
one cycle after the lane is enabled, while its local reset is still held. The test enable of
every gate is scan_en. The rest of the lane logic, the 1G path included, runs on
the ungated pair clock.

Resets
======

The reset inputs core_rst_n, ring_rst_n, lane_a_rst_n and lane_b_rst_n are
asynchronous and active low. Each is asserted asynchronously and released
through a two-flop reset synchronizer (``brx_rst_sync``) in its domain, whose
output is the active-high synchronous reset of that domain. Every other register
uses synchronous reset, because no ASAP7 scan flop has an asynchronous one,
except the valid and end registers of the two codeword ports and the flush
request, clear flag and acknowledge of each FIFO's write side. The pair reset
sets and clears those sixteen asynchronously from its synchronizer output,
because the lane clock is stopped while the muxes are held at power-up. They
are left out of the scan chains. A
reset synchronizer holds its output from the assertion of its input until the
second edge of its clock after the release, so every register of a domain whose
clock runs sees at least two edges in reset.

Two further synchronizers combine inputs. The reset synchronizers of the
glitch-free muxes see the pair reset only together with ring_rst_n. The
configuration registers are reset by a ring_clk synchronizer of ring_rst_n,
lane_a_rst_n and lane_b_rst_n together, and by nothing else. The ring bridge
also takes the core reset through a two-flop synchronizer on ring_clk.

No port accepts a transfer while the logic behind it is in reset: the codeword
inputs, the ring input and the grant input are held by their reset pin
registers, and pb_credit is ignored while pb_rst is high.

Minimum lengths
---------------

Each minimum length covers what must be cleared while the input is asserted.
The crossings that a reset starts (the FIFO flush, the ring bridge, the mux
restart) are handshakes that complete after the release whatever the length, and
they keep their ports closed until they have completed.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Reset
     - Minimum
     - Basis
   * - core_rst_n
     - 20 ns
     - 20 core_clk cycles. Every core register is reset by the second edge.
       While the core is in reset the acknowledge of the ring bridge follows its
       request through a two-flop synchronizer, 3 cycles, so that an access in
       flight ends on the ring side. 3 of 20 cycles are needed.
   * - ring_rst_n
     - 20 ns
     - 4 ring_clk cycles. Every ring register that the reset clears is
       cleared by the second edge. The request toggle, the command fields and
       TBL_DATA0 to TBL_DATA3 of the bridge are cleared only while the core
       reset, seen through its ring_clk synchronizer, is asserted as well,
       with or without the pair resets, and the core's acknowledge then
       follows the cleared toggle. With the core running they are kept, with
       or without the pair resets, so an access in flight needs no part of the
       reset. 2 of 4 cycles are needed. When the core reset is released less
       than 2 ring_clk and 3 core_clk cycles after the toggle was cleared, the
       core runs one counter read whose result is discarded, and busy is 1
       until it has returned.
   * - lane_a_rst_n, lane_b_rst_n
     - 80 ns
     - 10 pcs1_clk cycles (25 pcs10_clk cycles). With the lane clock running,
       the gates open at the first low phase and every lane register is reset
       by the second edge. Together with ring_rst_n, the mux enable flops clear
       at the first edge of each source and both gates close at the next low
       phase. 2 of 10 cycles are needed at 1G.
   * - all four (power-up)
     - 80 ns
     - the lane length, with every clock running

Core reset alone
----------------

All core units return to their reset state. Frames in the stores, grants in the
schedules, REPORTs not yet sent and every core counter are lost. pb_valid and
alc_rpt_valid are low. pb_rst is high while the core reset synchronizer holds
the core in reset and falls one cycle after its release. While pb_rst is high
the credit count is held at zero and pb_credit is ignored. The packet buffer
drops its open frame and cancels its credits (S3).

The read side of each FIFO raises a flush request, and each lane stops writing
until the flush has completed. At 10G the lane holds the entries in its output
queue and admits a new frame only when three entries are free, so frames that
arrive meanwhile are not written, and a frame already open is closed with its
error bit. At 1G entries that find the write side blocked are lost, and the
frame then fails its length or CRC check or is cut by the next START. Ingress
takes DATA and END entries only inside an open frame, so the rest of a frame
whose START was lost, or was read before the reset, is dropped without a
count. The lanes keep running and keep their lock.

After the release the LLID and queue-state tables are initialized for 256 core
cycles, so every LLID entry must be written again over the ring before frames of
its link are accepted. During the initialization the FIFOs are not read and ring
table accesses wait. A ring access to a counter or table while the core is in
reset completes at once, a read returning 0 and a write being lost.

alc_gnt_ready[3:0] is low while the core is in reset and rises in the first
cycle after the release, together with the fall of pb_rst, because the grant
receivers are empty. Grants are taken during the table initialization, since
the grant schedules do not depend on it.

Ring reset alone
----------------

The ring node returns to its reset state. Every configuration register keeps its
value, because the configuration is reset only at power-up, so a ring reset
never changes a lane or switches a mux under traffic. TBL_CMD and
TBL_STATUS.error are cleared. A packet passing through the node is lost and
ring_out_valid is low. After the release the node waits for one idle ring cycle
before it takes a header, so it never starts inside a packet.

The bridge keeps its request toggle, its command fields and TBL_DATA0 to
TBL_DATA3, also when the pair resets are asserted with the ring reset, so a
table or counter access already passed to the bridge runs to completion in the
core. A table write still takes effect, and the result is
discarded on the ring side. TBL_STATUS.busy is 1 until the acknowledge of that
access has returned, so a TBL_CMD written meanwhile is refused with
TBL_STATUS.error set, and a counter read waits. A core reset at the same time
ends the access at once, as in a core reset alone.

Pair reset alone
----------------

A reset of pair A (lane_a_rst_n) resets lanes 0 and 1, the pair's codeword port
and the write sides of the two FIFOs. Pair B is the same for lanes 2 and 3. The
lane clock keeps running, because the mux enables are not reset, and
cwa_out_valid and cwa_out_end fall at the assertion. A burst
in progress is lost, and no end beat is sent for it, so the decoder's side of
the pair must be reset with it (see the brx integration notes).

The write side of each FIFO raises a flush request, and the read side reports
empty from when it sees the request until the flush has completed. Ingress
keeps the frame that it had open until the next START or BURST entry, then rolls
back its words in the store and counts it as ERRORED. The correlators search
again after the release. The configuration, the rate and the other pair are not
affected.

A reset of both pairs together does the same for all four lanes. The mux
enables are still not reset unless ring_rst_n is asserted at the same time.

Power-up reset
--------------

All four resets are asserted together for at least 80 ns with every clock
running. The mux enable synchronizers are reset, so both gates of each mux close
and the lane clocks stop. After the release each mux reset synchronizer
releases on its source (2 edges), the enable synchronizer of the selected source
follows (2 edges) and its gate opens (1 edge). Because the lane clock is
stopped while the mux is in reset, the lane reset synchronizer could otherwise
release without ever having clocked its reset into the lane. A synchronizer on
pcs10_clk, reset with the mux, and a second one on the lane clock therefore
hold the lane reset until the lane clock has run two cycles, and the lane reset
synchronizer then releases (2 edges), so every lane register sees its reset with
the clock running. The lanes run about 9 source cycles after the release, 28 ns
at 10G. Every configuration register returns to
its default, so both pairs start at 10G with every lane disabled. In scan test
the resets are held released.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Mode
     - Case analysis
     - Clocks timed
   * - func_10g
     - scan_mode = 0, both muxes select pcs10_clk
     - core_clk, pcs10_clk, pcs1_clk, ring_clk, lane_clk_a and lane_clk_b
       from pcs10_clk
   * - func_1g
     - scan_mode = 0, both muxes select pcs1_clk
     - the same, with lane_clk_a and lane_clk_b from pcs1_clk
   * - shift
     - scan_mode = 1, scan_en = 1
     - scan_clk only

Mixed provisioning, one pair at each rate, adds no timing path, because the
pairs share nothing before the FIFOs and each FIFO crossing is timed in both
line modes. The codeword ports keep their budgets in func_1g, where they are
idle, so that no port is left unconstrained.

Scan
====

Every flop is swapped for the scan flop (SDFH) of the same drive and threshold
voltage before placement, with its scan enable on scan_en, except the stages
listed below. The block has 16 chains from scan_in[15:0] to scan_out[15:0],
stitched by location after detailed placement and before the clock tree is
built. Each chain stays within one clock tree (core_clk, ring_clk, lane_clk_a
or lane_clk_b), so that shift never crosses between trees whose insertion
delays differ and no chain needs a lockup latch. A register behind a clock gate
belongs to the tree of the gate's clock.

In scan_mode the test clock muxes (``brx_test_clk_mux``, one AO22 cell) at the
roots of core_clk and ring_clk select scan_clk, and scan_clk enters each
glitch-free mux at its AO211 output stage while both functional gates are held
closed. There is no test mux at the pcs10_clk and pcs1_clk roots, because one
more cell in the lane clock path would break the insertion limit. Every clock
gate is open while scan_en is high.

The following 34 flops are not scanned:

- The 8 enable synchronizer flops of the two glitch-free muxes. They are
  clocked by pcs10_clk and pcs1_clk, which have no test mux, so scan_clk never
  reaches them, and keeping them out of the chains lets the lane clocks start
  before any lane register is reset.
- The 22 flops of the eleven reset synchronizers in the netlist: core, ring,
  configuration, the two pairs, the two lane-start synchronizers, the
  pcs1_clk synchronizer of each mux, and the two power-up holds on pcs10_clk.
  Synthesis merges the pcs10_clk synchronizer of each mux with the hold of its
  pair, because both have the same clock and input. The synchronizers are
  asserted asynchronously, and ASAP7 has no scan flop with an asynchronous
  reset. The reset inputs are held released during scan test.
- The 4 valid and end registers of the two codeword ports, which the pair
  reset clears asynchronously.

Chains
------

Each tree gets one chain, and every further chain goes to the tree whose chains
are then the longest, so that the longest chain is as short as the trees allow.
The chains of one tree differ in length by at most one register. The first
stitched placement has 25,022 scan flops:

.. list-table::
   :header-rows: 1

   * - Chains
     - Tree
     - Scan flops
     - Chain length
   * - 0 to 8
     - core_clk
     - 15,402
     - 1,711 or 1,712
   * - 9
     - ring_clk
     - 576
     - 576
   * - 10 to 12
     - lane_clk_a
     - 4,522
     - 1,507 or 1,508
   * - 13 to 15
     - lane_clk_b
     - 4,522
     - 1,507 or 1,508

The longest chain loads in 1,712 scan_clk cycles, 17.1 us at 100 MHz. The ring
chain is shorter than the others because the ring tree holds only 576
registers, and joining it to another tree would need a lockup latch.

Chains are numbered by tree in the order of the table, and within a tree from
south to north. The registers of a tree are split in two along the longer side
of their bounding box, in proportion to the chains on each side, until each
part holds one chain. Each part is stitched as a serpentine through an even
number of bands of equal count, so that it starts and ends on the side nearer
the scan pins at the east edge. scan_in[i] enters through a buffer at its pin,
each QN drives the next scan input, and the last QN drives scan_out[i] through
the port buffer. No chain ends on the first stage of a synchronizer
(``brx_sync``), which in functional operation would drive scan_out from a node
that can be metastable. The new nets, whose first and last links run several
hundred microns to the pins, are repaired for slew and capacitance before the
new cells are legalized.

Every register of a chain inverts, because SDFH has only QN. A bit shifted in
at one scan_clk edge is at scan_out after the edge L - 1 later, where L is the
chain length, and it is inverted when L is odd. The stitch writes two files
beside the database: scan_chains.txt gives the tree, length, inversion and
first and last register of every chain, and scan_order.txt lists every
register by chain and position from scan_in. scan_chains.txt names a tree by
the net at its root (clk_core, clk_ring, lane_clk_a and lane_clk_b).

Shift test
----------

``make scan-shift`` simulates shift through all 16 chains at once on the routed
netlist, with Verilator, the kit's cell models and the project's macro models.
The kit has models for RVT cells only, and the LVT and SLVT cells are given the
same models, since they differ only in timing. scan_mode and scan_en are high,
the resets are released and the functional clocks are stopped. Five phases,
each one chain length plus 8 cycles, are shifted in, followed by one chain
length to empty the chains. The phases are named by what the chains hold:

.. list-table::
   :header-rows: 1

   * - Phase
     - scan_in
     - Chain contents
   * - Flush
     - 0011 repeated
     - pairs of equal values moving through
   * - Checkerboard
     - constant 0
     - alternate values, because every register inverts
   * - Inverse checkerboard
     - constant 1
     - the opposite values
   * - Toggle
     - 0101 repeated
     - every register changes at every edge
   * - Chain pattern
     - pseudo-random, different on each chain
     - data that no other chain carries

Every bit at scan_out is compared with the bit that entered its chain, taking
the length and inversion from scan_chains.txt, and one mismatch fails the run.
Because the simulator updates the kit's scan flop primitive at once, a flop on
a deeper branch of a zero-delay clock tree would take its neighbour's new
value. The scan flops are therefore simulated with models that update at the
clock edge, and these are compared with the kit's model over 4,000 random
cycles before every run. ``make scan-shift-bad`` swaps the scan inputs of two
flops on chains 0 and 1 in the stitched database, and in a second netlist
leaves one scan input of chain 10 open, and requires the simulation to fail on
both.

The test shows that every chain is connected from its scan_in to its scan_out,
has the length and inversion stated, and carries no other chain's data. It
cannot see two registers exchanged within one chain, which keeps the length,
and no check compares the order in the netlist with scan_order.txt.

Floorplan
=========

The die is a 2:1 rectangle of 385.02 x 192.51 um with a core inset of 2.16 um
on every side, so the core is 380.70 x 188.19 um, sized from the synthesized
netlist (see Sizes and margins). Data enters at the south and
leaves at the north.

- The south part holds the four lane front ends in lane order from west to east,
  with the two glitch-free muxes and the clock pins at the south centre and the
  input capture registers and their hold delay cells along the south edge.
- The middle part holds the lane back halves, the codeword port logic towards
  the west edge, and the FIFO of each port at the boundary between its lane and
  core logic.
- The north part holds the core logic and the 24 macros.

The macros stand in six columns along the north edge, three on each side of a
central channel. A column is 2 x 16.72 + 10 = 43.44 um wide: two macro stacks
with a 10 um logic channel between them. The left stack is mirrored (MY) and the
right stack keeps the kit orientation (R0), so both pin edges (left edge, M4)
face the channel and the backs of neighbouring columns abut. From west to east
the columns hold:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Column
     - Left stack (MY)
     - Right stack (R0)
   * - west corner
     - queue-state table of port 0
     - queue-state table of port 1
   * - port 0
     - store bank 0 over the LLID table
     - store bank 1 over the grant schedule and the FIFO
   * - port 1
     - as port 0
     - as port 0
   * - central channel
     - egress, allocator interface, core_clk and pb_* pins
     -
   * - port 2
     - as port 0
     - as port 0
   * - port 3
     - as port 0
     - as port 0
   * - east corner
     - queue-state table of port 2
     - queue-state table of port 3

The central channel measures 80.03 um between the macros (the floorplan check
on run r003), where at least 40 um is required, so that the four lanes converge there over the shortest distance.
The macros of a stack are 2 um apart, so a port's right stack reaches 42 + 2 +
21.6 + 2 + 28 = 95.6 um down from the core top and its FIFO sits in the middle
part, at the boundary between its lane and core logic. Two queue-state tables
stacked would need 2 x 84 = 168 um, most of the 188.2 um of core height, so
they face each other across the corner column.

The alc_rpt_* pins are spread over the west port columns and the alc_gnt_* pins
over the east ones, where M5 reaches down over the macros. Signals cross macros
on M5 to M7 only. core_clk enters at the north centre, where its sinks are
centred. The west and east pins lie below the corner columns.

M7 is the top routing layer. One third of it is kept for the chip's buses as 32
vertical routing blockages 4.0 um wide on a 12.0 um pitch across the full
height, starting 4.0 um from the west edge (32 x 4.0 / 385.0 = 33.2%). The
block's own M7 wires and M7 power straps lie only between them.

The power grid has one domain with the supplies VDD and VSS. It uses M1 and M2
rails on the 0.54 um row pairs, M3 and M5 vertical straps interleaved at 5.4 um
(10.8 um pitch each), M6 horizontal straps at 5.4 um, and M7 straps 0.544 um
wide, one VDD strap 1 um west and one VSS strap 1 um east of the centre of every
8 um gap between reserved bands. The M7 straps are the block's supply pins. Each
SRAM has its own M5 grid at 2.16 um over its M4 supply pins, joined to M6.

Sizes and margins
=================

Area and utilization
--------------------

.. list-table:: Macro area (kit sizes)
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 4
     - 936
   * - fakeram_256x64
     - 16.72 x 42.0
     - 8
     - 5,618
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 4
     - 1,404
   * - fakeram_256x128
     - 16.72 x 84.0
     - 4
     - 5,618
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 4
     - 1,445
   * - Total
     -
     - 24
     - 15,021

The plan estimated about 50,000 cells at CORR_OFFSETS = 16, about 18,000 of
them in the correlators and about 13,000 registers, for about 9,000 um2 and a
core of about 46,800 um2. Synthesis at CORR_OFFSETS = 8 gives 155,417 cells
with 19,966 um2 of cells, 34,987 um2 with the macros, so the core is sized from
that netlist: 380.70 x 188.19 = 71,644 um2, where the synthesized area fills
48.8% and the floorplan with scan flops and taps 52.3%. The macros alone take
21.0% of the core.

Pins
----

About 813 signal and clock pins are placed, on M5 at the south and north edges
and on M4 at the west and east edges. The west and east pins stay below the
corner columns, between 4 um from the south edge and 88 um from the north edge.

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 14 16

   * - Edge
     - Pins
     - Count
     - Span (um)
     - Pitch (um)
   * - South
     - lane0_data to lane3_data, one quarter of the edge each
     - 128
     - 4 x 76.08
     - 2.38
   * - South centre
     - pcs10_clk, pcs1_clk
     - 2
     - 6.0
     - 3.0
   * - West
     - cwa_* and cwb_*, pair A nearer the lanes, 2 x (70 out + 71 in)
     - 282
     - 60.17
     - 0.21
   * - North centre
     - pb_* and core_clk
     - 84
     - 43.38
     - 0.52
   * - North, west port columns
     - alc_rpt_*
     - 140
     - 85.88
     - 0.61
   * - North, east port columns
     - alc_gnt_*
     - 71
     - 85.88
     - 1.21
   * - East
     - scan, resets, ring, ring_clk, scan_clk, mpcp_time (nearest the core)
     - 106
     - 60.17
     - 0.57

The west pitch of 0.21 um is 4.4 M4 tracks (0.048 um) per pin, and the central
channel gives 10.8 M5 tracks per pin.

REPORT latency
--------------

The REPORT latency at 10G is counted from the cycle in which the corrected
block holding the REPORT's last FCS byte is at the cw*_in pins to alc_rpt_valid
at the pins, without contention. The REPORT verdict is taken at byte 64 and does
not wait for the terminate character. When the frame starts in lane 0 of a
block its terminate falls in the next data block, which can follow the 4 parity
blocks (32 ns later) or a whole codeword later.

Each row ends at the register named, and the time is counted from the moment
the block is valid at the pins (1.40 ns after the decoder's edge). The core
edges fall at any phase of the lane edges, so the first one counts as up to a
whole core cycle.

.. list-table::
   :header-rows: 1
   :widths: 56 14 14 16

   * - Stage, register at its end
     - Lane cycles
     - Time (ns)
     - Total (ns)
   * - Pins to the capture edge, codeword input register (3.103 - 1.40)
     -
     - 1.70
     - 1.70
   * - Lane clock insertion at the limit
     -
     - 0.42
     - 2.12
   * - Descrambler and block decode, rx66 stage 1
     - 1
     - 3.10
     - 5.22
   * - Delineation and packing into the lane queue
     - 1
     - 3.10
     - 8.33
   * - Lane queue to the register file and write pointer
     - 1
     - 3.10
     - 11.43
   * - One entry ahead in the lane queue
     - 1
     - 3.10
     - 14.53
   * - First core edge after the write, first synchronizer flop
     -
     - 1
     - 15.53
   * - Second synchronizer flop, pointer visible
     -
     - 1
     - 16.53
   * - Register file read
     -
     - 1
     - 17.53
   * - FIFO output register, FCS word popped
     -
     - 1
     - 18.53
   * - CRC-32 register
     -
     - 1
     - 19.53
   * - Verdict register (good REPORT to brx_mpcp)
     -
     - 1
     - 20.53
   * - Queue-state merge, written into the port's REPORT queue
     -
     - 1
     - 21.53
   * - Allocator interface output register, alc_rpt_valid
     -
     - 1
     - 22.53

The worst case is 22.53 ns, which ends in the 23rd core cycle, 3 cycles inside
the bound of 26. The merge does not wait for the queue-state SRAM, because the
entry of the link is read ahead as soon as the LLID lookup of the START entry
has returned the link, well before byte 64.

Codeword port
-------------

A 10G lane produces one 66-bit block every 66 / 32 = 2.06 lane cycles. Two lanes
fill 2 x 32 / 66 = 97.0% of the output slots of a pair, plus one end beat per
lane per burst. The spare 3% is one slot in 33, and the lane queues of the port
absorb the end beats, because no blocks are sent between bursts while the
correlator searches. The decoder returns only the 27 data blocks of every 31,
so returned blocks fill 2 x 32 / 66 x 27 / 31 = 84.5% of the input slots, plus
the returned end beats.

The decoder latency is counted from the beat that closes a codeword (its last
block or the end beat) at the cw*_out pins to the first block returned for it at
the cw*_in pins. A BD is refused until the returned end beat of the burst two
before it has been processed. That point follows the EBD of that burst by the
decoder latency, the return of its last codeword (up to 27 cycles, or 54 when the
other lane of the pair returns at the same time) and 7 lane cycles in the block.
No guard time between bursts is specified, so the shortest case is a burst of
one shortened codeword (BD, 1 data and 4 parity blocks, EBD) between two sync
patterns of 25 SP repetitions (21 before the BD at the reset defaults with 8
correlator offsets, and 4 for the restart). The EBD of one burst and the BD two
bursts later are then 58 blocks (119.6 lane cycles) apart, so the block supports
a decoder latency of at most 119.6 - 27 - 7 = 85 lane cycles (264 ns), and 58
lane cycles (180 ns) when both lanes return together. Each lane cycle of guard
time, sync time or burst length that the OLT adds between those two delimiters
raises the bound by one lane cycle.

North port and stores
---------------------

The north port moves 64 bits per core cycle, 64 Gb/s within a frame, against
4 x 10.3125 = 41.25 Gb/s of line, a margin of 55%. The frame data of a lane is
at most 10.3125 x 64/66 x 27/31 = 8.71 Gb/s, so with all four stores waiting
each store is drained at 16 Gb/s, nearly twice its fill rate, as long as the
packet buffer returns credits at the line's frame rate.

A frame of 1522 bytes takes 191 words. While the head frame of one store waits
for a maximum frame from each of the other three stores (573 cycles), its lane
writes at most 573 ns x 8.71 Gb/s / 64 = 78 words. Writing a whole maximum frame
takes the lane 191 x 64 / 8.71 = 1.40 us, longer than one round of the egress,
so a store holds at most the head frame and the frame being written, 2 x 191 =
382 of 512 words (75%). A minimum frame of 64 bytes with preamble and
inter-frame gap takes about 77 ns of line, so at most 10 minimum frames arrive
in one round of 573 + 191 = 764 cycles, within the 16 descriptors. A frame that
would overrun the free space or finds the descriptor queue full is dropped and
counted.

FIFO occupancy
--------------

At 10G a lane writes about one entry per line block (6.4 ns) at most, since a
minimum frame of 10.5 blocks on the line gives 10 entries, and at 1G one DATA
entry per eight code groups (64 ns), while the core reads one entry per cycle.
In normal operation a FIFO therefore holds only the entries in flight across the
pointer crossing. During the 256 cycles of table initialization the core does
not read, and a lane writes at most 256 / 6.4 = 40 entries at line rate, within
the 64 entries. When the FIFO is full at 10G the lane keeps its entries in its
own four-entry queue and admits a new frame only with three entries free, so
frames are dropped whole or closed with their error bit, never cut silently. At
1G an entry that finds the FIFO full is lost, and its frame then fails its
checks.

Clock insertion
---------------

.. list-table::
   :header-rows: 1

   * - Tree
     - Target
     - Limit
     - Basis
   * - core_clk
     - 300 ps
     - 350 ps
     - root at the north centre, M5 clock wiring, strong buffers
   * - lane_clk_a, lane_clk_b
     - 340 ps
     - 420 ps
     - about 135 ps of pin buffer, glitch-free gate, output stage and lane gate
       at SS, counted for LVT cells, then a tree of 200 ps or less

The lane figure is counted from the pcs10_clk or pcs1_clk pin through the mux,
in both line modes. The 80 ps between target and limit of the lane clocks is
the margin for the tree. Skew is at most 80 ps in every domain.

The trees are budgeted level by level at SS from their sinks. core_clk has
15,592 sinks, 24 of them SRAMs, spread over 363 x 132 um with the farthest
285 um from the north pin, and no clock gate. Each lane clock has 4,534 sinks
in both line modes, 2,420 of them behind the four lane gates of its pair. A
buffer stage costs 35 to 40 ps in LVT and about 31 ps in SLVT, whatever its
size in the range of the tree, so insertion follows the number of levels and
the threshold voltage. A leaf of 10 to 15 registers within 50 um needs one
buffer, so core_clk needs about 1,000 to 1,250 leaves and five to six branching
levels, and each lane pair about 170 ungated leaves in four levels.

.. list-table:: core_clk, pin to the farthest sink at SS
   :header-rows: 1

   * - Level
     - Cells
     - Budget (ps)
   * - pin to the test clock mux
     - 1.5 um of wire
     - 3
   * - test clock mux
     - AO22x2, SLVT
     - 30
   * - root buffer beside the mux
     - BUFx12f, SLVT
     - 25
   * - trunk of about 75 um to the sink centroid
     - BUFx24, SLVT
     - 40
   * - four to five branching levels
     - BUFx12 to BUFx24, SLVT
     - 160
   * - leaf buffer and wire
     - BUFx24, SLVT
     - 40
   * - sink spread
     -
     - 22
   * - total
     -
     - 320

.. list-table:: Lane clocks, mux input pin to the farthest gated sink at SS
   :header-rows: 1

   * - Level
     - Cells
     - Budget (ps)
   * - pin buffers to the glitch-free gate
     - two stages, SLVT
     - 60
   * - glitch-free gate
     - ICGx1, SLVT
     - 20
   * - mux output stage
     - AO211x2, SLVT
     - 25
   * - root buffer beside the mux
     - BUFx12f, SLVT
     - 25
   * - trunk of about 130 um to the lane region
     - BUFx24, SLVT
     - 90
   * - lane clock gate at the centre of its registers
     - ICGx1, SLVT
     - 30
   * - gated subtree, leaf and wire
     - SLVT buffers
     - 95
   * - margin
     -
     - 45
   * - total
     -
     - 390

On the ungated branch two branching levels (64 ps) and a leaf replace the lane
gate and the gated subtree, and the tree builder adds a delay buffer to
balance the branches, which takes most of the margin. The clock muxes,
test clock muxes and clock gates use the SLVT versions of their cells, which
keep their glitch-free structure, and a BUFx12f root buffer (``clkroot_*``)
stands beside each mux so that the mux does not drive the trunk wire itself.

Input hold
----------

The south inputs are timed against the source clock at the pin. Data of one
cycle stays valid until 0.15 ns after the next edge, while the capture register
is clocked at that edge plus the lane insertion. The delay on each lane data
input must therefore be at least

   1.05 x latest lane clock arrival + hold time + 8 ps - 0.15 ns

at every corner. The 0.15 ns window does not shrink with the corner while the
insertion does, so SS binds. At the 420 ps limit the delay is 1.05 x 420 + 8 -
150 = 299 ps plus the hold time, about 300 ps, and at the 340 ps target about
215 ps. For 128 inputs this is about 640 delay cells (HB) beside the capture
registers. Setup pays for it. At 10G 3.103 - 1.40 - 0.093 = 1.61 ns remain for
the input path before the capture insertion is credited, and at 1G 8.0 - 3.60 -
0.24 = 4.16 ns. The flow releases the HB delay cells, the scan flops (SDFH) and
the clock gate (ICGx1) from the kit's don't-use list.

IR drop
-------

The static IR limit is 2% of 0.63 V, 12.6 mV per rail, at SS. The 24 SRAMs
count 3 mW each, 72 mW or 72 / 0.63 = 114 mA, on top of the cell power from
the sustained workload. The block is fed only at its M7 straps. The limit is
the block's own, and the chip's grid adds its own drop above the straps.

Threshold voltage mix
---------------------

At most 25% of cells may be SLVT, about 39,000 of 155,000. LVT and RVT are used
first in the logic, and the clock tree is built from SLVT buffers (BUFx12,
BUFx16f and BUFx24), which take a stage from about 37 to 31 ps at SS. The tree
stage of the frozen-RTL placement left the block 14.6% SLVT.

Protocol models
===============

The allocator handshakes and the two table pipelines of ``brx_mpcp`` are
modelled in Murphi, one state per core cycle, at the smallest size at which
requests collide. ``make model`` generates each verifier with rumur, compiles
it and runs it for at most 300 s, and every check must end with the result
listed. The checks that must fail keep the rules that the design replaced, so
that their counterexamples stay reproducible, and each counterexample is
covered by a testbench case of the brx design review (S5 and R9).

.. list-table::
   :header-rows: 1
   :widths: 22 40 26 12

   * - Check
     - Model
     - Rule
     - Result
   * - report_flow
     - REPORT queues of two ports, round robin, pin registers on both sides,
       the allocator's receiver
     - 8 entries, ready low while fewer than 5 free
     - pass
   * - grant_flow
     - grants to the receivers of two ports, pin registers on both sides,
       checkers taking entries at will
     - 8 entries, ready low while fewer than 5 free
     - pass
   * - report_flow_plan_rule, grant_flow_plan_rule
     - as above
     - 4 entries, ready low while fewer than 4 free
     - fail
   * - llid_pipeline
     - LLID table of two entries with lookups, RTT updates, ring reads and
       writes and the initialization
     - held entry updated by every write to its index
     - pass
   * - queue_pipeline
     - queue-state table of two links with two queues, read-ahead, merges,
       ring reads and writes
     - held entry updated by every write to its index
     - pass
   * - llid_pipeline_no_held_update, queue_pipeline_no_held_update
     - as above
     - held entry not updated by writes
     - fail

The flow models check that no beat is lost, repeated or reordered within a
port, and that every beat sent is eventually taken. The pipeline models write
distinct values from the ring and the datapath, so that a lost or stale write
shows in the table, and check the table against the order of issue.

The models fixed these rules of the pipelines. A write issued to the held index
updates the held entry, and wins over a read landing in the same cycle. A read
that is overtaken by a write or by a newer read does not land. A lookup issued
while an RTT update waits for the held entry reads without filling it, so that
back-to-back lookups cannot starve the update.

The models leave out the widths (tags, RTTs and queue values are one bit), more
than two ports, entries or links, and the byte-level timing of frames. In the
queue-state model the lookup hits and REPORTs are free inputs, a superset of
what the LLID side produces, and in both pipeline models at most one REPORT
waits at a time, as the ingress guarantees.

Design decisions
================

The following decisions were taken on the unit interfaces and are part of this
specification. The brx design review lists them with their failing cases.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Id
     - Decision
     - Rule
   * - S1
     - Receive time independent of the codeword
     - The receive time of a frame is the MPCP time latched at the burst start
       plus the frame's offset counted by the lane, parity blocks included.
   * - S2
     - Drain on the returned end beat
     - The decoder returns exactly one end beat for every end beat sent, after
       the blocks it returns for that burst, and the lane's drain ends on it.
   * - S3
     - Core reset and credits
     - pb_rst is high while the core is in reset and falls one cycle after the
       release. The credit count is zero while pb_rst is high. The packet
       buffer drops its open frame and cancels the credits in flight, and
       issues one credit per free word after pb_rst falls.
   * - S4
     - Pair reset keeps the lane clock
     - The mux enable synchronizers are reset only while the pair reset and
       ring_rst_n are both asserted, so a pair reset alone leaves the lane clock
       running and its synchronous reset takes effect at once.
   * - S5
     - Allocator handshake depth
     - Every receiver on the allocator handshakes holds 8 entries and drives
       its ready low while fewer than 5 entries are free. A sender launches a
       beat only in a cycle whose registered copy of ready is high.

Verification
============

The testbench is self-checking against a reference model. Its sustained
workload runs all four lanes at 10G line rate and prints ``FIGURE egress_gbps``
(north data rate while frames wait in at least one store, at least 41.25) and
``FIGURE report_cycles`` (worst uncontended REPORT latency in core cycles, at
most 26), and gives the activity for power. Scan shift through every chain, the
four-state reset simulation, the mux switching test in netlist simulation and
the targets that the sign-off command does not measure (utilization, skew,
insertion delay, SLVT share, M7 reserve, pin sides) are checked by the
project's own scripts.
