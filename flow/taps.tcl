# Rows are cut 1 um around every macro, and each row segment gets a tap at
# both ends and every 25 um, so no cell lies beyond 12.5 um of a tap, short
# rows beside the macros included.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
