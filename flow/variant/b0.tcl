# Smaller outline

# The base die less a north band of 36 rows.
set die_height $smaller_die_height
set remove_north_band 1

# The east end fills to nearly 60%, and the placer then packs flip-flops
# into its far corners, so 100 um squares there are blocked.
set east_corner_blockage 100.0

# Cut the west side into arms of four nodes
# With six, the far west arm's nodes saw 0.762 ns of slew at ss in
# sign-off (run r31), over the 0.75 ns limit, at the end of about 1,600 um
# of arm.
set arm_nodes 5
