# Well taps and row ends of rob_bank

# A tap every 25 um of row puts every cell within 12.5 um of one, inside the
# kit's 30 um.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)
