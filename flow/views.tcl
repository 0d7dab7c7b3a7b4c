# Hand-off views of the routed block for one corner: abstract LEF, timing
# model and parasitics. Each corner runs in a session of its own, because
# with several corners loaded every timing model gets the slow corner's
# clock-to-output and hides hold misses at the chip level.
set corner $::env(BRX_VIEW_CORNER)
set out $::env(BRX_VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# libraries of the corner
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${corner_tag}_*.lib*] {
  read_liberty $lib
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(BRX_FINAL_ODB)

# the functional 10G mode without the driving cells
set ::brx_timing_model 1
source constraints/brx_func_10g.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/brx_$corner.spef
read_spef $out/brx_$corner.spef

write_timing_model -library_name brx_$corner $out/brx_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out/brx.lef
}
