===========================
brx interface specification
===========================

This document specifies what is seen at the ports and registers of ``brx``.
Every output comes straight from a register, and every input is registered by
a flop close to its pin. The block, its clocks and its resets are described in
the brx block specification.

Ports
=====

Budgets are external delays. For an input, the budget is the latest arrival
after the clock edge, and the earliest is 0 unless stated. For an output, it is
the time that the receiver needs before the next edge. The south inputs are
timed against the source clock at the pin, and every other port from the mean
clock arrival at its port registers.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - core_clk
     - in
     - 1
     - north centre
     - core clock, 1.0 GHz
   * - pcs10_clk
     - in
     - 1
     - south centre
     - 10G line clock, 322.27 MHz (10.3125 Gb/s / 32)
   * - pcs1_clk
     - in
     - 1
     - south centre
     - 1G line clock, 125 MHz (1.25 Gb/s / 10)
   * - ring_clk
     - in
     - 1
     - east
     - register ring clock, 200 MHz
   * - scan_clk
     - in
     - 1
     - east
     - shift clock, 100 MHz, used only while scan_mode is high
   * - core_rst_n
     - in
     - 1
     - east
     - core reset, asynchronous, active low, at least 20 ns
   * - ring_rst_n
     - in
     - 1
     - east
     - ring reset, asynchronous, active low, at least 20 ns
   * - lane_a_rst_n, lane_b_rst_n
     - in
     - 1
     - east
     - reset of pair A (lanes 0, 1) and pair B (lanes 2, 3), asynchronous,
       active low, at least 80 ns
   * - scan_mode
     - in
     - 1
     - east
     - static, high in scan test
   * - scan_en
     - in
     - 1
     - east
     - shift enable, also opens every clock gate
   * - scan_in
     - in
     - 16
     - east
     - chain inputs on scan_clk, budget 2.0 ns in shift
   * - scan_out
     - out
     - 16
     - east
     - chain outputs on scan_clk, budget 2.0 ns in shift

Lanes
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 18 20 30

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - lane0_data .. lane3_data
     - in
     - 32
     - pcs10_clk or pcs1_clk at the pin
     - valid from 1.40 ns (10G) or 3.60 ns (1G) after the edge until 0.15 ns
       after the next
     - line word of lane n (bit 0 earliest). At 1G bits [9:0] carry one code
       group and bits [31:10] are ignored.

The lanes of a pair are timed to the clock that the pair's mux selects, so
lane0_data and lane1_data follow pcs1_clk when cfg_rate_1g[0] is set, and
lane2_data and lane3_data when cfg_rate_1g[1] is set.

Codeword ports
--------------

Pair A uses the cwa_* ports on lane_clk_a and pair B the cwb_* ports on
lane_clk_b. The table lists the cwa_* ports. The ports keep their budgets in
both line modes and are idle at 1G.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 56

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - cwa_out_data
     - out
     - 66
     - 1.55 ns
     - block to the decoder, 0 in an end beat
   * - cwa_out_valid
     - out
     - 1
     - 1.55 ns
     - beat valid
   * - cwa_out_lane
     - out
     - 1
     - 1.55 ns
     - 0 for lane 0 (2), 1 for lane 1 (3)
   * - cwa_out_start
     - out
     - 1
     - 1.55 ns
     - first block of a codeword
   * - cwa_out_end
     - out
     - 1
     - 1.55 ns
     - end beat of a burst
   * - cwa_in_data
     - in
     - 66
     - 1.40 ns
     - corrected data block
   * - cwa_in_valid
     - in
     - 1
     - 1.40 ns
     - returned beat valid
   * - cwa_in_lane
     - in
     - 1
     - 1.40 ns
     - lane of the returned beat
   * - cwa_in_start
     - in
     - 1
     - 1.40 ns
     - first returned block of a codeword
   * - cwa_in_fail
     - in
     - 1
     - 1.40 ns
     - the block belongs to an uncorrectable codeword
   * - cwa_in_end
     - in
     - 1
     - 1.40 ns
     - returned end beat

