# brx

`brx` is the dual-rate 10G-EPON upstream burst receiver and MPCP engine for four OLT ports. Each
lane takes 64b/66b words at 10.3125 Gb/s or 8b/10b code groups at 1.25 Gb/s, set per lane pair,
finds the burst, loops its FEC codewords through the neighbouring RS(255,223) decoder, checks every
frame's CRC-32 and LLID, and sends good frames north on one 64-bit port at 1 GHz. REPORT frames are
consumed and their queue state goes to the grant allocator; a checker per port times every burst
against its grant schedule. The block is written in SystemVerilog and implemented flat in ASAP7 at
core_clk = 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl stages, with 24 SRAM macros
and about 155,000 cells. It is **not signed off**: the design is placed, not yet routed, and two
of the twelve testbench runs still fail.

![placed layout](doc/images/brx_place.png)

The picture is the placed database of run r003 (commit 306c638): SRAM columns along the north
edge, the central channel for the egress and the allocator interface, the lane logic in the south
band, M7 reserve bands across the full height.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS, placed, ideal clocks | WNS within 5% of the period, 0 at sign-off | -3.6 ps, TNS -13.9 ps | r003, 306c638 |
| Hold at FF | >= 0 | -6.0 ps before any hold repair | r003, 306c638 |
| SLVT share | <= 25% | 12.7% of 158,986 placed cells | r003, 306c638 |
| Starting utilization | 52% | 52.3% at the floorplan with scan flops and taps (48.8% by the synthesized area); 53.2% after placement | r003, 306c638 |
| Die | 2:1 | 385.02 x 192.51 um | r003, 306c638 |
| M7 reserve | one third | 32 bands of 4.0 um on a 12.0 um pitch, 33.2% of M7 | r003, 306c638 |
| Global-route overflow at placement | 0 | 58 (0 in r002) | r003, 306c638 |
| Cells | about 50,000 planned | 170,011 at CORR_OFFSETS 16, 155,515 at 8 | r001 babf50f, r002 77467bc |
| REPORT latency (`FIGURE report_cycles`) | <= 26 core cycles | 26 | signoff bench run on db7958f, workload run |
| North throughput (`FIGURE egress_gbps`) | >= 41.25 Gb/s | 55.44 Gb/s | signoff bench run on db7958f, workload run |
| Bench runs passing | 12 of 12 | 10 of 12 (reset_alone and reset_all fail) | signoff bench run on db7958f |
| Skew, insertion delay, IR drop, routing, DRC, LVS | see the specification | not run: no clock tree or routing yet | |

Every figure comes from the run record named in runs/.

## What is closed and what is open

Closed: the specification, interface and review table (doc/); the Murphi models of the allocator
handshakes and of the table read-modify-write pipeline (`make model`); the full RTL at full size;
the reference model and the twelve-run testbench; constraints per mode; synthesis, floorplan,
power grid and placement of the full design.

Open, each listed in signoff/pending:
- Two bench runs fail (reset_alone, reset_all); signoff/pending gives each first mismatch.
- The 1G path keeps writing a frame's data words after an error, so a 1G REPORT hit by a code
  violation can still pass its byte-64 verdict when its CRC is good; no bench run covers it. Mutants and coverage are not run yet, because they need a passing bench.
- The synthesized size is about three times the planned 50,000 cells at either CORR_OFFSETS
  setting (runs/r001_first_synthesis.rst gives the unit breakdown).
- The floorplan check fails on 1,981 scan flops whose scan enable is not on scan_en.
- CI takes about 34 minutes, over the 20 it aims at.
- Scan stitching, clock trees, routing, GDS and the whole sign-off run have not been done.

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

build/ is a scratch folder; every result rebuilds from the committed files.
