# The south lane inputs are timed at the pin but captured behind the mux and
# its tree, so their hold needs about as much delay as the lane insertion.
# Delay cells go in front of each capture register until its hold slack
# reaches the flow's margin. Left to repair_timing, these endpoints stalled
# it: it kept inserting buffers without moving their slack.
proc brx_lane_input_hold {margin} {
  lassign [brx_port_hold [get_ports lane*_data*] $margin brx_lane_hold] cells worst
  utl::info FLW 931 [format "Lane input hold: %d delay cells on %d inputs, worst hold slack %.1f ps." \
    $cells [llength [get_ports lane*_data*]] $worst]
}

proc brx_port_hold {ports margin prefix} {
  set index 0
  set cells 0
  set worst ""
  foreach port $ports {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $inst] is_buffer]} {
        set output [get_pins -of_objects $inst -filter "direction == output"]
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
          lappend loads $load
        }
      } else {
        lappend loads $pin
      }
    }
    if {![llength $loads]} {
      utl::error FLW 930 "[get_full_name $port] reaches no register."
    }
    set location [lindex [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getLocation]]
    lassign $location x y
    set added 0
    while {1} {
      set slack [brx_min_slack $loads]
      if {$slack >= $margin || $added >= 16} {
        break
      }
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $loads \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr index
      incr added
    }
    incr cells $added
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $cells $worst]
}

proc brx_min_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