North packet-buffer port
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 64

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - pb_data
     - out
     - 64
     - 0.45 ns
     - frame word, first frame byte in bits [7:0]
   * - pb_valid
     - out
     - 1
     - 0.45 ns
     - word valid
   * - pb_sof
     - out
     - 1
     - 0.45 ns
     - first word of a frame
   * - pb_eof
     - out
     - 1
     - 0.45 ns
     - last word of a frame
   * - pb_bytes
     - out
     - 3
     - 0.45 ns
     - valid bytes in the last word, 0 meaning 8
   * - pb_port
     - out
     - 2
     - 0.45 ns
     - source port 0 to 3
   * - pb_link
     - out
     - 8
     - 0.45 ns
     - link number from the LLID table
   * - pb_ctrl
     - out
     - 1
     - 0.45 ns
     - MPCP frame, with its receive time in place of the FCS
   * - pb_rst
     - out
     - 1
     - 0.45 ns
     - the core is in reset, see the credit protocol
   * - pb_credit
     - in
     - 1
     - 0.50 ns
     - one word credit in each cycle in which it is high

Allocator ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 62

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - alc_rpt_valid
     - out
     - 1
     - 0.55 ns
     - REPORT beat
   * - alc_rpt_port
     - out
     - 2
     - 0.55 ns
     - port of the REPORT
   * - alc_rpt_link
     - out
     - 8
     - 0.55 ns
     - link of the REPORT
   * - alc_rpt_queue
     - out
     - 128
     - 0.55 ns
     - eight 16-bit queue values after the merge, queue q in bits
       [16q+15:16q]
   * - alc_rpt_ready
     - in
     - 1
     - 0.55 ns
     - the allocator's REPORT receiver can take beats
   * - alc_gnt_valid
     - in
     - 1
     - 0.55 ns
     - grant beat
   * - alc_gnt_port
     - in
     - 2
     - 0.55 ns
     - port whose schedule takes the grant
   * - alc_gnt_data
     - in
     - 64
     - 0.55 ns
     - grant, see the grant format
   * - alc_gnt_ready
     - out
     - 4
     - 0.55 ns
     - bit p: the grant receiver of port p can take beats

East ports
----------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - mpcp_time
     - in
     - 32
     - core_clk
     - 0.40 ns
     - MPCP time in time quanta (TQ, 16 ns)
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - 2.0 ns
     - ring beat valid
   * - ring_in_data
     - in
     - 16
     - ring_clk
     - 2.0 ns
     - ring beat
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - 2.0 ns
     - ring beat valid
   * - ring_out_data
     - out
     - 16
     - ring_clk
     - 2.0 ns
     - ring beat, 0 when not valid

Line format at 10G
==================

Bit 0 of a lane word is the earliest bit on the line, and 66-bit blocks are
contiguous in the bit stream. Bit 0 of a block is sent first. The sync header
is block[1:0]. A data block has block[0] = 0 and block[1] = 1, and a control
block has block[0] = 1 and block[1] = 0. The payload is block[65:2], and
payload byte k is block[2+8k+7 : 2+8k].

A burst on the line consists of:

1. the sync pattern SP, repeated,
2. one burst delimiter block BD,
3. codewords of 27 data and 4 parity blocks, the last one shortened to between
   1 and 27 data blocks and 4 parity blocks,
4. one end-of-burst delimiter block EBD.

At least the first data block after the BD is an idle control block, so that
the descrambler is synchronized before the first start block. SP, BD and EBD
are not scrambled. Each is matched when its Hamming distance from the
programmed pattern is at most its threshold.

The payload of every data block is scrambled by the ONU with the
self-synchronizing scrambler x^58 + x^39 + 1, in transmission order, with the
state carried from one data block to the next data block of the burst. Parity
blocks and sync headers do not pass the scrambler. The descrambler computes
out = in ^ s[38] ^ s[57], where s holds the previous scrambled bits (s[0] most
recent).

