# brx

`brx` is the dual-rate 10G-EPON upstream burst receiver and MPCP engine for four OLT ports. Each
lane takes 64b/66b words at 10.3125 Gb/s or 8b/10b code groups at 1.25 Gb/s, set per lane pair,
finds the burst, loops its FEC codewords through the neighbouring RS(255,223) decoder, checks every
frame's CRC-32 and LLID, and sends good frames north on one 64-bit port at 1 GHz. REPORT frames are
consumed and their queue state goes to the grant allocator; a checker per port times every burst
against its grant schedule. The block is written in SystemVerilog and implemented flat in ASAP7 at
core_clk = 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl stages, with 24 SRAM macros
and about 160,000 cells. It is **not signed off**. The first pass reached a routed database and GDS
with no router violation (run r005), and its whole sign-off run passes layout, DRC, LVS,
equivalence and crossings but misses setup, hold, slew, skew and insertion; every miss is in
signoff/pending. The RTL is frozen at commit 5c223ce (see below). Run r006 (RTL of 2a60b85) met
setup and hold with global-route parasitics after repair at that stage, and run r007 takes the
frozen RTL through the same flow.

![routed layout](doc/images/brx_route.png)

The picture is the routed database of run r006 (flow of a765447, RTL of 2a60b85), drawn by
flow/route_image.tcl with the signal wiring on M2 to M4: SRAM columns along the north edge, the
central channel for the egress and the allocator interface, and the lane logic in the south band.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS, global route | 0 at sign-off | -305.2 ps before the stage's repair, +1.7 ps after it (global-route parasitics) | r006, a765447 (RTL of 2a60b85) |
| Hold at FF, global route | >= 0 | 15.0 ps at worst after the stage's repair (flow margin 15 ps) | r006, a765447 |
| Hold at FF, global route, frozen RTL | >= 0 | 15.0 ps at worst after the stage's repair | r007, 49b8984 |
| Setup at SS, after the tree | 0 | 0 violating endpoints after repair (+0.003 ps), placement parasitics | r007, 49b8984 (frozen RTL) |
| Setup at SS, global route | 0 | -285.9 ps before the stage's repair, +0.370 ps after it (global-route parasitics) | r007, 49b8984 (frozen RTL) |
| Global-route overflow | 0 | 0 | r006, a765447 |
| Setup at SS, routed, extracted | >= 0 | -34.8 ps, TNS -700.7 ps, flow constraints in the flow's OpenSTA (r005 sign-off: -240.7 ps, 1,028 endpoints) | r006, a765447 |
| Hold, routed, extracted | >= 0 | -1.0 ps at worst, same analysis (r005 sign-off: -57.9 ps at FF) | r006, a765447 |
| Slew at SS, routed | <= 320 ps | 618 pins over, worst 450 ps, same analysis (r005 sign-off: 2,450 pins, 801 ps) | r006, a765447 |
| Shift hold from scan_in | >= 0 | -123.9 ps at SS in r005; 45.2 ps (r006) and 25.4 ps (r007) after the new shift hold step | r005 sign-off; r006, r007 tree stage |
| Shift recovery, lane start set pins | bounded crossing | -838.6 ps in r005; no setup or recovery violation in shift at SS with the constraints of cede7b2 on the r005 database | signoff --only sdc,constrained,exceptions, cede7b2 |
| Every output constrained | check_setup clean | scan_out bounded in the functional modes: constrained passes its output items on the r005 database | same run |
| Detailed-route violations | 0 | 0, 1,517,940 um of wire, 7,987 s on 8 threads; fill and GDS written | r006, a765447 |
| Skew / insertion at SS, routed | 80 ps; 350 ps core_clk, 420 ps through each mux | core_clk 111.5 / 486.5 ps, lane_clk_a 76.1 / 493.8 ps, lane_clk_b 76.7 / 488.7 ps, ring_clk 17.6 / 295.9 ps (r005: core_clk 187.1 / 545.8, lanes up to 91.2 / 650.7) | scripts/clock_report.tcl on r006, extracted |
| Skew / insertion at FF, routed | same | core_clk 93.0 / 313.6 ps (skew fails); lanes 52.9 / 280.9 ps and below, pass | same |
| IR drop, power, routing, DRC, LVS | see the specification | pass | r005 sign-off, 4acd145 |
| Scan shift, four-state, routed netlist | pass | both pass | r005 |
| SLVT share | <= 25% | 13.5% of 160,734 placed cells | r007, 49b8984 |
| Starting utilization | 52% | 52% at the floorplan, 53.4% placed | r007, 49b8984 |
| Die | 2:1 | 385.02 x 192.51 um | r003, 306c638 |
| M7 reserve | one third | 32 bands of 4.0 um on a 12.0 um pitch, 33.2% of M7 | r005, 3c3668e |
| Scan chains | 16, each within one clock tree | 16 chains (9 core_clk, 1 ring_clk, 3 per lane clock), 25,022 scan flops | floorplan check on the r005 tree database |
| Cells | about 50,000 planned | 156,658 synthesized (RTL of 2a60b85), 160,734 placed (frozen RTL), 174,270 at global route (r006) | r006, r007 |
| REPORT latency (`FIGURE report_cycles`) | <= 26 core cycles | 22 in the bench; before the fix of 5c223ce, 25, 28, 25, 29 from four starts on the routed netlist of r005 and the synthesized netlist of 2a60b85 | signoff bench on 5c223ce; make report-bound |
| North throughput (`FIGURE egress_gbps`) | >= 41.25 Gb/s | 56.4 Gb/s | signoff bench on 5c223ce |
| Coverage, lines and branches | 90% | lines 99.36% (1,876 of 1,888), branches 99.37% (790 of 795), five written exclusions | signoff --only lock,design,bench,coverage,mutants on 1224736 (frozen RTL) |
| Mutants | 85% caught | all 26 of 30 (86.7%), control 18 of 20 (90%); no mutant in brx_rx8b10b (see below); survivors 10, 12, 22, 23, 97 and 109 are not yet answered by a test | same run |
| Bench runs passing | 12 of 12 | 12 of 12 (19 of 19 items) | signoff --only lock,design,bench on 5c223ce |
| Mux switching, routed netlist | no pulse under 1.5515 ns, lane back within 16 cycles | shortest pulse 1.5515 ns; lane back in 13 cycles at 10G, 4 at 1G | make mux-switch on the r005 routed netlist |
| Crossings | every one listed | 23 of 23 items pass on the r005 tree database | signoff --only crossings, d516403 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | LEF, Liberty and SPEF for slow, typical and fast written by flow/views.tcl from the r005 database, one session a corner | r005 database, a765447 |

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
(r005, r006); the four-state reset simulation, the mux switching test and the REPORT bound on netlists;
every clock-domain crossing listed; the hand-off views.

