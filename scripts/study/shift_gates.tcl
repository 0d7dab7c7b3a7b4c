# Shift study (not a check): which scanned registers the timer leaves
# without a scan_clk arrival under the shift constraints, and one register
# pin's worst shift hold path, with or without each clock gate's test enable
# held at 0 by a case of its own before the constraints are read (as
# flow/eco_shift.tcl does with BRX_ECO_SHIFT_GATES). The shift constraints
# hold scan_en at 1, and the timer passes no rising edge through a clock gate
# whose test enable is held at 1.
#   BRX_STUDY_ODB      routed or tree database
#   BRX_STUDY_SPEF     extracted SPEF, or "placement" for the tree stage's
#                      estimate (clock wire as M5)
#   BRX_STUDY_CORNER   SS or FF
#   BRX_STUDY_GATES    1: hold each clock gate's test enable at 0; 0: not
#   BRX_STUDY_THROUGH  register pins whose worst hold path is printed
set study_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set kit [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corner $::env(BRX_STUDY_CORNER)
read_db $::env(BRX_STUDY_ODB)
set libraries [glob $kit/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_${corner}_nldm_211120.lib.gz \
  $kit/lib/NLDM/asap7sc7p5t_INVBUF_{L,R,SL}VT_${corner}_nldm_220122.lib.gz \
  $kit/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_${corner}_nldm_220123.lib]
if {[llength $libraries] != 15} {
  error "expected 15 cell libraries at $corner, found [llength $libraries]"
}
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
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
if {$::env(BRX_STUDY_SPEF) eq "placement"} {
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  # before the constraints, so that the register that the port budgets
  # count from is chosen on timed wires, as sign-off chooses it after its
  # parasitics
  estimate_parasitics -placement
} else {
  read_spef $::env(BRX_STUDY_SPEF)
}
set ::clock_tree_built 1
set gates 0
if {$::env(BRX_STUDY_GATES)} {
  foreach inst [$block getInsts] {
    if {[string match ICGx* [[$inst getMaster] getName]]} {
      set_case_analysis 0 [get_pins [$inst getName]/SE]
      incr gates
    }
  }
}
puts "STUDY test enables held at 0: $gates"
read_sdc $study_root/constraints/brx_shift.sdc
set registers 0
set untimed 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr registers
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e9} {
    incr untimed
  }
}
puts "STUDY scanned registers: $registers, without a scan_clk arrival: $untimed"
set through [get_pins -quiet $::env(BRX_STUDY_THROUGH)]
if {![llength $through]} {
  error "no pin matches $::env(BRX_STUDY_THROUGH)"
}
set paths [find_timing_paths -path_delay min -through $through -group_path_count 1]
puts "STUDY timed paths through $::env(BRX_STUDY_THROUGH): [llength $paths]"
report_checks -path_delay min -through $through -group_path_count 1 -format full_clock_expanded
report_worst_slack -min