.. list-table:: 64b/66b blocks
   :header-rows: 1
   :widths: 14 86

   * - Type
     - Meaning
   * - data
     - eight frame bytes in payload bytes 0 to 7
   * - 0x1E
     - idle, eight idle control characters
   * - 0x78
     - start in lane 0, payload bytes 1 to 7 carry preamble bytes P1 to P7
   * - 0x33
     - start in lane 4, payload bytes 5 to 7 carry P1 to P3, and the next data
       block begins with P4 to P7
   * - 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF
     - terminate with 0 to 7 data bytes in payload bytes 1 to k

A start block inside a frame ends that frame as errored and starts the next
frame, and an idle block inside a frame ends it as errored. Any other block
type, or an invalid sync header (00 or 11), inside a frame is a code violation
and marks the frame errored. A 0x33 start block followed by another start block
is dropped without a count, and the second start block opens its frame.

The preamble is P0 = start, P1 = 0x55, P2 = 0xD5, P3 = 0x55, P4 = 0x55,
P5 = LLID[15:8], P6 = LLID[7:0] and P7 = the CRC-8 of the preamble, which is not
checked. LLID[15] is the mode bit and is ignored, and LLID[14:0] is looked up.
The frame follows P7, from the destination address to the FCS, 64 to 1522
bytes. The FCS is the Ethernet CRC-32.

Lock needs SP repetitions before the BD, whose worst-case number is given in
the brx block specification (22 at the reset defaults with 16 correlator
offsets).

Line format at 1G
=================

Bits [9:0] of the lane word carry one 10-bit code group per pcs1_clk cycle, bit
0 first on the line (a of abcdei fghj). A code group may start at any of the 10
bit offsets of the stream. The code groups are those of IEEE 802.3 Clause 36.
The idle /I/ is K28.5 D16.2, the start /S/ is K27.7, the terminate /T/ is K29.7
and the carrier extend /R/ is K23.7. Running disparity is not checked, and an
invalid code group is a code violation. Each 6b and 4b sub-block is decoded on
its own, and a code group is invalid only when a sub-block is in no column of
the Clause 36 tables.

Synchronization is acquired after 3 commas (K28.5) at one alignment with no
invalid group between them, and lost after 4 invalid groups within 16. A 1G
burst starts when synchronization is acquired and ends on loss of
synchronization or after cfg_idle_run consecutive idle code groups. A frame is
/S/ in place of P0, then P1 to P7 as at 10G, the frame bytes, /T/ and /R/.

The comma is found in both running disparities at any of the 10 offsets of a
20-bit window, and code groups are then decoded at that alignment. Idle code
groups for the idle run are K28.5, D5.6 and D16.2. The BURST entry is written at
the first /S/ after synchronization, or after the idle run that ended the
previous burst, and the offset of that /S/ is 0. The LLID is taken from P5 and
P6. A frame ends normally on /T/. A frame that ends on /S/, a comma or loss of
synchronization, or that holds any other non-data group, is marked errored, and
a REPORT that holds such a group before its byte 64 is rejected. A preamble
interrupted by a non-data group in P1 to P6 is dropped without any entry, and
one interrupted in P7 ends its frame as errored.

Codeword port protocol
======================

Beats towards the decoder
-------------------------

Each beat on cw*_out_* is either one 66-bit block, with cw*_out_valid high, the
lane tag and cw*_out_start on the first block of every codeword, or an end
beat, with cw*_out_valid and cw*_out_end high, data and start zero. The port
carries at most one beat per lane clock cycle. The blocks of one lane keep
their order, and the port alternates between the lanes when both have beats
waiting. Each lane sends every block from the one after the BD up to the one
before the EBD. At every burst end the lane sends exactly one end beat, after
its last block of that burst, also when the burst ends on lock loss or at the
window end with a codeword still open. The last codeword of a burst is shorter
than 31 blocks, and its last 4 blocks are parity.

