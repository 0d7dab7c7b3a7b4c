==========================================
r002: 8 offsets, floorplan and placement
==========================================

Synthesis of commit 77467bc at CORR_OFFSETS = 8, with the flow scripts that were
later committed in ec72a0b (die area given on the command line), gave 155,515 cells
(`SYNTH_ARGS` empty; with `ABC_AREA = 1` it gave 154,310, so the script
choice is not what sets the size). The flat netlist by unit, from
flow/synth_report.tcl::

   unit                cells   share
   u_lane              50993   32.8%
   u_mpcp              21905   14.1%
   u_ingress           18871   12.1%
   top level           14848    9.5%
   u_alloc             13008    8.4%
   u_store             10083    6.5%
   u_checker            8254    5.3%
   u_fifo               6551    4.2%
   u_ring               5831    3.7%
   u_egress             2421    1.6%
   RVT 69.1%, LVT 17.2%, SLVT 13.7%

The die was sized from that netlist's area (34,984 um2 with the macros) for
52% starting utilization: a core of 367.2 x 183.6 um. The floorplan scripts
placed the 24 macros in their groups with a 73 um central channel, the pins
by edge, the 31 M7 reserve bands (33.4% of M7), taps and the grid.

The first placement with timing-driven global placement stalled in its first
virtual repair pass (iteration 0 of repair_design on 145,503 nets, no progress
for over 25 minutes) and was stopped. Wire-length-driven global placement,
then the repair and detailed placement stages, took 12 minutes on 8 threads::

   worst setup slack -3.7 ps, total -15.8 ps
   worst hold slack -7.8 ps
   core 67418 um2, cells 23218 um2, macros 15021 um2, utilization 56.7%
   cells 160097: LVT 18.0%, RVT 69.1%, SLVT 12.9%

Placed timing at SS with ideal clocks is within 4 ps of the 1.0 ns period;
the only negative paths are core_clk to core_clk. The scan-clock hold figure
is before any hold repair.

The project's floorplan check on this database failed on three rules: the die
of this run was not exactly 2:1 (1.977; the committed configuration now gives
a 385.02 x 192.51 um die), the utilization after placement (55.7% against 52%
at the start; the scan swap and repair add area), and 740 scan flops whose
scan enable is not on scan_en. The layout picture is doc/images/brx_place.png:
the cells crowd the centre band below the macro columns and leave the
south-west and south-east corners sparse.

The congestion estimate (global route from the placed database, 15 minutes)
needed extra iterations and ended with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1364432        584735           42.86%             0 /  0 /  0
   M3             1888921        763495           40.42%             0 /  0 /  0
   M4             1461685        457795           31.32%             0 /  0 /  0
   M5             1569509        287338           18.31%             0 /  0 /  0
   M6             1136285        286996           25.26%             0 /  0 /  0
   M7              729760         62239            8.53%             0 /  0 /  0
   Total wirelength: 1699633 um

Not run: the clock tree, detailed routing and any hold repair.

Later reading of this database showed that the lane clock nets lane_clk_a and
lane_clk_b reach 528 pins each, against 2,109 in r003. Setup repair had
restructured the clock mux output stages: a 1 ns bound on scan_mode in the
flow constraints of that time ran through the mux select into the FIFO write
clock pins and showed as a -505 ps path. The lane-domain figures of r002 are
therefore not valid; the core_clk figures come from other paths. r003, placed
from the committed scripts, keeps each lane clock net whole.
