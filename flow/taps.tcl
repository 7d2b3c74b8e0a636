# Tap and end cells

# Rows are cut 2 um around each macro. Short rows are kept, because the column west of the window SRAMs holds the
# AXI registers, and every row gets a tap at each end.
set halo 2.0
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 1.0