Beats from the decoder
----------------------

The decoder returns only data blocks: 27 for every full codeword and d for a
shortened codeword of d data blocks. The first returned block of every codeword
has cw*_in_start high, and cw*_in_fail may be high on every returned block of an
uncorrectable codeword. After the last block that it returns for a burst, the
decoder returns exactly one end beat for that lane (cw*_in_valid and
cw*_in_end high, other fields ignored), also when it returns no blocks for the
burst. Beats of one lane are returned in order. The beats of the two lanes may
interleave in any way, at most one beat per cycle.

There is no back-pressure, and brx takes every beat. A block is never returned
before it was sent, and the decoder latency is bounded as the brx block
specification derives in section Codeword port. The returned end
beat closes the lane's burst. The lane takes the BD of its next burst also
before that end beat has come back, and sends the blocks of the new burst at
once. A BD is missed only while the lane still waits for the end beat of the
burst two before it, so the decoder latency plus the return of a burst's last
codeword must be shorter than the next burst and the sync pattern after it.
Beats that arrive for a lane that is not in a burst, or whose pair is in reset,
are ignored.

A frame is marked errored when cw*_in_fail is high on any of its blocks. A
REPORT is judged at its byte 64 on its CRC and its LLID. A fail flag on a block
up to that byte rejects it, because the lane writes no more data of an errored
frame, and a fail flag on a later block does not.

Packet-buffer port
==================

Frames
------

A frame leaves as consecutive words with pb_valid high in every cycle from the
word with pb_sof to the word with pb_eof, without a gap. Frames from different
ports may follow back to back. pb_port, pb_link, pb_ctrl and pb_bytes are set
with pb_sof and held until the next pb_sof. pb_data carries the frame from the
destination address to the FCS, first byte in bits [7:0]. A frame with pb_ctrl
set is an MPCP frame other than a REPORT, and its bytes 60 to 63 carry its
receive time in TQ, most significant byte first, in place of the FCS.

The stores are served round robin, one frame at a time. Within a port frames
leave in their order of arrival, and the order between ports is free.

Credits
-------

Each cycle in which pb_credit is high gives one word credit. A frame starts only
when the credit count covers its whole length in words, and its words are then
taken from the count at once. The count is 16 bits wide, so the packet buffer
must never have more than 65,535 credits outstanding.

pb_rst is high while the core reset is asserted and falls one cycle after the
core reset synchronizer releases. While pb_rst is high the credit count is held
at zero. pb_credit counts only in a cycle in which pb_rst is low at the pin, and
is ignored in every cycle in which pb_rst is high.

On pb_rst the packet buffer must drop any frame that it has open from brx and
cancel the credits that it has issued. After pb_rst has fallen it issues one
credit per free word again. No frame is continued across a core reset, because
the stores are emptied by it.

Allocator handshakes
====================

Both allocator handshakes register their pins on both sides. A beat is
transferred in every cycle in which valid is high at the receiver's pin, so
there is no separate acceptance. The sender launches a beat only in a cycle in
which its registered copy of ready, that is ready at its pin in the previous
cycle, is high.

Between the receiver's decision to lower ready and the sender seeing it low,
four beats can already be on their way: one in the receiver's pin register,
one at its pins, one in the sender's output register and one launched in the
cycle in which the sender still sees ready high. A receiver therefore follows
this rule:

   A receiver holds at least five entries and drives its registered ready low
   while fewer than five of its entries are free.

The brx grant receivers hold 8 entries each, so they take one beat per cycle
while their checker keeps up. The allocator's REPORT receiver must follow the
same rule. A beat that reaches a full receiver in brx is dropped and counted
(GNT_OVERFLOW), and fails an assertion in simulation.

REPORTs
-------

