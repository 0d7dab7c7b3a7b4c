===================================
r004: first clock-tree stage trials
===================================

The tree stage ran five times on the placement of commit 2a843f4 (RTL of
e538703), each on 8 threads. Four runs were stopped or failed. Each showed a
fault of the flow, and each fix is in the next commit of the flow.

Clock groups read after timing
------------------------------

After the tree, the flow reads its constraints again, so that the port
budgets move to the mean clock arrival and the lane clocks of both rates are
created on the mux outputs. Setup repair then started from 18,666 violating
endpoints, all on scan enable pins of lane registers::

   Startpoint: scan_en (input port clocked by scan_clk)
   Endpoint: u_lane0.u_rx66.slot_data[4][44]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by lane_clk_a)
   -5039.9   slack (VIOLATED)

scan_clk and the lane clocks were in one logically exclusive clock group.
The same database and constraints, read into a fresh session, showed no such
path. Read into a session where timing had already run, as in the flow's
hook, the groups had no effect. The flow constraints therefore cut the paths
between exclusive clocks with false paths in both directions, which do take
effect. The sign-off constraints, read once into a fresh session, keep their
clock groups.

Scan enable and scan input hold
-------------------------------

Hold repair started from 7,667 endpoints, the first on scan enable pins
(-531.7 ps), because the flow constraints gave scan_en and scan_in a minimum
input delay of 0 against the ideal edge of scan_clk, about 400 ps ahead of
the registers' clock. scan_en is held by case analysis in every sign-off
mode, so the flow keeps only its setup bound. The scan inputs and outputs now
count from the mean arrival of scan_clk, as in the shift constraints.

Lane input hold
---------------

The next run stalled in hold repair. From iteration 2,780 on, the total hold
slack stayed at -32,622 ps while buffers were added (area +0.9% at iteration
3,260). The worst endpoints were the lane input capture registers::

   u_lane1.line_word[17]$_DFF_P_/D   -327.5 ps

These inputs are timed at the pin, so their hold needs about as much delay as
the lane insertion. flow/lane_hold.tcl now puts HB4 delay cells in front of
each capture register until its hold slack reaches the flow's 15 ps margin,
before hold repair runs. On one input this took 11 cells and left 50.8 ps of
hold slack and 677.8 ps of 10G setup slack at SS.

Open
----

The tree builder balanced the eight enable synchronizer registers on
pcs10_clk against the lane trees, and the delay buffers that it added on the
pcs10_clk root (22 in the first trial) lengthen the lane insertion. The
skew and insertion script reports the effect on the routed database.
