# brx

`brx` is the dual-rate 10G-EPON upstream burst receiver and MPCP engine for four OLT ports. Each
lane takes 64b/66b words at 10.3125 Gb/s or 8b/10b code groups at 1.25 Gb/s, set per lane pair,
finds the burst, loops its FEC codewords through the neighbouring RS(255,223) decoder, checks every
frame's CRC-32 and LLID, and sends good frames north on one 64-bit port at 1 GHz. REPORT frames are
consumed and their queue state goes to the grant allocator; a checker per port times every burst
against its grant schedule. The block is written in SystemVerilog and implemented flat in ASAP7 at
core_clk = 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl stages, with 24 SRAM macros
and about 157,000 synthesized cells (the planned size is corrected to about 155,000 at
CORR_OFFSETS = 8). It is **not signed off**. The final database is run r010: the RTL of commit
1b47e42 routed in run r008, then two ECO rounds on the routed block (r009, r010; commits 75c3816
and bb11424) that move 33 register clock pins between leaves for port skew and clock slew, repair
slew, setup and hold in all three modes and route only the changed nets around every unchanged
wire. The whole sign-off of r010 (from a checkout of 207f705) gives SIGNOFF FAIL: 23 checks pass
(LVS, DRC, equivalence, rtl, gatesim, crossings, power, grid, routing, macros, the constraint
group, bench, coverage, mutants among them), and ir, slack, clocks and electrical fail: setup
-86.2 ps at SS on 8 endpoints, shift hold -10.0 ps at FF on 17 inputs, core_clk port skew 50.3 ps
at FF against 50, 15 pins over the slew and capacitance limits, and IR drop 2.47% on VDD. Every
miss is in signoff/pending with its figure and cause, and the project's clock report fails too.

![routed layout](doc/images/brx_route.png)

The picture is the final routed database (run r010), drawn by flow/route_image.tcl with the signal
wiring on M2 to M4: SRAM columns along the north edge, the central channel for the egress and the
allocator interface, and the lane logic in the south band.

## Targets and measured results

