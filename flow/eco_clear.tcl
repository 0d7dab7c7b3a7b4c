# First session of the sizing round (make eco6): the source round's fillers
# and its global route guides go, nothing else; no timing is loaded. The
# last route pass leaves guides on the nets that it routed (ten on r013,
# net16540 of the worst path among them). They were cleared here in the
# search for the cause of a crash: the first resize on r013 stops OpenROAD
# with signal 11 (grt::GlobalRouter::addDirtyNet from
# GRouteDbCbk::instItermsDirty in dbInst::swapMaster) with the guides, with
# them cleared in the repair's session, and with them cleared here.
read_db $::env(BRX_ECO_CLEAR_IN)
set block [ord::get_db_block]
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    $net clearGuides
    incr guided
  }
}
remove_fillers
utl::info FLW 957 "ECO: guides cleared on $guided nets, fillers removed."
write_db $::env(BRX_ECO_CLEAR_OUT)