Open, each listed in signoff/pending where the sign-off command judges it:
- No routed database has been through sign-off since r005. Run r006 (RTL of 2a60b85, before the
  REPORT latency fix) is routed with no violation and has GDS, but its sign-off has not run; run
  r007 (frozen RTL) has reached global route with setup and hold met there and waits for
  detailed routing.
- Insertion misses at SS (core_clk 486.5 ps against 350 ps, lanes about 490 ps against 420 ps on
  r006) and core_clk skew misses at SS and FF (111.5 and 93.0 ps); holding the roots at their pins
  took about 60 ps off core_clk and 130 to 160 ps off the lanes, and the tree needs fewer levels.
- The rtl check fails on r005: registers of the final netlist without names, and RTL registers
  without a partner, leave 8,036 registers unmatched.
- The bench draws the start phases of its clocks before it reseeds, so every sign-off bench run
  sees one phase set; the REPORT latency fault showed only at other seeds.
- The REPORT bound has not yet run on a netlist of the frozen RTL.
- The synthesized size is about three times the planned 50,000 cells (runs/r001_first_synthesis.rst).
- CI took about 25 minutes in its last run, over the 20 it aims at.
- Six mutants survive (10, 12, 22, 23, 97, 109): 12, 23 and 97 are argued unreachable, not proved,
  and 10, 22 and 109 have no test yet (for 10, test=first_frame prints LANE_STATUS without
  checking it). brx_rx8b10b is
  kept out of the mutants: Yosys writes its byte packing as a part-select with a negative base,
  which Verilator reads as the whole byte, so the mutant build of that unit loses bytes 1 to 6 of
  every 1G word. This is a limit of the tool chain behind the mutant check, not of the RTL, whose
  source form simulates correctly; no mutant is drawn in the 1G receive unit.
- A BD is still refused when a drain outlasts the next burst and the sync pattern after it
  (seen at a decoder latency of 120 cycles with 64-byte bursts in a debug bench).

## Use

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow) with Yosys and
OpenROAD, Verilator, the ASAP7 platform of the flow, `rumur` for the models, and the machine's
`signoff` command, which is the project's sign-off; only its SIGNOFF PASS is a sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off function checks, the flow through placement, the early sign-off run and the floorplan check |
| `make bench` | `signoff run signoff/brx.toml --only lock,design,bench` |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database under build/flow |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the project's floorplan and scan check on the placed database |
| `make cts`, `make grt`, `make route`, `make finish` | the clock tree, global and detailed routing, and the finishing stage with GDS |
| `make check-floorplan-cts` | the same check with the scan chains, on the tree database |
| `make scan-shift NETLIST=...` | shift through all 16 chains of a netlist |
| `make four-state`, `make mux-switch`, `make report-bound` | the netlist simulations (NETLIST=..., default the routed netlist) |
| `make clock-report` | skew and insertion per domain and line mode, SS and FF, on the routed block |
| `make views` | GDS, LEF, timing models and SPEF per corner, netlist and SDC |
| `make signoff` | the whole sign-off run on the routed block |

build/ is a scratch folder; every result rebuilds from the committed files.
