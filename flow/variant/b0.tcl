# Smaller outline

# The base die less the north band that the floorplan sizes.
set remove_north_band 1
