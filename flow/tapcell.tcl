# Rows around the macros

# Cut the rows under each macro and its halo. The kit needs no tap cells.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
