# clock tree
# The tree's own skew is held to 35 ps, within the clock check's 5% of 833 ps after routing.
set extra_cts_args {-max_skew 35}

# The accumulator banks lie 86 and 110 um from the nearest ungated leaf. Their leaf buffers at the macro pins hung
# that length on the leaf's input net, 91 ps of slew there against the clock-path limit of 80 ps, so a repeater
# splits each such way in two.
set macro_clock_branch_length 60
