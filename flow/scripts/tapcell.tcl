# Rows keep 5 um from every macro, and row pieces under 14 um go, since a tap
# every 14 um could not serve them.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 5 -halo_width_y 5 -row_min_width 14
