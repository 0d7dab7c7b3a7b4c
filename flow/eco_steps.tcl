# Functional repair of the ECO on the routed block, one step a session
# (BRX_ECO_STEP): move, setup, setup2, hold, final. It replaces flow/eco.tcl from
# the fifth round on; flow/eco_shift.tcl and flow/eco_route.tcl follow it
# as before.
#
# Each session starts from the previous step's database and times it on the
# extraction of the source round for every net whose pins are as before,
# and on the placement estimate for every net that the ECO has created or
# changed so far (flow/spef_filter.py drops those from a copy of the
# extraction). The estimate comes first in each session and only once.
# flow/eco.tcl estimated again inside its session; on the fifth round's
# database, a trial of it without cell moves read -17.4 ps after that
# re-estimate, and its next setup repair then read -96.7 ps after a single
# resize. Cell moves by setLocation inside a repair session stopped
# OpenROAD with signal 11 at the first pin swap (grt::GlobalRouter::
# addDirtyNet from dbITerm::disconnect; two attempts), and with pin swaps
# left out, at the first UnbufferMove (getPinGridPositions from
# makeBufferedNetGroute), so the moves have a session of their own. The
# cause of these stops was not found: the sizing round on r013
# (flow/eco_size.tcl) stops the same way at its first resize, without any
# move.
#
#   move    removes the fillers, records every cell and every net's pins,
#           and moves delay cells that drive an SRAM pin from afar beside
#           it (BRX_ECO_MACRO_PIN); no timing
#   setup   repairs slew and setup
#   setup2  repairs setup again, on the estimate of what the first changed
#   hold    repairs hold, with the HB delay cells free
#   final   reports, legalizes new and resized cells, writes the setup
#           budgets for the shift step and 6_0_eco_func.odb
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

set step $::env(BRX_ECO_STEP)
set inputs {move 6_0_eco_clock.odb setup 6_0_eco_move.odb setup2 6_0_eco_setup.odb
  hold 6_0_eco_setup2.odb final 6_0_eco_hold.odb}
if {![dict exists $inputs $step]} {
  error "BRX_ECO_STEP must be one of [dict keys $inputs], not $step"
}
set source_dir $::env(BRX_ECO_SOURCE)
set results $::env(RESULTS_DIR)
# the move step needs no timing
if {$step ne "move"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $results/[dict get $inputs $step]

proc read_list {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
proc write_list {file text} {
  set channel [open $file w]
  puts $channel $text
  close $channel
}

set block [ord::get_db_block]
if {$step eq "move"} {
  # Fillers go before the parasitics are estimated (EST-0104 otherwise).
  remove_fillers
  source $::env(BRX_FLOW)/modes.tcl
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  write_list $results/6_0_eco_before.tcl $before
  write_list $results/6_0_eco_net_pins.tcl [brx_net_pins $block]

  # Delay cells that drive an SRAM pin from further than 30 um move beside
  # that pin (BRX_ECO_MACRO_PIN = 1): the shift hold step of the rounds
  # before the fifth put them at the macro's origin (r012: an HB4 50 um from
  # u_store3.u_bank0 wd_in[49], 252 ps at SS with that wire). Their nets are
  # estimated with the changed ones.
  set moved_nets {}
  if {[info exists ::env(BRX_ECO_MACRO_PIN)] && $::env(BRX_ECO_MACRO_PIN)} {
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match HB* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![[$load getInst] isBlock]} {
          continue
        }
        set box [$load getBBox]
        lassign [$inst getLocation] x y
        set distance [ord::dbu_to_microns [expr {abs([$box xMin] - $x) + abs([$box yCenter] - $y)}]]
        if {$distance <= 30.0} {
          continue
        }
        $inst setLocation [$box xMin] [$box yCenter]
        # The cell's nets lose their wires here, which no longer reach it;
        # with them kept, the setup session stopped at its first pin swap
        # as above (third attempt).
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend moved_nets [$net getName]
            if {[$net getWire] ne "NULL"} {
              odb::dbWire_destroy [$net getWire]
            }
          }
        }
        utl::info FLW 954 [format "ECO: %s moved %.1f um to %s/%s." [$inst getName] $distance \
          [[$load getInst] getName] [[$load getMTerm] getName]]
        incr moved
        break
      }
    }
    utl::info FLW 955 "ECO: $moved delay cells moved beside their SRAM pins."
  }
  write_list $results/6_0_eco_moved_nets.txt [join $moved_nets "\n"]
  orfs_write_db $results/6_0_eco_move.odb
  exit
}

read_sdc $source_dir/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(BRX_FLOW)/modes.tcl
brx_eco_wire_scale
set_propagated_clock [all_clocks]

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
if {$step ne "hold"} {
  set_dont_use $delay_cells
}

proc eco_report {label} {
  set slew_pins [sta::max_slew_violation_count]
  set cap_pins [sta::max_capacitance_violation_count]
  utl::info FLW 940 [format "%s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d slew pins, %d capacitance pins" \
    $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    $slew_pins $cap_pins]
}

set before [read_list $results/6_0_eco_before.tcl]
set net_pins_before [read_list $results/6_0_eco_net_pins.tcl]
set moved_nets [split [string trim [read_list $results/6_0_eco_moved_nets.txt]] "\n"]

# Parasitics: the placement estimate for every net that the ECO created or
# changed, the extraction of the source round for the rest.
set changed {}
dict for {name pins} [brx_net_pins $block] {
  if {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne $pins
      || $name in $moved_nets} {
    lappend changed $name
  }
}
write_list $results/6_0_eco_changed_nets.txt [join $changed "\n"]
exec python3 $::env(BRX_FLOW)/spef_filter.py $source_dir/6_final.spef \
  $results/6_0_eco_changed_nets.txt $results/6_0_eco_kept.spef >@ stdout 2>@ stderr
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_0_eco_kept.spef
}
eco_report "$step, [llength $changed] changed nets estimated"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Pins that repair_design leaves over the slew limit get a buffer halfway
# between their driver and themselves (as in flow/eco.tcl).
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

switch $step {
  setup {
    repair_design -slew_margin $::env(BRX_ECO_SLEW_MARGIN) -cap_margin 10 -verbose
    eco_report "after design repair"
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
  }
  setup2 {
    repair_timing -setup -setup_margin $::env(BRX_ECO_SETUP_MARGIN) -repair_tns 100 \
      -skip_last_gasp -verbose
  }
  hold {
    repair_timing -hold -hold_margin $::env(BRX_ECO_HOLD_MARGIN) -max_passes 5 -verbose
  }
  final {
    report_check_types -max_slew -max_capacitance -violators
    # Only new and resized cells, and the moved delay cells, move in
    # legalization.
    set held {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { ![dict exists $before $name] } {
        continue
      }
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
    # functional setup slack of every register pin, which the shift hold
    # step spends
    brx_write_setup_budgets [all_registers -data_pins] $results/6_0_eco_setup_budgets.tcl
    orfs_write_db $results/6_0_eco_func.odb
    exit
  }
}
# what the step leaves, on its own incremental estimate of the nets that it
# changed; the next session estimates them afresh
eco_report "after $step"
orfs_write_db $results/6_0_eco_$step.odb
