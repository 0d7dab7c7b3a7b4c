# Timing and slew ECO on the routed block, second step (after the clock
# moves of eco_clock.tcl): functional repair on the extracted parasitics of
# the finishing stage. Every cell that repair
# leaves untouched keeps its place. eco_shift.tcl adds the shift hold cells
# and opens the changed nets, and eco_route.tcl routes them.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(BRX_ECO_SOURCE)
# the routed block after the clock moves of eco_clock.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_clock.odb
# Fillers go before the parasitics are estimated: removed later, they leave
# the estimator with changes that it has not seen, and repair stops with
# EST-0104 (r012's first attempt, on a database with its fillers).
remove_fillers
read_sdc $source_dir/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Extracted parasitics for both corners. The placement estimate comes
# first, so that it sets the source from which repair estimates every net
# that it creates or changes; the extraction then replaces it on every net
# that has wires. Without it (r009, r010) repair timed new nets without any
# wire: two HB1 delay cells that design repair used as repeaters on a 40 um
# net read 232 ps at sign-off, on a path that the ECO judged met.
# BRX_ECO_ESTIMATE = 0 repeats the first two rounds (r009, r010), without
# the estimate and with the delay cells free for every repair.
set estimate [expr {![info exists ::env(BRX_ECO_ESTIMATE)] || $::env(BRX_ECO_ESTIMATE)}]
if {$estimate} {
  estimate_parasitics -placement
}
# With BRX_ECO_IR_ESTIMATE = 1, the nets on the clock buffers that the IR
# step (flow/eco_ir.tcl) moved, whose wires it removed, take the placement
# estimate: the extraction is read from a copy without them. Read from the
# source's extraction, they keep their old wires, and on r011 a scan path
# through two such buffers failed hold at sign-off (-12.9 ps at FF) where
# the ECO had judged it met.
set ::brx_ir_nets {}
if {[info exists ::env(BRX_ECO_IR_ESTIMATE)] && $::env(BRX_ECO_IR_ESTIMATE)} {
  set list $::env(RESULTS_DIR)/6_0_eco_ir_nets.txt
  if {![file exists $list]} {
    error "BRX_ECO_IR_ESTIMATE: $list not found (the IR step did not run)"
  }
  set channel [open $list r]
  set ::brx_ir_nets [split [string trim [read $channel]] "\n"]
  close $channel
  set ir_spef $::env(RESULTS_DIR)/6_0_eco_ir_kept.spef
  exec python3 $::env(BRX_FLOW)/spef_filter.py $source_dir/6_final.spef $list $ir_spef >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $ir_spef
  }
  utl::info FLW 1001 "ECO: [llength $::brx_ir_nets] nets of the IR step estimated."
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source_dir/6_final.spef
  }
}

proc eco_report {label} {
  set slew_pins [sta::max_slew_violation_count]
  set cap_pins [sta::max_capacitance_violation_count]
  utl::info FLW 940 [format "%s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d slew pins, %d capacitance pins" \
    $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    $slew_pins $cap_pins]
}

eco_report "before repair"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# cells and nets that repair may not change
source $::env(BRX_FLOW)/clock_cells.tcl
set_dont_touch [brx_clock_nets]
set_dont_touch [get_nets -quiet clknet_sram_*]
set_dont_use $::env(DONT_USE_CELLS)
# The HB delay cells serve hold repair only: design and setup repair took
# them for repeaters (r010).
set delay_cells [get_lib_cells -quiet {*/HB1xp67_ASAP7* */HB2xp67_ASAP7* */HB3xp67_ASAP7* */HB4xp67_ASAP7*}]
if {![llength $delay_cells]} {
  error "no HB delay cells in the loaded libraries"
}
if {$estimate} {
  set_dont_use $delay_cells
}

set block [ord::get_db_block]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
source $::env(BRX_FLOW)/modes.tcl
set ::brx_net_pins_before [brx_net_pins $block]
set channel [open $::env(RESULTS_DIR)/6_0_eco_net_pins.tcl w]
puts $channel $::brx_net_pins_before
close $channel

