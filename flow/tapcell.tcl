# Tap and end cells
# Rows are cut 5 um either side of each macro, which keeps its pin-access gap
# free of cells, and 1 um above and below. Taps every 25 um keep each cell
# well within the kit's 30 um.
set tap_master $::env(TAP_CELL_NAME)
tapcell \
    -distance 25 \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x 5.0 \
    -halo_width_y 1.08
