# Rows cut round the macros

# The halo matches the keep-out round each macro, so no sliver of row is
# left between two banks without a strap to feed its rails.
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 20