alc_rpt_valid, alc_rpt_port, alc_rpt_link and alc_rpt_queue form one beat.
The three data fields are not reset. They are undefined until the first beat
and then hold the last beat's values while alc_rpt_valid is low. The
queue values are those of the queue-state entry after the merge, so queues that
the REPORT did not carry keep their previous values. The REPORTs of the four
ports are sent round robin, and the REPORTs of one port in order of arrival.
The order between ports is free.

A REPORT is read in the REPORT MPCPDU layout of IEEE 802.3 (Clauses 64 and 77),
with the timestamp in bytes 16 to 19 and the first queue set, whose bitmap is
byte 21 and whose queue values follow from byte 22. Only that queue set is
merged, and byte 20 is not read.

Each port queues up to four merged REPORTs for the allocator. While the
allocator holds alc_rpt_ready low, a further REPORT of that port still updates
the queue-state table but is not sent, and is counted as RPT_DROPS. The
allocator must therefore not hold ready low for longer than four REPORTs of one
port take to arrive. A REPORT is ten FIFO entries, so four of them take at least
40 core cycles.

Grants
------

alc_gnt_valid, alc_gnt_port and alc_gnt_data form one beat, which is taken by
the receiver of port alc_gnt_port. Each port has its own ready,
alc_gnt_ready[p], so a full grant schedule holds back only the grants of its
own port. The allocator must send the grants of one port in order of start
time.

.. list-table:: Grant format (alc_gnt_data)
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [31:0]
     - start time in TQ
   * - [47:32]
     - length in TQ
   * - [55:48]
     - link
   * - [56]
     - discovery window
   * - [63:57]
     - reserved, written as 0

The checker of a port times every burst start against the grants of its
schedule, taken in order. The first grant is the head grant, and the grant after
it is the next grant. A burst start at time t is handled as follows:

- Every head grant with start + length <= t is removed and counted as missing.
- The head grant is also removed and counted as missing when t > start +
  cfg_guard of the head grant and the next grant has start - cfg_guard <= t <=
  start + cfg_guard, so that a burst start within the guard of a grant's start
  is timed against that grant. The next grant then becomes the head grant.
  These two steps are repeated until neither applies.
- The burst start is then timed against the head grant. It is early if t <
  start - cfg_guard, late if t > start + cfg_guard, and on time otherwise. The
  grant is removed from the schedule and becomes the current grant, and the
  burst is timed against it.
- A burst start that finds no head grant is counted as unexpected and is timed
  against no grant.

A head grant whose start + length passes with no burst is removed and counted as
missing. Its end is judged against t while the start of a burst is known and not
yet timed, and against mpcp_time otherwise, so a grant is not counted as missing
before a burst that started inside it is timed. The outcome therefore does not
depend on the delay from the delimiter to the checker or on the phase of
mpcp_time. There are two exceptions. A delimiter time whose BURST entry has not
been read within 128 TQ, as after a pair reset, no longer holds back the
removal. Ingress holds one such time per lane, so when a second delimiter
arrives before the BURST entry of the first has been read, the removal is held
back only until that entry is read. A burst start is timed only once the next
grant is in the checker or the schedule holds no further grant, so every grant
that reached alc_gnt_* at least 1 TQ before MPCP time start - cfg_guard takes
part.

When start + length + cfg_win_margin of the current grant passes, the window end
is sent to the lane. At 10G it ends the burst that was timed against that grant
if the burst is still in progress, and no other burst. A burst timed against no
grant is therefore not ended by any window end. It ends on its EBD or on loss of
block lock. At 1G a window end ends no burst, and a 1G burst ends as given in
section Line format at 1G. Window ends of one port leave the checker at least 32
core cycles apart, so one can be sent up to 32 ns after its window has passed.

Times are compared modulo 2^32, as the sign of their 32-bit difference, so they
wrap freely as long as the times compared lie within 2^31 TQ of each other. The
burst start time t is bd_time, the MPCP time that ingress latches for the
burst's delimiter (see Receive time and RTT in the brx block specification). The
schedule holds 128 grants, and the head and next grants are held in flops
besides. A grant is written to the schedule only in a cycle in which the
schedule neither prefetches a grant nor serves a ring read.

