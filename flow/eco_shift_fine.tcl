# Shift hold with small delay cells, after the shift step of eco_shift.tcl
# and ahead of the ECO route.
#
# eco_shift.tcl puts HB4 cells in front of a pin that misses shift hold,
# and it skips a pin whose functional setup budget is under the 150 ps that
# it reckons for the first of them. On the second ECO round of r020 that
# left 39 register pins behind the allocator's inputs without a cell, and
# sign-off read shift hold at FF of -13.8 ps at u_alloc.rpt_ready_q (its
# setup budget at SS was 61 ps) and -0.5 to -1.3 ps at eight
# u_alloc.pin_data_q pins (budgets of 93 to 98 ps).
#
# This step takes the delay cells up from the smallest: in front of each
# pin that still misses hold by the margin in shift at the fast corner, an
# HB1xp67, swapped for HB2, HB3 and HB4 and followed by another while the
# pin misses, as long as the added delay, scaled to the slow corner, stays
# within the pin's functional setup slack at SS less BRX_FINE_SETUP_MARGIN.
# A cell that overdraws the budget goes back to the size before it (the
# first one is removed).
#
# Two sessions, each with one corner loaded (BRX_FINE_STEP): "budget" reads
# the functional constraints at the slow corner and writes each register
# pin's setup slack; "fix" reads the shift constraints at the fast corner
# and adds the cells. Both time every net without wires (those that the ECO
# opened) on the placement estimate and the others on the source's
# extraction. The fix step legalises the new cells with every other cell
# held, removes the wires of every net whose pins it changed, and writes
# 6_0_eco.odb again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set step $::env(BRX_FINE_STEP)
if {$step ni {budget fix}} {
  error "BRX_FINE_STEP must be budget or fix, not $step"
}
set corner [expr {$step eq "budget" ? "slow" : "fast"}]
if {$::env(CORNERS) ne $corner} {
  error "BRX_FINE_STEP $step needs CORNERS $corner, not $::env(CORNERS)"
}
set source_dir $::env(BRX_ECO_SOURCE)
set results $::env(RESULTS_DIR)
read_db $results/6_0_eco.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(BRX_FLOW)/modes.tcl
set block [ord::get_db_block]

# nets without wires take the placement estimate, all others the source's
# extraction
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend open [$net getName]
}
set list $results/6_0_eco_fine_${step}_nets.txt
set channel [open $list w]
puts -nonewline $channel [join $open "\n"]
close $channel
set kept $results/6_0_eco_fine_${step}.spef

if {$step eq "budget"} {
  # BRX_FINE_BUDGET_SDC names the functional mode's own constraints, whose
  # port budgets follow this database's tree; without it the source's
  # written flow constraints are read, as on r020's rounds, whose input
  # budgets count from the reference pin of the stage that wrote them.
  if {[info exists ::env(BRX_FINE_BUDGET_SDC)] && $::env(BRX_FINE_BUDGET_SDC) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(BRX_FINE_BUDGET_SDC)
  } else {
    read_sdc $source_dir/6_final.sdc
  }
  set_propagated_clock [all_clocks]
  brx_eco_wire_scale
  estimate_parasitics -placement
  exec python3 $::env(BRX_FLOW)/spef_filter.py $source_dir/6_final.spef $list $kept >@ stdout 2>@ stderr
  read_spef -corner slow $kept
  file delete $kept
  utl::info FLW 1020 [format "Fine shift hold, budgets: %d nets estimated; functional setup %.1f ps at the slow corner." \
    [llength $open] [worst_slack -max]]
  brx_write_setup_budgets [all_registers -data_pins] $results/6_0_eco_fine_budgets.tcl
  exit
}

# The shift step's database has no fillers (eco.tcl removed them); on a
# database with fillers the legaliser has no room. They go before the
# estimate: removed after it, they stop the estimator (EST-0104).
remove_fillers
brx_eco_wire_scale
estimate_parasitics -placement
exec python3 $::env(BRX_FLOW)/spef_filter.py $source_dir/6_final.spef $list $kept >@ stdout 2>@ stderr
read_spef -corner fast $kept
file delete $kept
set ::clock_tree_built 1
# the clock gates' test enables at 0, as in eco_shift.tcl (BRX_ECO_SHIFT_GATES)
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    set_case_analysis 0 [get_pins [$inst getName]/SE]
    incr gates
  }
}
if {!$gates} {
  error "Fine shift hold: no clock gate found"
}
read_sdc $::env(BRX_CONSTRAINTS)/brx_shift.sdc

source $::env(BRX_FLOW)/clock_cells.tcl
set_dont_touch [brx_clock_nets]
set_dont_touch [get_nets -quiet clknet_sram_*]

