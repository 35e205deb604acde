# Rows beside the macros

# Rows stop 3 um short of every macro, so the last rail beside a slice
# keeps room for its vias up to the grid.
cut_rows -halo_width_x 3.0 -halo_width_y 3.0
