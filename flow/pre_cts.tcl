# scan chains by location, before the tree so that it sees the final loads
source $::env(BRX_FLOW)/scan_stitch.tcl

# The tree is routed on M5 and above, so its wires are estimated on M5
# rather than with the platform's average clock wire.
set_wire_rc -clock -layer M5

# The tree builder buffers the nets that the clock cells drive, so they are
# released for it and held again before repair.
source $::env(BRX_FLOW)/clock_cells.tcl
unset_dont_touch [brx_clock_nets]
source $::env(BRX_FLOW)/clock_roots.tcl

# SRAM clock pins join the register tree after it is built
source $::env(BRX_FLOW)/sram_clock.tcl
brx_sram_clock_detach
