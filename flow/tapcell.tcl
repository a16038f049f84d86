# Row cutting and well taps

# Cut the rows a little clear of the macros so their edge pins stay reachable.
# Drop row pieces shorter than 14 um, such as the east strip, because they take no tap.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x 4.6 -halo_width_y 2.72 -row_min_width 14.0
