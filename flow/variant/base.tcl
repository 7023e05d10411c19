# Base outline

set die_height $base_die_height
set remove_north_band 0

# The east end stays at a third of its area, so its corners stay free.
set east_corner_blockage 0.0
