# brx

`brx` is the dual-rate 10G-EPON upstream burst receiver and MPCP engine for four OLT ports. Each
lane takes 64b/66b words at 10.3125 Gb/s or 8b/10b code groups at 1.25 Gb/s, set per lane pair,
finds the burst, loops its FEC codewords through the neighbouring RS(255,223) decoder, checks every
frame's CRC-32 and LLID, and sends good frames north on one 64-bit port at 1 GHz. REPORT frames are
consumed and their queue state goes to the grant allocator; a checker per port times every burst
against its grant schedule. The block is written in SystemVerilog and implemented flat in ASAP7 at
core_clk = 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl stages, with 24 SRAM macros
and about 155,000 cells. It is **not signed off**: the design is placed, not yet routed, and the
testbench does not pass yet.

![placed layout](doc/images/brx_place.png)

The picture is the placed database of run r002 (commit 77467bc RTL): SRAM columns along the north
edge, the central channel for the egress and the allocator interface, the lane logic in the south
band, M7 reserve bands across the full height.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS, placed, ideal clocks | WNS >= -50 ps (issue target), 0 at sign-off | -3.7 ps, TNS -15.8 ps | r002, 77467bc |
| Hold at FF | >= 0 | -7.8 ps before any hold repair | r002, 77467bc |
| SLVT share | <= 25% | 12.9% of 160,097 placed cells | r002, 77467bc |
| Starting utilization | 52% | 51.9% from the synthesized area; 55.7% after placement | r002, 77467bc |
| Die | 2:1 | 371.52 x 187.92 um in r002; the committed configuration gives 385.02 x 192.51 um | r002, 77467bc |
| M7 reserve | one third | 31 bands of 4.0 um on a 12.0 um pitch, 33.4% of M7 | r002, 77467bc |
| Global-route overflow at placement | 0 | 0 | r002, 77467bc |
| Cells | about 50,000 planned | 170,011 at CORR_OFFSETS 16, 155,515 at 8 | r001 babf50f, r002 77467bc |
| REPORT latency | <= 26 core cycles | not measured: the workload run fails | bench |
| North throughput | >= 41.25 Gb/s | not measured: the workload run fails | bench |
| Skew, insertion delay, IR drop, routing, DRC, LVS | see the specification | not run: no clock tree or routing yet | |

Every figure comes from the run record named in runs/.

## What is closed and what is open

Closed: the specification, interface and review table (doc/); the Murphi models of the allocator
handshakes and of the table read-modify-write pipeline (`make model`); the full RTL at full size;
the reference model and the twelve-run testbench; constraints per mode; synthesis, floorplan,
power grid and placement of the full design.

Open, each listed in signoff/pending:
- The testbench does not pass. Its runs find faults in the lane's burst start at 10G and in the
  handling of missed bursts, which are being fixed; mutants and coverage wait for a passing bench.
- The synthesized size is about three times the planned 50,000 cells at either CORR_OFFSETS
  setting (runs/r001_first_synthesis.rst gives the unit breakdown).
- The floorplan check fails on scan flops whose scan enable is not on scan_en and on the
  utilization after placement.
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