Register ring
=============

Protocol
--------

A packet is four consecutive beats with ring_in_valid high: header, address,
data low and data high. Packets may follow back to back, but a packet is never
interrupted by an idle cycle.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [15:12]
     - hop count
   * - [11:10]
     - operation: 0 read, 1 write, 2 read response, 3 write acknowledge
   * - [9:0]
     - tag, echoed in the response

A request (operation 0 or 1) with hop count 0 is taken by this node. Any other
request is forwarded with its hop count decremented, and responses are
forwarded unchanged. A forwarded beat leaves two ring cycles after it entered
(one pin register and one output register).

The node answers every request that it takes with a four-beat response: a
header with hop count 0, operation 2 (read) or 3 (write) and the request's
tag, then the address, then the read data or the written data, low half first.
For a configuration or status register the response header leaves seven ring
cycles after the request header entered. A TBL_CMD write is answered like a
register, and the access then runs while TBL_STATUS.busy is 1. A counter read
waits for the bridge to the core domain in addition.

The ring master keeps at most one request outstanding on the ring. While the
node sends a response it does not forward, and a request for the node that
arrives while it is busy is not answered, so a second outstanding request can
be lost. After a ring reset the node ignores the ring until it has seen one
cycle with ring_in_valid low, so that it never starts inside a packet.

Register map
------------

Registers are 32 bits wide at 16-bit word addresses. Reading an unused address
returns 0, and writing it, or writing a read-only register, has no effect but
is acknowledged with the written data. Configuration registers are reset only by
the power-up reset (all three of ring_rst_n, lane_a_rst_n and lane_b_rst_n
asserted together), so a ring reset alone leaves them as they are.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0xB58E0001
     - [31:16] block identifier 0xB58E, [15:0] version 0x0001
   * - 0x0001
     - CTRL
     - RW
     - 0
     - [3:0] cfg_lane_en, lane n enabled. [5:4] cfg_rate_1g, pair A and pair
       B at 1G.
   * - 0x0002
     - LANE_STATUS
     - RO
     -
     - [3:0] lane n locked (10G block lock or 1G synchronization). [7:4] lane
       n in burst.
   * - 0x0004
     - SP_THRESH
     - RW
     - 6
     - [6:0] maximum Hamming distance accepted for SP
   * - 0x0005
     - BD_THRESH
     - RW
     - 8
     - [6:0] maximum Hamming distance accepted for BD
   * - 0x0006
     - EBD_THRESH
     - RW
     - 8
     - [6:0] maximum Hamming distance accepted for EBD
   * - 0x0007
     - LOCK_HITS
     - RW
     - 3
     - [3:0] SP hits at one phase for lock, 0 counting as 1
   * - 0x0008
     - IDLE_RUN
     - RW
     - 32
     - [7:0] idle code groups that end a 1G burst
   * - 0x0009
     - GUARD
     - RW
     - 4
     - [7:0] tolerance of an on-time burst start in TQ
   * - 0x000A
     - WIN_MARGIN
     - RW
     - 64
     - [15:0] TQ after the end of a grant at which its window end is sent
   * - 0x0010
     - SP0
     - RW
     - 0x1C0F91A5
     - SP[31:0]
   * - 0x0011
     - SP1
     - RW
     - 0x6B5B7E23
     - SP[63:32]
   * - 0x0012
     - SP2
     - RW
     - 0x3
     - [1:0] SP[65:64]
   * - 0x0014
     - BD0
     - RW
     - 0xD21E68A9
     - BD[31:0]
   * - 0x0015
     - BD1
     - RW
     - 0xB3C65F07
     - BD[63:32]
   * - 0x0016
     - BD2
     - RW
     - 0x2
     - [1:0] BD[65:64]
   * - 0x0018
     - EBD0
     - RW
     - 0x70DA26F1
     - EBD[31:0]
   * - 0x0019
     - EBD1
     - RW
     - 0x4E95C38B
     - EBD[63:32]
   * - 0x001A
     - EBD2
     - RW
     - 0x1
     - [1:0] EBD[65:64]
   * - 0x0020 to 0x0023
     - TBL_DATA0 to TBL_DATA3
     - RW
     - 0
     - table entry, bits [32i+31:32i] in TBL_DATAi
   * - 0x0024
     - TBL_CMD
     - RW
     - 0
     - [1:0] table: 0 LLID, 1 queue state, 2 grant schedule (read only).
       [5:4] port. [15:8] index. [31] write. A write starts the access.
   * - 0x0025
     - TBL_STATUS
     - RO
     - 0
     - [0] busy. [1] error, the last TBL_CMD was not started.
   * - 0x0040 + 16p + k
     - port counters
     - RO
     - 0
     - [15:0] counter k of port p, see the counter table
   * - 0x0080
     - GNT_OVERFLOW
     - RO
     - 0
     - [15:0] grant beats that reached a full receiver

