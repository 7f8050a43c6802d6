# Well taps and end caps
# Rows are cut 1 um around every macro. The macro placement leaves no row segment
# shorter than 14 um, so every segment gets its end caps and taps.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
