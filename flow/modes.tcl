proc brx_load_modes {modes slow_libs fast_libs} {
  set loaded {}
  foreach lib [get_libs *] {
    lappend loaded [file normalize [get_property $lib filename]]
  }
  foreach file [concat $slow_libs $fast_libs] {
    if {[lsearch -exact $loaded [file normalize $file]] < 0} {
      read_liberty $file
      lappend loaded [file normalize $file]
    }
  }

  # A mode must exist before its scenes, and the scenes before the wire
  # settings, which apply only to scenes already defined. The parasitics come
  # before the constraints, so that the port budgets are measured on the tree.
  foreach {mode sdc} $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  }

  source $::env(LAYER_PARASITICS_FILE)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement

  set ::clock_tree_built 1
  foreach {mode sdc} $modes {
    read_sdc -mode $mode $sdc
  }
  set_mode [lindex $modes 0]
}

proc brx_scene_report {label} {
  foreach name [get_scenes *] {
    set scene [sta::find_scene $name]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    utl::info FLW 950 [format "%s %-14s setup %8.1f ps, hold %8.1f ps, %d hold endpoints below zero" \
      $label $name [expr {$setup * 1e12}] [expr {$hold * 1e12}] [brx_hold_violators $name]]
  }
}

proc brx_hold_violators {scene} {
  set endpoints {}
  foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [$path pin]] 1
  }
  return [dict size $endpoints]
}

# Setup slack of each pin and of every output port over every loaded scene,
# written as a Tcl dict.
proc brx_write_setup_budgets {pins file} {
  set budgets [dict create]
  foreach pin $pins {
    dict set budgets [get_full_name $pin] [get_property $pin slack_max]
  }
  foreach port [all_outputs] {
    dict set budgets [get_full_name $port] [get_property $port slack_max]
  }
  set channel [open $file w]
  puts $channel $budgets
  close $channel
}

# Register pins that miss hold by the margin in the loaded mode; with ports
# set, output ports too (the ECO: r008 missed shift hold on two ring
# outputs, which the tree stage does not repair).
proc brx_shift_hold_endpoints {margin {ports 0}} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {!$ports && [string first / [get_full_name $pin]] < 0} {
      continue
    }
    if {[lsearch -exact $endpoints $pin] < 0} {
      lappend endpoints $pin
    }
  }
  return $endpoints
}

# Delay cells in front of single register pins until their hold slack in the
# loaded mode reaches the margin. Each cell is counted against the pin's setup
# budget from the other modes, measured as the loss of setup slack here, and
# the next cell is inserted only if one more of the same delay still fits.
# With only the fast corner loaded, scale counts the slow corner's delay of a
# cell from the fast one's.
proc brx_endpoint_hold {pins budgets margin prefix {scale 1.0}} {
  set index 0
  set cells 0
  set skipped {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $budgets $name]} {
      lappend skipped $name
      continue
    }
    set budget [expr {[dict get $budgets $name] - $margin}]
    set port [expr {[string first / $name] < 0}]
    set load_pin $pin
    set legacy [expr {[info exists ::env(BRX_ECO_PORT_CELL)] && $::env(BRX_ECO_PORT_CELL) eq "driver"}]
    if {$port && $legacy} {
      # the first two ECO rounds (r009, r010): in front of the port, beside
      # its driver
      set bterm [[ord::get_db_block] findBTerm $name]
      set driver [[[$bterm getNet] getFirstOutput] getInst]
      lassign [$driver getLocation] x y
    } elseif {$port} {
      # An output port: the cell goes in front of the input of the port's
      # buffer, beside it, so that the buffer still drives the port wire
      # (placed at the port's own net, the delay cells of r009 and r010
      # drove the whole wire, up to 213 um, and broke the slew and
      # capacitance limits). Without a buffer, the cell goes at the port.
      set bterm [[ord::get_db_block] findBTerm $name]
      set driver [[[$bterm getNet] getFirstOutput] getInst]
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] == 1 && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set input [lindex $inputs 0]
        set load_pin [sta::find_pin "[string map {\\ {}} [$driver getName]]/[[$input getMTerm] getName]"]
        lassign [$driver getLocation] x y
      } else {
        set x [[$bterm getBBox] xCenter]
        set y [[$bterm getBBox] yCenter]
      }
    } else {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[$iterm getInst] isBlock] && [info exists ::env(BRX_ECO_MACRO_PIN)] && $::env(BRX_ECO_MACRO_PIN)} {
        # An SRAM pin: the cell goes beside the pin, so that it drives only
        # the pin and its driver drives the wire. At the macro's origin, as
        # the rounds before the fifth placed it, an HB4 stood 50 um from
        # wd_in[49] of u_store3.u_bank0 and took 252 ps at SS with that
        # wire (r012: setup -20.5 ps on that pin).
        set box [$iterm getBBox]
        set x [$box xMin]
        set y [$box yCenter]
      } else {
        lassign [[$iterm getInst] getLocation] x y
      }
    }
    set setup [get_property $pin slack_max]
    set step 150.0
    set added 0
    while {[get_property $pin slack_min] < $margin && $added < 8} {
      set used [expr {$scale * ($setup - [get_property $pin slack_max])}]
      if {$used + $step > $budget} {
        lappend skipped $name
        break
      }
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $load_pin \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set step [expr {$scale * ($setup - [get_property $pin slack_max]) - $used}]
      incr index
      incr added
    }
    incr cells $added
  }
  return [list $cells $skipped]
}

# The pins of every signal and clock net, as a dict from net name to a sorted
# list of pin names. The ECO compares it before and after its repairs: pin
# swaps and load moves change a net's pins without touching the cells that
# its wire ends on, and such a net keeps a wire that no longer meets its pins.
proc brx_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The ECO's placement estimate of the nets that it creates or changes, scaled
# by BRX_ECO_WIRE_SCALE on both resistance and capacitance of signal wire.
# On the 100 nets that the fourth round changed, routed by the ECO around
# the existing wiring and then extracted (r012), the wire delay of nets over
# 50 um was 1.4 to 1.7 times the estimate (92 um net13442: 25.1 ps
# estimated, 39.9 ps extracted), and the drivers took 5 to 6 ps more for the
# larger load; a scale of 1.25 on both gives about 1.56 times the wire delay.
# Unchanged nets keep their extraction, so the scale reaches only what the
# ECO changes.
proc brx_eco_wire_scale {} {
  if {![info exists ::env(BRX_ECO_WIRE_SCALE)]} {
    return
  }
  set scale $::env(BRX_ECO_WIRE_SCALE)
  set channel [open $::env(LAYER_PARASITICS_FILE)]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> r c]} {
    error "no signal set_wire_rc in $::env(LAYER_PARASITICS_FILE)"
  }
  set_wire_rc -signal -resistance [expr {$r * $scale}] -capacitance [expr {$c * $scale}]
  utl::info FLW 956 [format "ECO: signal wire estimate scaled by %s (%.4g kohm/um, %.4g fF/um)." \
    $scale [expr {$r * $scale}] [expr {$c * $scale}]]
}
