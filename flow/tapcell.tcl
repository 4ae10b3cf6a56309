# rows are cut 2 um clear of the macros, and every row beside them keeps its taps
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 14
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 2 -halo_width_y 2
