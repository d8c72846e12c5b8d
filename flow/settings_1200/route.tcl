# post-route repair
# A leaf's BUFx12 drove a row buffer bank's two 25 fF clock pins at 80.0 ps, on the clock-path limit, so the
# repair gives a clock buffer whose net is over 72 ps the next size.
set clock_slew_target 72
