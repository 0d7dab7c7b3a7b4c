# Shared set-up of the clock studies: one corner's cell libraries, the
# database, extracted parasitics or the tree stage's placement estimate
# (clock wire as M5), and one mode's constraints.
#   BRX_STUDY_ODB     routed or tree database
#   BRX_STUDY_SPEF    extracted SPEF, or "placement" for the estimate
#   BRX_STUDY_CORNER  SS or FF
#   BRX_STUDY_MODE    func_10g (default), func_1g or shift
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
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64} {
  lappend libraries $kit/lib/NLDM/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}
if {$::env(BRX_STUDY_SPEF) eq "placement"} {
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
} else {
  read_spef $::env(BRX_STUDY_SPEF)
}
set ::clock_tree_built 1
set study_mode [expr {[info exists ::env(BRX_STUDY_MODE)] ? $::env(BRX_STUDY_MODE) : "func_10g"}]
read_sdc $study_root/constraints/brx_$study_mode.sdc
if {$::env(BRX_STUDY_SPEF) eq "placement"} {
  estimate_parasitics -placement
}
report_worst_slack -max