# Slew first, then setup, then hold. The margins cover the gap between these
# parasitics and the sign-off extraction, and the resized nets, whose new
# wires repair cannot see until they are routed.
repair_design -slew_margin $::env(BRX_ECO_SLEW_MARGIN) -cap_margin 10 -verbose
eco_report "after design repair"

# Repair splits nets and moves loads between them, and OpenSTA keeps the
# extracted parasitics of such a net for the pins that it still has: a pin
# that joins it hangs on the old network without any wire. On r011 a buffer
# that setup repair put 90 um from its driver was timed so; the ECO read
# that path at +11.0 ps and sign-off at -62.2 ps. With
# BRX_ECO_REESTIMATE = 1, every net whose pins changed gets the placement
# estimate instead: all nets are estimated, and the extraction is read back
# from a copy without the changed nets (flow/spef_filter.py). Setup and hold
# repair then run again on that, and the shift step reads the last copy.
set reestimate [expr {[info exists ::env(BRX_ECO_REESTIMATE)] && $::env(BRX_ECO_REESTIMATE)}]
proc brx_reestimate {label} {
  set changed {}
  dict for {name pins} [brx_net_pins [ord::get_db_block]] {
    if {![dict exists $::brx_net_pins_before $name] || [dict get $::brx_net_pins_before $name] ne $pins} {
      lappend changed $name
    }
  }
  foreach name $::brx_ir_nets {
    if {[lsearch -exact $changed $name] < 0} {
      lappend changed $name
    }
  }
  set list $::env(RESULTS_DIR)/6_0_eco_changed_nets.txt
  set kept $::env(RESULTS_DIR)/6_0_eco_kept.spef
  set channel [open $list w]
  puts $channel [join $changed "\n"]
  close $channel
  exec python3 $::env(BRX_FLOW)/spef_filter.py $::env(BRX_ECO_SOURCE)/6_final.spef $list $kept >@ stdout 2>@ stderr
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $kept
  }
  eco_report "$label, [llength $changed] changed nets estimated"
}
# Pins that repair_design leaves over the slew limit (on r008, three pins
# 1.3% over at the end of long wires) get a buffer halfway between their
# driver and themselves, which halves the wire that the pin sees.
proc brx_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      if {[lsearch -exact $pins $name] < 0} {
        lappend pins $name
      }
    }
  }
  return $pins
}
set split 0
foreach name [brx_slew_violators] {
  set pin [sta::find_pin $name]
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::warn FLW 949 "ECO: slew pin $name has no cell driving it."
    continue
  }
  set driver [$driver getInst]
  set load [$iterm getInst]
  lassign [$driver getLocation] x1 y1
  lassign [$load getLocation] x2 y2
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pin \
    -buffer_name brx_eco_slew_$split -net_name brx_eco_slew_net_$split \
    -location [list [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]] \
      [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]]]
  incr split
}
utl::info FLW 948 "ECO: $split slew pins split from their wire by a buffer."
repair_timing -setup -setup_margin $::env(BRX_ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_last_gasp -verbose
if {$reestimate} {
  brx_reestimate "after design and setup repair"
  repair_timing -setup -setup_margin $::env(BRX_ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_last_gasp -verbose
}
if {$estimate} {
  unset_dont_use $delay_cells
}
repair_timing -hold -hold_margin $::env(BRX_ECO_HOLD_MARGIN) -max_passes 5 -verbose
if {$reestimate} {
  brx_reestimate "after the second setup repair and hold repair"
  repair_timing -hold -hold_margin $::env(BRX_ECO_HOLD_MARGIN) -max_passes 5 -verbose
  brx_reestimate "after the second hold repair"
}
eco_report "after repair, before routing"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 3 -format end

# Only new and resized cells move in legalization.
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

# functional setup slack of every register pin, which the shift hold step spends
brx_write_setup_budgets [all_registers -data_pins] $::env(RESULTS_DIR)/6_0_eco_setup_budgets.tcl

set channel [open $::env(RESULTS_DIR)/6_0_eco_before.tcl w]
puts $channel $before
close $channel
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_func.odb