set channel [open $results/6_0_eco_fine_budgets.tcl]
set budgets [read $channel]
close $channel
set margin $::env(BRX_FINE_HOLD_MARGIN)
set input_margin $::env(BRX_FINE_INPUT_MARGIN)
set setup_margin $::env(BRX_FINE_SETUP_MARGIN)
# a delay cell at the fast corner takes about half of its slow delay
set scale 2.0
set ladder {}
foreach name {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  set cell [get_lib_cells -quiet */${name}_ASAP7_75t_R]
  if {![llength $cell]} {
    error "Fine shift hold: no lib cell ${name}_ASAP7_75t_R"
  }
  lappend ladder ${name}_ASAP7_75t_R
}

set net_pins_before [brx_net_pins $block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

utl::info FLW 1021 [format "Fine shift hold before: hold %.1f ps at the fast corner, %d nets estimated." \
  [worst_slack -min] [llength $open]]
report_checks -path_delay min -group_path_count 10 -format end

# register pins that miss hold by the margin; those that the data inputs
# reach, by the input margin
set endpoints [dict create]
set wide [expr {max($margin, $input_margin)}]
foreach path [find_timing_paths -from [all_inputs] -path_delay min -slack_max $input_margin \
  -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path pin]
  dict set endpoints [get_full_name $pin] [list $pin $input_margin]
}
foreach path [find_timing_paths -path_delay min -slack_max $margin \
  -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path pin]
  if {![dict exists $endpoints [get_full_name $pin]]} {
    dict set endpoints [get_full_name $pin] [list $pin $margin]
  }
}

set index 0
set added_cells 0
set fixed 0
set short {}
dict for {name entry} $endpoints {
  lassign $entry pin target
  if {[string first / $name] < 0} {
    utl::warn FLW 1022 "Fine shift hold: output port $name left to the shift step."
    continue
  }
  set cell_inst [get_cells -of_objects $pin]
  if {[string match ICGx* [get_property $cell_inst ref_name]]} {
    continue
  }
  if {![dict exists $budgets $name]} {
    lappend short "$name (no budget)"
    continue
  }
  set budget [expr {[dict get $budgets $name] - $setup_margin}]
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getInst] isBlock]} {
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yCenter]]
  } else {
    lassign [[$iterm getInst] getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
  }
  set setup0 [get_property $pin slack_max]
  set hold0 [get_property $pin slack_min]
  set cells {}
  set size -1
  set done 0
  while {!$done && [llength $cells] <= 4} {
    if {$size < 0 || $size == [llength $ladder] - 1} {
      # a new cell, the smallest
      set buffer_name brx_eco_fine_$index
      incr index
      insert_buffer -buffer_cell [lindex $ladder 0] -load_pins $pin -buffer_name $buffer_name \
        -net_name ${buffer_name}_net -location [list $x $y]
      # the new cell drives the pin (insert_buffer may add a number to the
      # name given)
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set new_cell [get_full_name [get_cells -of_objects $driver]]
      if {[get_property [get_cells $new_cell] ref_name] ne [lindex $ladder 0]} {
        error "Fine shift hold: $name is driven by $new_cell after insert_buffer"
      }
      lappend cells $new_cell
      set size 0
    } else {
      incr size
      replace_cell [get_cells [lindex $cells end]] [lindex $ladder $size]
    }
    set cost [expr {$scale * ($setup0 - [get_property $pin slack_max])}]
    if {$cost > $budget} {
      # back to the size before, or no cell at all
      if {$size == 0} {
        set last [lindex $cells end]
        if {[llength [get_cells -quiet $last]] != 1} {
          error "Fine shift hold: cannot find $last to remove"
        }
        remove_buffers $last
        set cells [lrange $cells 0 end-1]
      } else {
        incr size -1
        replace_cell [get_cells [lindex $cells end]] [lindex $ladder $size]
      }
      set done 1
    } elseif {[get_property $pin slack_min] >= $target} {
      set done 1
    }
  }
  set hold1 [get_property $pin slack_min]
  set cost [expr {$scale * ($setup0 - [get_property $pin slack_max])}]
  incr added_cells [llength $cells]
  set masters [lmap c $cells {get_property [get_cells $c] ref_name}]
  if {$hold1 >= $target} {
    incr fixed
  } else {
    lappend short [format "%s (%.1f ps)" $name $hold1]
  }
  utl::info FLW 1023 [format "Fine shift hold: %s %.1f -> %.1f ps (target %.0f), %s, setup budget %.1f ps at SS, %.1f used." \
    $name $hold0 $hold1 $target [expr {[llength $cells] ? [join $masters " "] : "no cell"}] $budget $cost]
}
utl::info FLW 1024 "Fine shift hold: [dict size $endpoints] pins, $fixed reach their margin, $added_cells delay cells."
foreach entry $short {
  utl::warn FLW 1025 "Fine shift hold: short at $entry."
}

# only new cells move in legalization
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 1026 [format "Fine shift hold after: hold %.1f ps at the fast corner." [worst_slack -min]]
report_checks -path_delay min -group_path_count 10 -format end

# wires of every net whose pins changed
set rewired 0
dict for {name pins} [brx_net_pins $block] {
  if {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
}
utl::info FLW 1027 "Fine shift hold: wires of $rewired nets removed."
orfs_write_db $results/6_0_eco.odb
