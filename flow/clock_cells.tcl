# The nets driven by the kit cells of the clock wrappers: glitch-free muxes,
# test clock muxes and clock gates. Repair must neither buffer them nor
# clone their drivers, because the lane clocks are defined on the mux
# outputs and the tree builder owns these nets.
proc brx_clock_nets {} {
  set cells [get_cells {u_mux_?.u_gate* u_mux_?.u_out u_*_clk_mux.u_mux u_lane?.u_*_gate.u_icg}]
  return [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
}
