source $::env(BRX_FLOW)/macros.tcl
source $::env(BRX_FLOW)/pins.tcl
