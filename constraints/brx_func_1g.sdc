# Both lane pairs at 1G.
set constraints [file dirname [info script]]
source $constraints/brx_clocks.sdc

# The rate select is a ring register behind the mux's enable synchronizer,
# so it is applied where it takes effect: the pcs10_clk gate of each mux is
# held closed.
set_case_analysis 0 [brx_mux_gate_enable u_mux_a pcs10_clk]
# the pcs10_clk gate of pair B is held closed
set_case_analysis 0 [brx_mux_gate_enable u_mux_b pcs10_clk]

# scan enables are low in functional operation
set_case_analysis 0 [get_ports scan_en]
# the shift clock and the scan inputs are stopped in functional operation
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

# scan_mode picks the clock at every clock root. Those select pins are held
# in their functional state, and scan_mode's other loads, the gate enables
# of the glitch-free muxes, are bounded as a static asynchronous input.
foreach {pin value} [brx_scan_clock_selects] {
  # a clock root's select held functional
  set_case_analysis $value $pin
}

# lane pair clocks, generated at the output stage of each mux
create_generated_clock -name lane_clk_a -source [get_ports pcs1_clk] \
  -master_clock pcs1_clk -combinational [brx_mux_output u_mux_a]
# lane clock of pair B at its mux output
create_generated_clock -name lane_clk_b -source [get_ports pcs1_clk] \
  -master_clock pcs1_clk -combinational [brx_mux_output u_mux_b]
set_clock_uncertainty -setup 240 [get_clocks {lane_clk_a lane_clk_b}]
set_clock_uncertainty -hold 8 [get_clocks {lane_clk_a lane_clk_b}]
set pair_clocks {a lane_clk_a b lane_clk_b}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# south lane inputs, timed to pcs1_clk at the pin
set_input_delay -clock pcs1_clk -max 3600 [get_ports lane*_data*]
set_input_delay -clock pcs1_clk -min 150 [get_ports lane*_data*]

source $constraints/brx_interfaces.sdc
source $constraints/brx_crossings.sdc

# Each scan_out carries the last register of its chain, which the tester
# strobes only in shift. In functional operation the port has no receiver,
# so it keeps only a bound, like an asynchronous output.
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
# hold is not checked on scan_out in functional operation
set_false_path -hold -to [get_ports scan_out*]
