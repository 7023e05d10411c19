# Smaller outline

# The base die less a north band of 36 rows.
set die_height $smaller_die_height
set remove_north_band 1

# The east end fills to nearly 60%, and the placer then packs flip-flops
# into its far corners, so 100 um squares there are blocked.
set east_corner_blockage 100.0
