# Pin placement by edge, following the data flow. Pins on the south and
# north edges are on M5, those on the west and east edges on M4.
#
#   south  lane0 .. lane3 data, west to east, with pcs10_clk and pcs1_clk
#          at the centre between pair A and pair B
#   west   codeword ports, pair A below pair B, under the north-west macros
#   north  pb_* and core_clk in the central channel, alc_rpt_* over the west
#          store banks, alc_gnt_* over the east store banks
#   east   mpcp_time, ring, resets and scan, under the north-east macros
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set width [expr {$die_right - $die_left}]
set centre [expr {($die_left + $die_right) / 2}]

# The spans follow the macros: the west and east pins stay below the corner
# macros, and the north pins are split at the edges of the central channel
# and of the store bank rows.
set corner_bottom $die_top
set channel_left $die_left
set channel_right $die_right
set banks_left $die_right
set banks_right $die_left
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  if {$right < $centre} {
    set channel_left [expr {max($channel_left, $right)}]
  } else {
    set channel_right [expr {min($channel_right, $left)}]
  }
  if {$left - $die_left < 5.0 || $die_right - $right < 5.0} {
    set corner_bottom [expr {min($corner_bottom, $bottom)}]
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set banks_left [expr {min($banks_left, $left)}]
    set banks_right [expr {max($banks_right, $right)}]
  }
}
set edge_top [expr {$corner_bottom - 2.0}]

# bits of a port in index order, least significant first
proc port_bits {name} {
  set bits {}
  foreach port [get_ports $name] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

# Spread the pins evenly over a span of an edge, in the order given. The
# span runs left to right on the south and north edges and bottom to top on
# the west and east edges.
proc spread {pins edge from to} {
  set layer [expr {$edge in {bottom top} ? "M5" : "M4"}]
  set size [expr {$edge in {bottom top} ? {0.024 0.4} : {0.4 0.024}}]
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x_left [ord::dbu_to_microns [$die xMin]]
  set x_right [ord::dbu_to_microns [$die xMax]]
  set y_bottom [ord::dbu_to_microns [$die yMin]]
  set y_top [ord::dbu_to_microns [$die yMax]]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      bottom { set location [list $along $y_bottom] }
      top { set location [list $along $y_top] }
      left { set location [list $x_left $along] }
      right { set location [list $x_right $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# south: one quarter of the edge for each lane, the clocks at the centre
set quarter [expr {($width - 8.0) / 4}]
set clock_gap 8.0
foreach lane {0 1 2 3} {
  set from [expr {$die_left + $lane * $quarter + ($lane >= 2 ? $clock_gap : 0)}]
  spread [port_bits lane${lane}_data*] bottom $from [expr {$from + $quarter}]
}
spread {pcs10_clk pcs1_clk} bottom [expr {$centre - 3.0}] [expr {$centre + 3.0}]

# west: pair A nearer the lanes, each pair's outputs below its inputs
set west_pins {}
foreach pair {a b} {
  foreach group {out_data out_valid out_lane out_start out_end
                 in_data in_valid in_lane in_start in_fail in_end} {
    lappend west_pins {*}[port_bits cw${pair}_$group*]
  }
}
spread $west_pins left [expr {$die_bottom + 4.0}] [expr {$edge_top - 4.0}]

# north: packet buffer and core_clk in the central channel
set north_centre [concat [port_bits pb_data*] [port_bits pb_valid] [port_bits pb_sof] \
  [port_bits pb_eof] [port_bits pb_bytes*] [port_bits pb_port*] [port_bits pb_link*] \
  [port_bits pb_ctrl] [port_bits pb_rst] [port_bits pb_credit]]
set half [expr {[llength $north_centre] / 2}]
set north_centre [linsert $north_centre $half core_clk]
spread $north_centre top [expr {$channel_left + 2.0}] [expr {$channel_right - 2.0}]

# north: allocator REPORT port over the west banks, grant port over the east
set reports [concat [port_bits alc_rpt_valid] [port_bits alc_rpt_port*] \
  [port_bits alc_rpt_link*] [port_bits alc_rpt_queue*] [port_bits alc_rpt_ready]]
spread $reports top $banks_left [expr {$channel_left - 1.0}]
set grants [concat [port_bits alc_gnt_valid] [port_bits alc_gnt_port*] \
  [port_bits alc_gnt_data*] [port_bits alc_gnt_ready*]]
spread $grants top [expr {$channel_right + 1.0}] $banks_right

# east: MPCP time nearest the core, then the ring, the resets and scan
set east_pins [concat [port_bits scan_out*] [port_bits scan_in*] [port_bits scan_en] \
  [port_bits scan_mode] [port_bits scan_clk] \
  {core_rst_n ring_rst_n lane_a_rst_n lane_b_rst_n} \
  [port_bits ring_out_data*] [port_bits ring_out_valid] [port_bits ring_in_data*] \
  [port_bits ring_in_valid] [port_bits ring_clk] [port_bits mpcp_time*]]
spread $east_pins right [expr {$die_bottom + 4.0}] [expr {$edge_top - 4.0}]

# every signal port has a place
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [get_full_name $port] has no place"
  }
}