Bits outside the listed fields read as 0, and writes to them are ignored.
TBL_CMD and TBL_STATUS.error are reset by the ring reset, and TBL_DATA0 to
TBL_DATA3 only by the ring reset together with the core reset, as at power-up. Patterns are sent with bit 0
first on the line, and a pattern or threshold is changed only while the lanes
that use it are disabled. The rate of a pair is changed only while both of its
lanes are disabled, by the procedure in the brx block specification. GUARD and
WIN_MARGIN are read by the burst checkers in the core_clk domain without a
synchronizer, so they are written only while every lane is disabled and no
grant is queued or current on any port, normally once at bring-up. A write at
another time can give one grant bounds made of old and new bits.

.. list-table:: Port counters (16 bits, saturating, cleared by the core reset)
   :header-rows: 1
   :widths: 8 20 72

   * - k
     - Counter
     - Counts
   * - 0
     - FRAMES_OK
     - frames committed to the store and sent towards the north port
   * - 1
     - CRC_ERRORS
     - frames and REPORTs with a bad CRC and no other error
   * - 2
     - LLID_MISSES
     - good frames and REPORTs whose LLID has no valid table entry
   * - 3
     - ERRORED
     - frames with an error flag, shorter than 64 or longer than 1522 bytes,
       MPCP frames other than 64 bytes, except a REPORT longer than 64 bytes,
       which is judged on its first 64, or frames cut by the next START or
       BURST entry
   * - 4
     - STORE_DROPS
     - good frames dropped for lack of store space or descriptors
   * - 5
     - REPORTS
     - good REPORTs passed to the queue-state merge
   * - 6
     - ON_TIME
     - burst starts within the guard of their grant
   * - 7
     - EARLY
     - burst starts earlier than start - cfg_guard
   * - 8
     - LATE
     - burst starts later than start + cfg_guard
   * - 9
     - MISSING
     - grants that passed with no burst
   * - 10
     - UNEXPECTED
     - burst starts with no grant
   * - 11
     - RPT_DROPS
     - merged REPORTs not sent because the port's REPORT queue was full

A REPORT is counted once, by its verdict at byte 64 (REPORTS, CRC_ERRORS or
LLID_MISSES), or as ERRORED when it ends, is cut or has an error before that
byte. An error, a cut or further bytes after its first 64 bytes add no count.

Table access
------------

A table entry is read or written through TBL_DATA0 to TBL_DATA3 and TBL_CMD:

- To write, fill TBL_DATA0 to TBL_DATA3 and write TBL_CMD with bit 31 set.
- To read, write TBL_CMD with bit 31 clear, wait until TBL_STATUS.busy is 0 and
  read TBL_DATA0 to TBL_DATA3.

