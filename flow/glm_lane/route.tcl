# Lane steps ahead of routing

# Clock trunks
# The four 512x32 memories in the middle close Metal1 to Metal4 over 843 by 383 um, with a 10 um channel
# between their columns. Routed round the block, the trunk into the south half came out twice its estimated
# length and clocked that half 0.25 ns late, so the trunks are held near their estimated length and take
# the channel.
hold_clock_trunks
