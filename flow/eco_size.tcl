# Setup repair of the ECO by cell sizing and Vt swap alone, on the
# extraction of the source round (make eco6). No net gains or loses a pin,
# so every net keeps its extracted parasitics and the repair times each
# change on them; no placement estimate is made. The rounds that buffered
# (flow/eco.tcl, flow/eco_steps.tcl) timed the nets that they split on an
# estimate that missed the routed wire (r012: +11.0 ps estimated, -28.2 ps
# at sign-off; r013: -17.2 ps estimated, -34.7 ps on the flow's
# extraction), and OpenROAD's own view drifted inside a session after
# buffer moves were undone (r013: -17.2 ps read as -96.5 ps).
#
# Hold is reported at both corners after the repair and left to the shift
# step (flow/eco_shift.tcl), which reads the same extraction.
#
# Not run to the end: the first resize stops OpenROAD 26Q2 with signal 11
# in grt::GlobalRouter::addDirtyNet, on r013 (three attempts; see
# flow/eco_clear.tcl) and on r012, there also with the placement estimate
# made first (BRX_ECO_SIZE_ESTIMATE = 1), as flow/eco.tcl makes it before
# its own resizes, which ran on r012. The cause was not found.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(BRX_ECO_SOURCE)
set results $::env(RESULTS_DIR)
# The fillers and the source round's global route guides go in a session
# of their own (flow/eco_clear.tcl, 6_0_eco_clear.odb).
read_db $results/6_0_eco_clear.odb
read_sdc $source_dir/6_final.sdc
# The wire settings only serve repair's buffer checks (RSZ-0089 without
# them); no net is estimated.
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
# BRX_ECO_SIZE_ESTIMATE = 1 makes the placement estimate first, as
# flow/eco.tcl does, before the extraction replaces it on every net.
if {[info exists ::env(BRX_ECO_SIZE_ESTIMATE)] && $::env(BRX_ECO_SIZE_ESTIMATE)} {
  estimate_parasitics -placement
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}

proc eco_report {label} {
  utl::info FLW 940 [format "%s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d slew pins, %d capacitance pins" \
    $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

source $::env(BRX_FLOW)/clock_cells.tcl
set_dont_touch [brx_clock_nets]
set_dont_touch [get_nets -quiet clknet_sram_*]
set_dont_use $::env(DONT_USE_CELLS)
set delay_cells [get_lib_cells -quiet {*/HB1xp67_ASAP7* */HB2xp67_ASAP7* */HB3xp67_ASAP7* */HB4xp67_ASAP7*}]
if {![llength $delay_cells]} {
  error "no HB delay cells in the loaded libraries"
}
set_dont_use $delay_cells

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
source $::env(BRX_FLOW)/modes.tcl
set net_pins [brx_net_pins $block]
set channel [open $results/6_0_eco_net_pins.tcl w]
puts $channel $net_pins
close $channel

eco_report "before repair"
report_checks -path_delay max -group_path_count 10 -format end
repair_timing -setup -setup_margin $::env(BRX_ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
eco_report "after sizing"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 5 -format end

# no net may have changed its pins
set changed 0
dict for {name pins} [brx_net_pins $block] {
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} {
    incr changed
  }
}
if {$changed} {
  error "sizing changed the pins of $changed nets"
}

# Only resized cells move in legalization.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    continue
  }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

brx_write_setup_budgets [all_registers -data_pins] $results/6_0_eco_setup_budgets.tcl
set channel [open $results/6_0_eco_before.tcl w]
puts $channel $before
close $channel
orfs_write_db $results/6_0_eco_func.odb
