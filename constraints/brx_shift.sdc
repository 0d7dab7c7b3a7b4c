# Scan shift: scan_clk reaches every scanned register through the test
# clock muxes and the output stages of the glitch-free muxes.

# times in ps, capacitances in fF
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The line clocks keep running the enable synchronizers of the glitch-free
# muxes, which stay out of the chains. Nothing else of theirs is live in
# shift, because scan_mode holds both gates of each mux closed.
create_clock -name pcs10_clk -period 3103 [get_ports pcs10_clk]
create_clock -name pcs1_clk -period 8000 [get_ports pcs1_clk]
set_clock_uncertainty -setup 93.1 [get_clocks pcs10_clk]
set_clock_uncertainty -setup 240 [get_clocks pcs1_clk]
set_clock_uncertainty -hold 8 [get_clocks {pcs10_clk pcs1_clk}]

# scan_mode selects scan_clk at every clock root
set_case_analysis 1 [get_ports scan_mode]
# scan_en selects the scan inputs and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# the resets are held released during a scan test
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n lane_a_rst_n lane_b_rst_n}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chain ports, and every other data port, which the tester drives and
# strobes on scan_clk during shift.
set clocks [get_ports {core_clk pcs10_clk pcs1_clk ring_clk scan_clk}]
set held [get_ports {scan_mode scan_en core_rst_n ring_rst_n lane_a_rst_n lane_b_rst_n}]
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch $clocks $port] < 0 && [lsearch $held $port] < 0} {
    lappend data_inputs $port
  }
}
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Each lane start synchronizer is set asynchronously by its pair's power-up
# hold on pcs10_clk, which keeps running in shift, and releases through its
# own stages on scan_clk, so its set pins keep only a bound, as in the
# functional modes.
set start_sets [get_pins {u_start_a.*/SETN u_start_b.*/SETN}]
set_max_delay 3103 -ignore_clock_latency -to $start_sets
# removal is not checked on the lane start synchronizers' set pins
set_false_path -hold -to $start_sets
