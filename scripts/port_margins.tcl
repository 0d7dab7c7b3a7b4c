# Worst setup and hold slack of each budgeted port group of the block, in
# func_10g, from the routed database and its extracted parasitics, with the
# block's own constraints (the port budgets at the mean register arrival).
# The integration notes set these beside the same groups timed against the
# timing models (scripts/views_check.tcl).
#
# Environment: BRX_PORT_ODB (routed database), BRX_PORT_SPEF (extracted
# SPEF), BRX_PORT_CORNER (SS, TT or FF). Prints one row a group and fails if
# an input is missing or a group has no setup or hold path.
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set kit [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

foreach name {BRX_PORT_ODB BRX_PORT_SPEF BRX_PORT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_margins: $name is not set"
    exit 2
  }
}
set corner $::env(BRX_PORT_CORNER)
if {$corner ni {SS TT FF}} {
  puts "port_margins: corner $corner is not SS, TT or FF"
  exit 2
}
set sdc $root/constraints/brx_func_10g.sdc
foreach file [list $::env(BRX_PORT_ODB) $::env(BRX_PORT_SPEF) $sdc] {
  if {![file readable $file]} {
    puts "port_margins: $file cannot be read"
    exit 2
  }
}

read_db $::env(BRX_PORT_ODB)
set libraries [glob -nocomplain \
  $kit/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_${corner}_nldm_211120.lib.gz \
  $kit/lib/NLDM/asap7sc7p5t_INVBUF_{L,R,SL}VT_${corner}_nldm_220122.lib.gz \
  $kit/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_${corner}_nldm_220123.lib]
if {[llength $libraries] != 15} {
  puts "port_margins: expected 15 cell libraries at $corner, found [llength $libraries]"
  exit 2
}
# The SRAM views are typical only and serve at every corner.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  lappend libraries $kit/lib/NLDM/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}
read_spef $::env(BRX_PORT_SPEF)
set ::clock_tree_built 1
read_sdc $sdc

# the groups of the interface specification, as in scripts/views_check.tcl
set groups {
  lane*_data* input
  cwa_in_* input
  cwa_out_* output
  cwb_in_* input
  cwb_out_* output
  pb_credit input
  pb_* output
  alc_* input
  alc_* output
  mpcp_time* input
  ring_in_* input
  ring_out_* output
}
set failed 0
puts [format "port_margins: %-12s %-6s %10s %10s  (%s, ps)" group dir setup hold $corner]
foreach {group direction} $groups {
  set pins [get_ports -filter "direction == $direction" $group]
  set slacks {}
  foreach side {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $pins -path_delay $side -group_path_count 1000]
    } else {
      set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1000]
    }
    if {![llength $paths]} {
      puts "port_margins: no $side path for $group ($direction)"
      set failed 1
      lappend slacks -
      continue
    }
    lappend slacks [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
  }
  puts [format "port_margins: %-12s %-6s %10s %10s" $group $direction {*}$slacks]
}
puts "port_margins: [expr {$failed ? "FAIL" : "done"}]"
exit $failed