A TBL_CMD written while busy is 1, or naming table 3, or writing the grant
schedule, is not started and sets TBL_STATUS.error. Writes to TBL_DATA0 to
TBL_DATA3 while busy is 1 are ignored. A table access waits while the tables
are initialized after a core reset.

.. list-table:: Table entries
   :header-rows: 1
   :widths: 18 14 68

   * - Table
     - Index
     - Entry
   * - LLID (0)
     - LLID[7:0]
     - TBL_DATA0: [31] valid, [30:24] tag = LLID[14:8], [23:16] link,
       [15:0] RTT in TQ
   * - Queue state (1)
     - link
     - 128 bits, queue q in bits [16q+15:16q]
   * - Grant schedule (2)
     - slot 0 to 127 of the circular schedule
     - TBL_DATA0 and TBL_DATA1 in the grant format, the last grant written to
       the slot. After a core reset the first grant that the schedule takes
       goes to slot 0, and each later one to the next slot, modulo 128.

A lookup hits when the entry at LLID[7:0] is valid and its tag equals
LLID[14:8], and a frame is accepted only on a hit. This includes the broadcast
LLID 0x7FFF (index 0xFF, tag 0x7F), whose entry must be written for discovery
frames to be received. An LLID read returns the entry in TBL_DATA0 and zero in
the other three. A write to the LLID table uses TBL_DATA0 only.

Ordering and conflicts
======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Ring write and a REPORT merge or RTT update on one table entry
     - Both enter the port's read-modify-write pipeline, and the later one in
       pipeline order wins. A merge that enters after the ring write merges into
       the written entry. An RTT update that enters after a ring write that
       cleared valid, or changed the tag, is not applied. In one cycle the
       datapath request issues first and the ring access after it, so the ring
       write is the later one.
   * - Two REPORTs for one link
     - The second merge starts from the held entry, which the write of the
       first has updated, so no queue value is lost, and both merged entries go
       to the allocator in order.
   * - A grant for a port whose schedule is full
     - alc_gnt_ready of that port falls and holds only that port. Grants of the
       other ports are taken as before.
   * - A lane reset during a frame
     - The lane stops at once, the FIFO is flushed, and ingress rolls back the
       frame from the store and counts it as ERRORED when the next BURST or
       START entry arrives. Frames already committed leave normally.
   * - A core reset with credits in flight
     - The credits are lost on both sides. The packet buffer drops its open
       frame and cancels its credits on pb_rst, and brx starts again from zero
       credits (see Credits).
   * - A BD while the previous burst of the lane drains
     - The burst is received. Its blocks go to the decoder at once, its BURST
       entry follows the last entry of the previous burst, and its start time
       is taken at the BD.
   * - A burst that ends by lock loss or at the window end
     - The lane sends its end beat, and the open frame is closed with an END
       entry that has its error bit set. The frame is rolled back and counted
       as ERRORED. The drain ends on the returned end beat.
   * - REPORTs of one port while alc_rpt_ready stays low
     - The first four wait in the port's REPORT queue and are sent in order.
       Later ones update the queue-state table, are not sent and are counted
       as RPT_DROPS, and the next
       REPORT sent for the link carries the merged values.
   * - A ring reset during a table or counter access
     - The core completes the access in flight, so a table write still takes
       effect, and its result is discarded. TBL_STATUS.busy stays 1 until the
       core has completed it, so a TBL_CMD written meanwhile is not started and
       sets TBL_STATUS.error, and a counter read waits.
   * - A ring access to a counter or table during a core reset
     - The access completes at once, a read returning 0 and a write being
       lost.
   * - A ring read of a counter while it counts
     - The value is sampled in one core cycle, so it is either the old or the
       new value.
   * - Frames of several ports ready for the north port, or REPORTs of several
       ports ready for the allocator
     - Served round robin. The order between ports is free.
   * - Beats of both lanes of a pair ready for the codeword port
     - The port alternates between the lanes. The order between the lanes is
       free, and each lane keeps its own order.
