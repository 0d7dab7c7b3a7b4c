# One constraint set for synthesis, placement, the tree and repair in all
# three modes at once. scan_mode and scan_en are left free, so the shift
# paths get hold repair along with the functional ones. Sign-off reads the
# mode sets instead.
set constraints constraints
if {[info exists ::env(BRX_CONSTRAINTS)]} {
  set constraints $::env(BRX_CONSTRAINTS)
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Read again after the tree, the port budgets move from the ideal clock edge
# to a register near the mean arrival. OpenSTA keeps a delay with a reference
# pin beside one without, so the first reading's budgets are removed first.
if {$tree_built} {
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
}

source $constraints/brx_clocks.sdc

# shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Before the tree both line clocks pass each mux as themselves. Two
# generated clocks on one mux output stop the tree builder, so the lane
# clocks of both rates are created only once the tree is built.
if {$tree_built} {
  foreach {pair mux} {a u_mux_a b u_mux_b} {
    create_generated_clock -name lane_clk_${pair} -source [get_ports pcs10_clk] \
      -master_clock pcs10_clk -combinational [brx_mux_output $mux]
    create_generated_clock -name lane_clk_${pair}_1g -source [get_ports pcs1_clk] \
      -master_clock pcs1_clk -combinational -add [brx_mux_output $mux]
  }
  set_clock_uncertainty -setup 93.1 [get_clocks {lane_clk_a lane_clk_b}]
  set_clock_uncertainty -setup 240 [get_clocks {lane_clk_a_1g lane_clk_b_1g}]
  set_clock_uncertainty -hold 8 [get_clocks lane_clk_*]
  set_propagated_clock [all_clocks]
  set pair_clocks {a {lane_clk_a lane_clk_a_1g} b {lane_clk_b lane_clk_b_1g}}
  set line_10g [get_clocks {pcs10_clk lane_clk_a lane_clk_b}]
  set line_1g [get_clocks {pcs1_clk lane_clk_a_1g lane_clk_b_1g}]
} else {
  set pair_clocks {a {pcs10_clk pcs1_clk} b {pcs10_clk pcs1_clk}}
  set line_10g [get_clocks pcs10_clk]
  set line_1g [get_clocks pcs1_clk]
}

# Only one rate runs in a pair at a time, and the shift clock replaces every
# functional clock. The few crossings between the two line clocks inside the
# muxes lose their bound here and keep it in the sign-off modes.
# These are false paths rather than clock groups, because this OpenSTA
# ignores clock groups that are read again after timing has run, as they are
# after the tree.
proc brx_exclusive {first second} {
  set_false_path -from $first -to $second
  set_false_path -from $second -to $first
}
brx_exclusive $line_10g $line_1g
brx_exclusive [get_clocks scan_clk] [concat [get_clocks {core_clk ring_clk}] $line_10g $line_1g]

# south lane inputs at both rates, timed to the source clock at the pin
set_input_delay -clock pcs10_clk -max 1400 [get_ports lane*_data*]
set_input_delay -clock pcs10_clk -min 150 [get_ports lane*_data*]
set_input_delay -clock pcs1_clk -max 3600 -add_delay [get_ports lane*_data*]
set_input_delay -clock pcs1_clk -min 150 -add_delay [get_ports lane*_data*]

source $constraints/brx_interfaces.sdc
source $constraints/brx_crossings.sdc

# With scan_mode free, its bound would follow the clock selects into every
# clock pin. Those paths are cut at the select pins, which the sign-off
# modes hold by case analysis.
set_false_path -through [dict keys [brx_scan_clock_selects]]

# Scan ports, after the tree from the mean arrival of scan_clk as in the
# shift mode. scan_en is held in every sign-off mode, so it keeps only a
# setup bound here. Without the hold cut, repair delays its whole tree.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_en]
