# ROWS
# The kit needs no taps. Rows are cut back from each SRAM by its halo, which
# keeps cells clear of the macro edge and its pins.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
