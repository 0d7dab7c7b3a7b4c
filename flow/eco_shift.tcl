# Shift hold of the ECO. OpenSTA here cannot hold the shift and functional
# constraints in one session, so the functional repair writes each register
# pin's setup slack, and this step puts delay cells in front of the pins
# that fail hold in shift, charged against that slack. The nets on every new,
# resized or moved cell of both steps then lose their wires for the route.
#
# The step runs once for each corner, in a session of its own with only that
# corner loaded (BRX_ECO_SHIFT_STEP, with CORNERS set to the same corner):
# fast first, from 6_0_eco_func.odb, then slow, which opens the nets and
# writes 6_0_eco.odb. The mode's port budgets count from the register whose
# clock arrival lies nearest the mean, and sign-off picks it in each corner
# on its own, after the parasitics: with both corners loaded and the
# constraints read before the parasitics, the ECO of r010 timed the shift
# inputs from another register than sign-off did, and read +10.0 ps where
# sign-off read -10.0 ps at FF. BRX_ECO_SHIFT_STEP = both repeats that
# single session of the first two rounds (r009, r010), so that they rebuild.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set step $::env(BRX_ECO_SHIFT_STEP)
if {$step eq "both"} {
  if {$::env(CORNERS) ne "slow fast"} {
    error "BRX_ECO_SHIFT_STEP both needs CORNERS slow fast, not $::env(CORNERS)"
  }
} elseif {$step ni {fast slow} || $::env(CORNERS) ne $step} {
  error "BRX_ECO_SHIFT_STEP ($step) must be both, fast or slow, and fast or slow equal CORNERS ($::env(CORNERS))"
}
set source_dir $::env(BRX_ECO_SOURCE)
if {$step eq "both"} {
  read_db $::env(RESULTS_DIR)/6_0_eco_func.odb
  set ::clock_tree_built 1
  read_sdc $::env(BRX_CONSTRAINTS)/brx_shift.sdc
  source $::env(LAYER_PARASITICS_FILE)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source_dir/6_final.spef
  }
} else {
  if {$step eq "fast"} {
    read_db $::env(RESULTS_DIR)/6_0_eco_func.odb
  } else {
    read_db $::env(RESULTS_DIR)/6_0_eco_shift_fast.odb
  }
  source $::env(LAYER_PARASITICS_FILE)
  source $::env(BRX_FLOW)/modes.tcl
  brx_eco_wire_scale
  estimate_parasitics -placement
  # With BRX_ECO_REESTIMATE, the nets that the functional repair changed
  # keep the estimate (flow/eco.tcl).
  if {[info exists ::env(BRX_ECO_REESTIMATE)] && $::env(BRX_ECO_REESTIMATE)} {
    read_spef -corner $step $::env(RESULTS_DIR)/6_0_eco_kept.spef
  } else {
    read_spef -corner $step $source_dir/6_final.spef
  }
  set ::clock_tree_built 1
  # The shift constraints hold scan_en at 1, which opens every lane clock
  # gate through its test enable, and the timer passes no rising edge
  # through a clock gate whose test enable is held at 1: the registers
  # behind the lane gates then have no scan_clk arrival, so their shift hold
  # is not timed here, and the mean clock arrival that the port budgets
  # count from leaves them out, while sign-off times them. With
  # BRX_ECO_SHIFT_GATES, each clock gate's test enable is held at 0 by a
  # case of its own, before the constraints are read, so that the edge
  # passes every gate (as in flow/eco_scan_clock.tcl and the clock report).
  # The rounds up to the fifteenth run without it.
  if {[info exists ::env(BRX_ECO_SHIFT_GATES)] && $::env(BRX_ECO_SHIFT_GATES)} {
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ICGx* [[$inst getMaster] getName]]} {
        set_case_analysis 0 [get_pins [$inst getName]/SE]
        incr gates
      }
    }
    if {!$gates} {
      error "BRX_ECO_SHIFT_GATES: no clock gate found"
    }
    utl::info FLW 999 "Shift: test enables of $gates clock gates held at 0."
  }
  read_sdc $::env(BRX_CONSTRAINTS)/brx_shift.sdc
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

utl::info FLW 943 [format "Shift before repair, %s corner: hold %.1f ps." $step [worst_slack -min]]
report_checks -path_delay min -group_path_count 5 -format end
set margin $::env(BRX_ECO_HOLD_MARGIN)
set endpoints [brx_shift_hold_endpoints $margin 1]
# With the test enables held at 0, the clock gates' enable pins get a gating
# check that sign-off, with the test enables at 1, does not make: they are
# no shift endpoints.
proc brx_shift_not_gate {pins} {
  set kept {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string first / $name] >= 0
        && [string match ICGx* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend kept $pin
  }
  return $kept
}
if {[info exists ::env(BRX_ECO_SHIFT_GATES)] && $::env(BRX_ECO_SHIFT_GATES)} {
  set endpoints [brx_shift_not_gate $endpoints]
}
# The setup budgets are slow-corner slack; at the fast corner a delay cell
# takes about half of its slow-corner delay.
set scale [expr {$step eq "fast" ? 2.0 : 1.0}]
set prefix [expr {$step eq "both" ? "brx_eco_shift_hold" : "brx_eco_shift_hold_$step"}]
lassign [brx_endpoint_hold $endpoints $budgets $margin $prefix $scale] cells skipped
utl::info FLW 944 [format "Shift hold: %d delay cells on %d register pins, %d pins without setup budget." \
  $cells [llength $endpoints] [llength $skipped]]

# Register pins that the data inputs reach get BRX_ECO_SHIFT_INPUT_MARGIN.
# Their budget counts from the register nearest the mean clock arrival, and
# sign-off's choice of that register put the inputs 11.9 ps earlier at FF
# than this session's (r010: mpcp_time_q[9] -10.0 ps at sign-off, +1.1 ps
# here).
if {[info exists ::env(BRX_ECO_SHIFT_INPUT_MARGIN)] && $::env(BRX_ECO_SHIFT_INPUT_MARGIN) > $margin} {
  set input_margin $::env(BRX_ECO_SHIFT_INPUT_MARGIN)
  set input_endpoints {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -slack_max $input_margin \
    -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {[string first / [get_full_name $pin]] >= 0 && [lsearch -exact $input_endpoints $pin] < 0} {
      lappend input_endpoints $pin
    }
  }
  if {[info exists ::env(BRX_ECO_SHIFT_GATES)] && $::env(BRX_ECO_SHIFT_GATES)} {
    set input_endpoints [brx_shift_not_gate $input_endpoints]
  }
  lassign [brx_endpoint_hold $input_endpoints $budgets $input_margin ${prefix}_input $scale] input_cells input_skipped
  utl::info FLW 947 [format "Shift hold from inputs: %d delay cells on %d register pins to %.0f ps, %d pins without setup budget." \
    $input_cells [llength $input_endpoints] $input_margin [llength $input_skipped]]
  set skipped [concat $skipped $input_skipped]
}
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
utl::info FLW 946 [format "Shift after repair, %s corner: hold %.1f ps." $step [worst_slack -min]]
if {$step eq "fast"} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_shift_fast.odb
  exit
}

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
