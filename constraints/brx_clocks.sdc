# times in ps, capacitances in fF

# source clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name pcs10_clk -period 3103 [get_ports pcs10_clk]
create_clock -name pcs1_clk -period 8000 [get_ports pcs1_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# setup uncertainty is 3% of each period
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 93.1 [get_clocks pcs10_clk]
set_clock_uncertainty -setup 240 [get_clocks pcs1_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk pcs10_clk pcs1_clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so their own
# delays carry twice the derate of the kit cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

# The glitch-free muxes and the clock gates in them are kit cells. A rate
# select finds the gate of one source in a mux, and the lane clock is created
# on the output pin of the mux's output stage.
proc brx_mux_gate_enable {mux source} {
  foreach gate [get_cells -filter "ref_name =~ ICG*" $mux.*] {
    set gate [get_full_name $gate]
    foreach root [get_fanin -to [get_pins $gate/CLK] -startpoints_only -flat] {
      if {[get_full_name $root] eq $source} {
        return [get_pins $gate/ENA]
      }
    }
  }
  error "no clock gate in $mux is fed from $source"
}

proc brx_mux_output {mux} {
  set stage [get_cells -filter "ref_name =~ AO211*" $mux.*]
  if {[llength $stage] != 1} {
    error "$mux must have exactly one output stage"
  }
  return [get_pins -of_objects $stage -filter "direction == output"]
}

# The select pins of the clock root muxes that scan_mode drives, each with
# its functional value: 1 where scan_mode arrives inverted, else 0.
proc brx_scan_clock_selects {} {
  set selects {}
  set stages [get_cells -filter "ref_name =~ AO22* || ref_name =~ AO211*" \
    {u_core_clk_mux.* u_ring_clk_mux.* u_mux_a.* u_mux_b.*}]
  foreach pin [get_pins -of_objects $stages -filter "direction == input"] {
    set roots {}
    foreach root [get_fanin -to $pin -flat -startpoints_only] {
      lappend roots [get_full_name $root]
    }
    if {[lsearch -exact $roots scan_mode] < 0} {
      continue
    }
    set inverters 0
    foreach cell [get_fanin -to $pin -flat -only_cells] {
      if {[string match INV* [get_property $cell ref_name]]} {
        incr inverters
      }
    }
    lappend selects $pin [expr {$inverters % 2}]
  }
  return $selects
}
