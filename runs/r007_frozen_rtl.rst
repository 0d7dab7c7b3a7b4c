=====================================
r007: the frozen RTL through the flow
=====================================

Run r007 takes the frozen RTL of commit 5c223ce (documents in 49b8984) from
a clean synthesis through the flow of run r006 (commit a765447), in its own
build folder, on 8 threads a stage, beside the detailed routing of r006.

Placement
---------

With placement parasitics and ideal clocks, setup at SS reads -5.4 ps on
core_clk (TNS -13.4 ps) and hold at FF -10.4 ps. The block has 160,734 cells,
53.4% of the core, with SLVT at 13.5% of the cells.

Tree stage
----------

The roots were held at their pins, as in r006. Setup repair took 256
violating endpoints to none (+0.003 ps) in 175 s. The lane input procedure
placed 826 delay cells and hold repair 5,288 buffers in 850 s, ending at
4.4 ps at FF against the 15 ps margin (RSZ-0064). The shift hold step put two
delay cells on the scan inputs and left 25.4 ps.

Global route
------------

Global routing took 9 minutes and ended with no overflow (1,859,985 um).
With global-route parasitics setup read -285.9 ps at SS (TNS -94.4 ns, 1,138
endpoints). repair_design fixed 641 slew and 4 capacitance violations with
1,197 buffers and 196 resized cells in 1,114 s, and repair_timing brought
setup to +0.370 ps with no violating endpoint. Hold repair then took 1,066
endpoints at FF to 15.0 ps at worst with 272 buffers. The stage took 68
minutes and its database, 5_1_grt.odb, waits for detailed routing, which did
not fit in this session beside that of run r006.
