# Every flip-flop becomes the scan flop of the same drive and Vt, with its
# scan enable on scan_en. The enable synchronizers of the glitch-free muxes
# stay plain flops: they are left out of the chains so that the lane clocks
# start before any lane register is reset. The reset synchronizers keep
# their asynchronous flops, which have no scan twin. Scan inputs are joined
# when the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_mux_?.* $name]} {
    lappend kept $name
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 901 "Scan swap: $swapped flops replaced by SDFH, [llength $kept] mux synchronizer flops kept."
