# Smaller outline

# The base die less the north band that the floorplan sizes.
set remove_north_band 1

# The east end fills to nearly 60%, and the placer then packs flip-flops
# into its far corners, so 100 um squares there are blocked.
set east_corner_blockage 100.0
