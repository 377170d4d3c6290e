# A 1.5:1 outline of at most 85% of 2.1's die, on whole rows and sites with the core margin of eight rows: 324 rows
# high (87.480 um) and 2,430 sites wide (131.220 um), 11,479.1 um2 (Release 3.0: the compact derivative, Outline).
# The starting utilization that the cells after the scan swap and the macros give on it also sizes the
# interpolator region and the channel.
FLOORPLAN_ARGS := --die 131.220 87.480 --utilization 0.64
