# placement of the compact derivative
# The interpolator region is planned at 64%, and repair adds about 7% to the cells by global route. At the base's
# density of 0.60 the placer spread the interpolator's product rows into the channel, and their nets crossed the
# datapath column, where global route overflowed before its extra iterations and the wire grew 5% over 2.1's.
export PLACE_DENSITY = 0.68
