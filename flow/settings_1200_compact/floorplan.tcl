# release 3.0: the grade in the next die's slot of 186 x 93 um
# The slot fixes the die: 3,444 sites by 344 rows (185.976 x 92.88 um), with the core 2.16 um inside it on the
# site and row grid, 3,364 sites by 328 rows (181.656 x 88.56 um). The starting utilization follows from it.
set outline_width 185.976
set outline_height 92.88

# The core is 11.88 um narrower and 10.53 um lower than release 2.x's. Release 2.x's 18 um row-buffer channels
# and 24 um accumulator channel would leave the order-queue macro 7.4 um from the row buffer, which the 14 um rule
# blocks. The channels go to the plan's minimums, which leaves the request rows their gap beside the order queue.
set row_buffer_channel 14.0
set accumulator_channel 20.0

# the ports on release 1.1's edges, in its order along each edge, placed afresh for this floorplan
set pin_view ""
set pin_order_view $::env(FLOW_ROOT)/flow/pins/cavally_egr.pins

# the bump view made from this die
set bump_view $::env(FLOW_ROOT)/flow/bumps/cavally_egr_compact.bumps
