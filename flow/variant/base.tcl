# Base outline

set remove_north_band 0