Sign-off figures come from the whole `signoff run --record` on the r010 database from a checkout of
commit 207f705 (runs/r010_eco_round2.rst, runs/signoff.csv). The project's own checks ran on the
same database and netlist. Earlier figures name their run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup (sign-off), func_10g and func_1g | >= 0 | -86.2 ps at SS on 8 endpoints (u_mpcp1.merge_pend_q to u_mpcp1.u_qstate.u_mem/wd_in[104], through two HB1 delay cells used as repeaters; the rest u_mpcp0.out_count_q[2] into the allocator's output registers, -35.3 ps and less); +164.5 ps at TT, +214.0 ps at FF | r010 sign-off, 207f705 |
| Hold (sign-off) | >= 0 | functional +19.1 / +16.0 / +10.4 ps at SS / TT / FF (r008: -2.3 ps at FF); shift +5.0 ps at TT, -10.0 ps at FF on the mpcp_time inputs into their registers (r008: -46.8 ps at SS on the FIFO synchronizers) | r010 sign-off |
| Slew and capacitance | Liberty, 320 ps | 15 pins over both at SS and TT (up to 810.8 ps at SS and 34.27 fF), 3 slew pins at FF: delay cells of the second round's shift step in front of ring outputs, which drive the whole port wire (r008: 8 slew pins at SS) | r010 sign-off |
| Clock slew at TT, port skew | 60 ps; 50 ps | clock slew passes (r008: 62.8 ps); core_clk port skew passes at SS and TT and reads 50.3 ps at FF on 3 of 326 port registers (r008: 68.8 to 71.5 ps) | r010 sign-off |
| LVS, equivalence, rtl | pass | LVS 7 of 7, equivalence 6 of 6, rtl 7 of 7 (every register paired) | r010 sign-off |
| Gate-level runs, crossings | pass | gatesim 24 of 24 runs, crossings 24 of 24 | r010 sign-off |
| Shift output hold | >= 0 | +62.9 ps at FF (r008: -5.9 ps on two ring outputs) | r010 sign-off |
| IR drop | <= 2% | VDD 2.47% (15.5 mV) at a stack of SLVT core_clk tree buffers (clkbuf_6_60__f, clkbuf_5_29_0, clkbuf_3_7_0) beside a macro's edge at (289.1, 146.6) um; VSS 1.49% (r007 with the LVT tree: 1.36% and 1.48%) | r010 sign-off |
| Power on the workload at SS | reported | 197.4 mW, 143.2 mW of it in the SRAM macros (estimate: typical-only SRAM views), 29.9 mW in the clock network; 7 of 7 items pass | r010 sign-off |
| DRC, routing, macros, constraints | pass | DRC 3 of 3 (156 of 780 windows), routing 6 of 6, macros 23 of 23, sdc 33 of 33, constrained 26 of 26, exceptions 3 of 3, goals 3 of 3 | r010 sign-off |
| Size, placement, structure, design, grid | pass | pass | r010 sign-off |
| Bench, coverage | 12 of 12 runs; 90% | 19 of 19 items; lines and branches 99.37% (9 of 9 items) | r010 sign-off |
| Whole sign-off of r008 (before the ECO) | pass | setup -19.6 ps at SS, FF hold -2.3 ps, shift hold -46.8 ps, 8 slew pins, clock slew 62.8 ps at TT, core_clk port skew 68.8 ps; DRC, LVS, power, grid, placement pass | r008 sign-off, 334d0b0 |
| Mutants | 85% caught | pass, 3 of 3 items; survivors 12, 22, 23 and 97 as before (doc/verification.rst) | r010 sign-off |
| Setup and hold after the ECO repair, before its routing (flow's timer) | >= 0 | round 1: +10.9 ps setup (was -21.6), +5.3 ps hold, shift hold +10.1 ps (was -58.8); round 2 on round 1's extraction: setup -62.3 -> +10.3 ps, hold -21.5 -> +10.2 ps, shift hold -43.7 -> +10.0 ps, 17 slew pins -> 0 | r009, r010 |
| ECO route | no violation, unchanged wires kept | round 1: 740 of 177,279 nets touched (0.42%), 176,539 bit for bit as before, 16 min and 27.5 GB on 8 threads; round 2: 139 touched (0.08%); both end with no router violation | r009, r010 |
| Detailed-route violations (full route) | 0 | 0, 1,514,114 um of wire, 1 h 14 min on 12 threads (peak 48.9 GB) | r008 |
| Skew / insertion at SS, routed (clock report) | 80 ps; 350 ps core_clk, 420 ps through each mux | core_clk 102.3 / 437.6 ps (fails both), lane_clk_a 58.1 / 392.6 ps (pass), lane_clk_b 90.1 / 417.6 ps (skew fails), ring_clk 23.7 / 233.1 ps | scripts/clock_report.tcl on r010, extracted |
| Skew / insertion at FF, routed | same | core_clk 106.1 / 341.4 ps and lane_clk_b 93.7 ps skew fail; lane_clk_a 54.7 ps and ring_clk 23.7 ps pass | same |
| SLVT share | <= 25% | 13.9% of 162,421 placed cells | r008 |
| Die | 2:1, goal <= 74,121 um2 | 385.02 x 192.51 um (74,120.2 um2) | r003, 306c638 |
| M7 reserve | one third | 32 bands of 4.0 um on a 12.0 um pitch, 33.2% of M7 | r005, 3c3668e |
| Scan chains | 16, each within one clock tree | 16 chains; the shift simulation passes on all 16 over 10,456 scan_clk cycles | make scan-shift on the r010 netlist |
| Cells | about 155,000 planned (corrected from 50,000) | 157,298 synthesized and 162,421 placed in r008 | r008 |
| REPORT latency (`FIGURE report_cycles`) | <= 26 core cycles | 22 in the bench, and 22 on the r010 netlist | signoff bench; make report-bound on r010 |
| North throughput (`FIGURE egress_gbps`) | >= 41.25 Gb/s | 56.4 Gb/s in the bench, 56.29 on the r010 netlist | same |
| Mux switching, routed netlist | no pulse under 1.5515 ns, lane back within 16 cycles | shortest pulse 1.5515 ns on both pairs; lane back in at most 13 cycles | make mux-switch on the r010 netlist |
| Four-state reset, routed netlist | no unknown control output | pass | make four-state on the r010 netlist |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, read back | all written by `make views` from r010 and read back by `make views-check` (abstract, Liberty at SS, TT and FF, netlist, SPEF per corner with every driver annotated, GDS) | make views, make views-check on r010 |

Every figure comes from the run record named in runs/.

## RTL freeze

The RTL is frozen at commit 5c223ce (the REPORT latency fix; the documents follow in 49b8984). The
frozen floorplan is the die of 385.02 x 192.51 um with a core of 380.70 x 188.19 um, 52% utilized
at the floorplan and 53.4% after placement (run r007). From here on an RTL change needs a reason
from a report, a review finding or a failing test, and the run records name it.

## What is closed and what is open

Closed: the specification, interface and review table (doc/); the Murphi models (`make model`);
the full RTL at full size; the reference model and the twelve-run testbench; constraints per mode;
synthesis, floorplan, power grid and placement of the full design; 16 scan chains stitched by
location with a shift simulation (`make scan-shift`); the clock trees with the SRAM clock pins on
the register tree and the root cells held at their pins; lane input and scan input hold by delay
cells; repair at global route; global routing with no overflow; detailed routing, fill and GDS
(r005 to r008); the ECO on the routed block in two rounds (r009, r010): clock pin moves for port
skew and clock slew, slew, setup and hold repair in all three modes, and a route that keeps every
unchanged wire bit for bit; the four-state reset simulation, the mux switching test, the scan shift
and the REPORT bound on the final netlist; every clock-domain crossing listed; coverage and mutants
with every survivor answered by a test or an argument; the hand-off views of the final database,
read back (doc/integration.rst, doc/release_notes.rst).

Open:
- The r010 sign-off fails ir, slack, clocks and electrical (rows in signoff/pending): setup
  -86.2 ps at SS, shift hold -10.0 ps at FF on the mpcp_time and alc_gnt inputs, core_clk port skew
  50.3 ps at FF, slew and capacitance on 15 pins, IR 2.47% on VDD. The sign-off marks its lock
  check N/A in that separate checkout, which has no copy of the locked limits to compare.
- Static IR drop on VDD is 2.47% against 2%: the worst point lies under three BUFx24 SLVT tree
  buffers of core_clk stacked beside a macro's edge, where the rails end; r007, with its LVT tree,
  read 1.36%. Spreading the upper tree levels away from macro edges or a strap over that corner
  is the fix, not made.
- Slew and capacitance on 15 pins of r010: the second round's shift step puts delay cells in front
  of output ports at the port's own net, after its design repair, so they drive the whole port
  wire. The fix (the cell in front of the port's buffer) was written and withdrawn with the third
  round (a575685), so that `make eco2` rebuilds the final database; it is not applied.
- The ECO does not converge (round 1: +10.9 ps before its route, then -62.3 ps on its
  extraction; round 2: +10.3 ps, then -86.2 ps at sign-off). Two causes were found on r010's worst
  path: the ECO's design repair uses the HB delay cells, which the flow frees for hold repair from
  the tree stage on, as wire repeaters (25 of them in r010, two in a row on that path at 112 and
  120 ps each), and it times the nets that it creates without wire parasitics and those that it
  changes with their old wires. A third round of the same kind was stopped. The fixes (HB cells
  barred from design and setup repair in the ECO; the new and changed nets estimated before each
  repair) are not made.
- Clock trees after routing (the project's clock report): core_clk 437.6 ps of insertion and
  102.3 ps of skew at SS (limits 350 and 80), lane_clk_b 90.1 ps of skew. The SLVT tree met every
  limit at placement parasitics on the r007 placement (347.9 ps), read 379.7 ps on r008's, and rose
  in routing; the tree stage was not redone (three attempts: r006 held roots, r007, r008 planned
  SLVT tree). The latest core_clk sink is u_ingress0.st_link[2].
- `make signoff` from a clean checkout has not been run: the flow to GDS and both ECO rounds take
  about six hours on this machine, beyond one session. `make eco2` runs every stage before it,
  so the final database is meant to rebuild from the committed files; no such rebuild has run.
- One path reaches 70% of the period in logic alone (u_fifo0.rd_data into u_ingress0.crc_fixed
  through the CRC tree); a separate CRC tree for crc_fixed would shorten it, and that RTL change
  has not been made. repair_design at placement took 2,551 s on this synthesis (146 s on r007); the
  cause was not found.
- The synthesized size is about three times the first plan of 50,000 cells; the sign-off targets
  keep a planned size of 100,000 cells, and the size check allows 1.5 times that in logic cells.
- brx_rx8b10b is kept out of the mutants: Yosys writes its byte packing as a part-select with a
  negative base, which Verilator reads as the whole byte, so the mutant build of that unit loses
  bytes 1 to 6 of every 1G word. This is a limit of the tool chain behind the mutant check, not of
  the RTL, whose source form simulates correctly; no mutant is drawn in the 1G receive unit.
- The M7 supply straps of the grid sit with VSS west and VDD east of each reserve band and 0.272 um
  off the specified positions (32 VSS and 31 VDD straps), against the specification's VDD 1 um
  west and VSS 1 um east; doc/integration.rst describes them as built.
- The Liberty models are optimistic against the block itself by up to 62 ps on input setup and
  32 ps on hold (ideal input transition, no on-chip variation on the clock arcs); the integration
  notes give both margins.
- A decoder latency of 120 lane cycles at the shortest burst spacing is outside the bound that
  the block supports; accepting it would need more than one waiting BURST entry per lane.

## Use

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow) with Yosys and
OpenROAD, Verilator, the ASAP7 platform of the flow, `rumur` for the models, and the machine's
`signoff` command, which is the project's sign-off; only its SIGNOFF PASS is a sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off function checks (bench, coverage, mutants), the flow through global placement, the early sign-off run on that database and the floorplan check on it legalized (1,250 s at 178348d) |
| `make bench` | `signoff run signoff/brx.toml --only lock,design,bench` |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database under build/flow |
| `make early` | `signoff run --early` on the global placement |
| `make check-floorplan` | the project's floorplan and scan check on the placed database |
| `make cts`, `make grt`, `make route`, `make finish` | the clock tree, global and detailed routing, and the finishing stage with GDS |
| `make eco` | the first ECO round on the routed block: clock pin moves, slew, setup and hold repair in all modes, the route of the changed nets, the finishing stage and GDS |
| `make eco2` | the second ECO round on the first one's extraction; its database is the final one |
| `make check-floorplan-cts` | the same check with the scan chains, on the tree database |
| `make scan-shift NETLIST=...` | shift through all 16 chains of a netlist |
| `make four-state`, `make mux-switch`, `make report-bound` | the netlist simulations (NETLIST=..., default the routed netlist) |
| `make clock-report` | skew and insertion per domain and line mode, SS and FF, on the final database |
| `make views`, `make views-check` | GDS, LEF, timing models and SPEF per corner, netlist and SDC of the final database, and their read-back |
| `make signoff` | the whole sign-off run on the final database, then the project's own checks |

build/ is a scratch folder; every result rebuilds from the committed files.
