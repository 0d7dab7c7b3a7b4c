# brx

`brx` is the dual-rate 10G-EPON upstream burst receiver and MPCP engine for four OLT ports. Each
lane takes 64b/66b words at 10.3125 Gb/s or 8b/10b code groups at 1.25 Gb/s, set per lane pair,
finds the burst, loops its FEC codewords through the neighbouring RS(255,223) decoder, checks every
frame's CRC-32 and LLID, and sends good frames north on one 64-bit port at 1 GHz. REPORT frames are
consumed and their queue state goes to the grant allocator; a checker per port times every burst
against its grant schedule. The block is written in SystemVerilog and implemented flat in ASAP7 at
core_clk = 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl stages, with 24 SRAM macros
and about 155,000 cells. It is **not signed off**: the first pass reached a routed database and GDS with no router
violation (run r005), and its whole sign-off run (r005) passes layout, DRC, LVS, equivalence and crossings but
misses setup, hold, slew, skew and insertion; every miss is in signoff/pending.

![layout after the clock tree](doc/images/brx_cts.png)

The picture is the database of run r005 after the clock tree (commit 3c3668e, RTL of e538703):
SRAM columns along the north edge, the central channel for the egress and the allocator
interface, the lane logic in the south band, M5 to M7 supply straps and the M7 reserve bands
across the full height.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS, after the tree | 0 at sign-off | +1.1 ps with placement parasitics; -243.8 ps, TNS -60.5 ns with global-route parasitics | r005, 3c3668e |
| Hold at FF and SS, after the tree | >= 0 | -69.0 ps at global route (core_clk); the lane start set pins at -108 ps are now a bounded crossing (e6330cf) | r005, 3c3668e |
| Global-route overflow | 0 | 0 | r005, 3c3668e |
| Detailed-route violations | 0 | 0, 1,484,755 um of wire | r005, 3c3668e |
| Setup at SS, routed, extracted | >= 0 | -240.7 ps, 1,028 endpoints | r005 sign-off, 4acd145 |
| Hold at FF, routed, extracted | >= 0 | -57.9 ps, 328 endpoints | r005 sign-off, 4acd145 |
| Skew / insertion at SS, routed | 80 ps; 350 ps core_clk, 420 ps through each mux | core_clk 187.1 / 545.8 ps, lane_clk_a 73.5 / 650.7 ps, lane_clk_b 91.2 / 617.2 ps | make clock-report on r005 |
| IR drop, power, routing, DRC, LVS | see the specification | pass | r005 sign-off, 4acd145 |
| Scan shift, four-state, routed netlist | pass | both pass | r005 |
| Skew per domain | <= 80 ps | not measured on the routed block; 25.6 to 80.6 ps at SS on a trial tree with placement parasitics | trial for scripts/clock_report.tcl, 829be0d |
| Insertion, core_clk | <= 350 ps | not measured on the routed block; 442 ps at SS on the trial tree | same |
| Insertion through each mux | <= 420 ps | not measured on the routed block; 629 to 671 ps at SS on the trial tree | same |
| SLVT share | <= 25% | 12.2% of 171,068 cells after the tree | r005, 3c3668e |
| Starting utilization | 52% | 52.3% at the floorplan; 55.3% after the tree | r003 306c638, r005 3c3668e |
| Die | 2:1 | 385.02 x 192.51 um | r003, 306c638 |
| M7 reserve | one third | 32 bands of 4.0 um on a 12.0 um pitch, 33.2% of M7 | r005, 3c3668e |
| Scan chains | 16, each within one clock tree | 16 chains (9 core_clk of 1,711 or 1,712, 1 ring_clk of 576, 3 per lane clock of 1,507 or 1,508), 25,022 scan flops | floorplan check on the r005 tree database |
| Cells | about 50,000 planned | 155,423 synthesized at CORR_OFFSETS 8, 171,068 after the tree | r005, 3c3668e |
| REPORT latency (`FIGURE report_cycles`) | <= 26 core cycles | 26 (RTL bench); 26, 26, 26, 25 on the synthesized netlist from four starts | signoff bench on db7958f; make report-bound on the e538703 netlist |
| North throughput (`FIGURE egress_gbps`) | >= 41.25 Gb/s | 55.44 Gb/s | signoff bench on db7958f |
| Bench runs passing | 12 of 12 | 12 of 12; FIGURE egress_gbps 55.97, report_cycles 25 | signoff --only lock,design,bench on 51646ed |
| Mux switching, netlist | no pulse under 1.5515 ns, lane back within 16 cycles | shortest pulse 1.5515 ns; lane back in 13 cycles at 10G, 4 at 1G | make mux-switch on the e538703 netlist |
| Crossings | every one listed | 23 of 23 items pass on the r005 tree database | signoff --only crossings, d516403 |

Every figure comes from the run record named in runs/.

## What is closed and what is open

Closed: the specification, interface and review table (doc/); the Murphi models (`make model`);
the full RTL at full size; the reference model and the twelve-run testbench; constraints per mode;
synthesis, floorplan, power grid and placement of the full design; 16 scan chains stitched by
location with a shift simulation (`make scan-shift`); the clock tree with the SRAM clock pins on
the register tree; lane input hold by delay cells; global routing with no overflow; the
four-state reset simulation, the mux switching test and the REPORT bound on netlists; every
clock-domain crossing listed.

Open, each listed in signoff/pending where the sign-off command judges it:
- Coverage and mutants are not measured yet on the RTL of 51646ed, whose bench passes, so
  neither is in CI; the routed database of r005 still has the older RTL of e538703.
- RTL freeze is not declared, because the whole sign-off run of r005 has not finished.
- A 1G lane that sees only idles after synchronizing stays in burst, so step 2 of the rate change
  can wait forever; found by the mux switching test, which sends invalid code groups first.
- A BD is still refused when a drain outlasts the next burst and the sync pattern after it
  (seen at a decoder latency of 120 cycles with 64-byte bursts in a debug bench).
- Setup at global route misses by 243.8 ps on core_clk, and insertion misses at SS on the trial
  tree (the tree builder moves the mux output cells and test clock muxes to their sinks' centre).
- The synthesized size is about three times the planned 50,000 cells (runs/r001_first_synthesis.rst).
- CI took about 34 minutes in its last trial, over the 20 it aims at; the function checks now run
  beside the flow.
- The hand-off views have not been built. The mux switching test failed on the routed netlist,
  cause not read. The rtl check fails on r005, not diagnosed.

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
