# Shift hold of the ECO. OpenSTA here cannot hold the shift and functional
# constraints in one session, so the functional repair writes each register
# pin's setup slack, and this session puts delay cells in front of the pins
# that fail hold in shift, charged against that slack. The nets on every new,
# resized or moved cell of both steps then lose their wires for the route.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(BRX_ECO_SOURCE)
read_db $::env(RESULTS_DIR)/6_0_eco_func.odb
set ::clock_tree_built 1
read_sdc $::env(BRX_CONSTRAINTS)/brx_shift.sdc
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}

source $::env(BRX_FLOW)/clock_cells.tcl
set_dont_touch [brx_clock_nets]
set_dont_touch [get_nets -quiet clknet_sram_*]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(BRX_FLOW)/modes.tcl
set channel [open $::env(RESULTS_DIR)/6_0_eco_setup_budgets.tcl]
set budgets [read $channel]
close $channel
set channel [open $::env(RESULTS_DIR)/6_0_eco_before.tcl]
set before [read $channel]
close $channel

utl::info FLW 943 [format "Shift before repair: hold %.1f ps." [worst_slack -min]]
set margin $::env(BRX_ECO_HOLD_MARGIN)
set endpoints [brx_shift_hold_endpoints $margin 1]
lassign [brx_endpoint_hold $endpoints $budgets $margin brx_eco_shift_hold] cells skipped
utl::info FLW 944 [format "Shift hold: %d delay cells on %d register pins, %d pins without setup budget." \
  $cells [llength $endpoints] [llength $skipped]]
foreach name $skipped {
  utl::warn FLW 945 "Shift hold: no setup budget left at $name."
}

# only new and resized cells move in legalization
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    continue
  }
  if { [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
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
utl::info FLW 946 [format "Shift after repair: hold %.1f ps." [worst_slack -min]]

# wires of every net on a new, resized or moved cell are rebuilt
set changed 0
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set dirty [$net getName] $net
    }
  }
}
# and of every net whose pins changed without a cell changing (pin swaps,
# loads moved to a clone)
set channel [open $::env(RESULTS_DIR)/6_0_eco_net_pins.tcl]
set pins_before [read $channel]
close $channel
set moved_pins 0
dict for {name pins} [brx_net_pins $block] {
  if { [dict exists $dirty $name] } {
    continue
  }
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
    dict set dirty $name [$block findNet $name]
    incr moved_pins
  }
}
utl::info FLW 953 "ECO: $moved_pins nets changed their pins on unchanged cells."
set rewired 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
utl::info FLW 941 "ECO: $changed cells new, resized or moved; wires of $rewired nets removed."

orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
