# Cut rows around macros

# The kit has no tap cells; cutting the rows leaves each macro a halo free of cells.
cut_rows -halo_width_x $::env(MACRO_ROW_HALO_X) -halo_width_y $::env(MACRO_ROW_HALO_Y)
