# Power grid. M1 and M2 rails, M3 and M5 vertical straps interleaved at
# 5.4 um, M6 horizontal straps, and M7 straps that are also the block's
# supply pins. The M7 straps stand in the middle of the 8 um gaps between
# the bands of the M7 reserve (12.0 um pitch, first band at 4.0 um). Each
# SRAM's M4 supply pins are joined by M5 straps of its own grid.

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.09 -pitch 10.8 -offset 1.35
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 6.75
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps: VDD 1 um west and VSS 1 um east of each gap's centre
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set die_left [ord::dbu_to_microns [[$block getDieArea] xMin]]
set strap 0.544
set first_centre [expr {$die_left + 12.0 - 1.0 - $strap / 2 - $core_left}]
add_pdn_stripe -grid core -layer M7 -width $strap -spacing [expr {2.0 - $strap}] \
  -pitch 12.0 -offset $first_centre

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M5 M6}
# the kit's deck wants 45 nm between V6 cuts, pdngen's default array gives 34
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM grid
set srams {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
