# Crossings between the asynchronous clocks. Each one passes a two-flop
# synchronizer, a Gray-coded FIFO pointer, a toggle handshake or a
# configuration word that is held while it is read, so its delay is bounded
# to one period of the faster clock and hold is not checked across it.
set lane_clocks [get_clocks [concat [dict get $pair_clocks a] [dict get $pair_clocks b]]]

# lane to core: FIFO write pointer, flush handshake, burst status
set_max_delay 1000 -ignore_clock_latency -from $lane_clocks -to [get_clocks core_clk]
# hold is not checked on the line to core crossing
set_false_path -hold -from $lane_clocks -to [get_clocks core_clk]

# core to lane: FIFO read pointer, flush acknowledge, grant window end
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clocks
# hold is not checked on the core to line crossing
set_false_path -hold -from [get_clocks core_clk] -to $lane_clocks

# ring to lane: lane enables through a synchronizer, patterns and thresholds
# held static while the lane is disabled
set_max_delay 3103 -ignore_clock_latency -from [get_clocks ring_clk] -to $lane_clocks
# hold is not checked on the ring to line crossing
set_false_path -hold -from [get_clocks ring_clk] -to $lane_clocks

# lane to ring: lock and burst status through a synchronizer
set_max_delay 3103 -ignore_clock_latency -from $lane_clocks -to [get_clocks ring_clk]
# hold is not checked on the line to ring crossing
set_false_path -hold -from $lane_clocks -to [get_clocks ring_clk]

# ring to core: table access request toggle and its held data
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# hold is not checked on the ring to core crossing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring: acknowledge toggle, read data and counters held for it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# hold is not checked on the core to ring crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ring to the mux enable synchronizers: the rate selects, changed only while
# the pair is disabled
set_max_delay 3103 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {pcs10_clk pcs1_clk}]
# hold is not checked on the rate select crossing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {pcs10_clk pcs1_clk}]

# between the line clocks: the enable handshake inside each glitch-free mux
set_max_delay 3103 -ignore_clock_latency -from [get_clocks pcs10_clk] -to [get_clocks pcs1_clk]
# hold is not checked on the mux enable handshake
set_false_path -hold -from [get_clocks pcs10_clk] -to [get_clocks pcs1_clk]
set_max_delay 3103 -ignore_clock_latency -from [get_clocks pcs1_clk] -to [get_clocks pcs10_clk]
# hold is not checked on the mux enable handshake
set_false_path -hold -from [get_clocks pcs1_clk] -to [get_clocks pcs10_clk]

# Each lane start synchronizer is set asynchronously by its pair's power-up
# hold on pcs10_clk and releases through its own two stages on the lane
# clock, at either rate, so its set pins keep only a bound.
set start_sets [get_pins {u_start_a.*/SETN u_start_b.*/SETN}]
set_max_delay 3103 -ignore_clock_latency -to $start_sets
# removal is not checked on the lane start synchronizers' set pins
set_false_path -hold -to $start_sets

# Asynchronous inputs. The four resets reach only reset synchronizers, and
# scan_mode is held static in the functional modes.
set async_inputs [get_ports {core_rst_n ring_rst_n lane_a_rst_n lane_b_rst_n scan_mode}]
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
# hold is not checked on the asynchronous inputs
set_false_path -hold -from $async_inputs
