# Port budgets of the west, north and east edges. The clock list of each lane
# pair (pair_clocks) is set by the file that creates the lane clocks. The
# south inputs are timed there too, because they count from the pin.

# Drivers and loads. The hand-off timing models are written without the
# driving cell, which would otherwise be counted into every arc.
if {![info exists ::brx_timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# West: codeword ports of each pair, on the pair's lane clock. Where a pair
# has a clock for each rate, the first one replaces any earlier budget and
# the second is added to it.
foreach {pair clocks} $pair_clocks {
  set add {}
  foreach clock $clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 1400 {*}$add [get_ports cw${pair}_in_*]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports cw${pair}_in_*]
    set_output_delay {*}$outside -max 1550 {*}$add [get_ports cw${pair}_out_*]
    set_output_delay {*}$outside -min 0 -add_delay [get_ports cw${pair}_out_*]
    set add -add_delay
  }
}

# north: packet buffer
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 500 [get_ports pb_credit]
set_input_delay {*}$outside -min 0 [get_ports pb_credit]
set_output_delay {*}$outside -max 450 [get_ports -filter "direction == output" pb_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" pb_*]

# north: grant allocator
set_input_delay {*}$outside -max 550 [get_ports -filter "direction == input" alc_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" alc_*]
set_output_delay {*}$outside -max 550 [get_ports -filter "direction == output" alc_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" alc_*]

# east: MPCP time
set_input_delay {*}$outside -max 400 [get_ports mpcp_time*]
set_input_delay {*}$outside -min 0 [get_ports mpcp_time*]

# east: register ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 2000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]
