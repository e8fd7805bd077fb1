# TAPS AND END CAPS
# Rows are cut with the same halo as the macro keep-outs, which removes the
# rows of the VOQ channel. A row piece too short for a tap is dropped, since
# the cells on it would lie out of a tap's reach.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 14
