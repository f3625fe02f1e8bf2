# Release 1.0's outline, derived in the plan's Sizes section from release
# 1.0's synthesized areas and held for the chip floorplan

# Edge and channels, in um
set edge 4.000
set channel 6.000

# Keep-out and spine
set keepout_width 40.000
set keepout_height 30.000
set keepout_west 45.000
set keepout_south 14.000
set keepout_north 6.000
set spine_height 50.000

# Partitions
# The top's die follows from these in its floorplan, 339.012 x 211.680 um.
set slice_width 138.834
set slice_height 76.680
set expander_width 40.392
set expander_height 203.310
