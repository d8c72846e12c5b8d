# Cavally-EGR, 1.2 GHz speed grade with CTRL in the smaller slot of the next die: the specification's limits.
# Targets hold at SS, 0.63 V, 100 C.
kind = "block"
kit = "asap7"

# planned size at eight lanes, the most that the architecture accepts: about 32,000 synthesized
# cells (38,300 placed instances); the ceiling is twice that
cells = 64000

[limits]
# 3% static drop at 1.25 times peak power is 2.4% at the peak workload
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# the specification's figures at full activity are for 1.1 GHz; at 1.2 GHz they scale by 12/11
[power.macro_mw]
fakeregfile_128x64 = 2.18
fakeram7_64x256 = 4.91
fakeregfile_64x64 = 1.31
fakeram_32x46 = 0.55

# scan shift: both clock ports at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# functional: the core clock of the 1.2 GHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift: every port at half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# north edge: lookups in, pooled data out; the host-side transaction layer is far
[[timing.port]]
name = ["lk_*", "po_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# south edge: row return in, read requests out; the channel controller abuts
[[timing.port]]
name = ["rr_*", "rq_*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# west edge: AHB-Lite on the fabric clock, clocks, resets and scan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# one row every 8 cycles is 19.2 GB/s at 1.2 GHz
[[goal]]
figure = "bench_row_cycles"
max = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 16

# the next die's slot: 186 x 93 um, 12% less than the 198.18 x 99.09 um of release 1.x; the bounding box is
# counted, so each edge is held to the slot by the floorplan check
[[goal]]
figure = "die_area_um2"
max = 17298

# peak power on the sustained workload: the macros at the grade's figures (20.40 mW, plus their nets) and the
# cells within the 11.8 mW that they draw at 1.1 GHz in release 1.1
[[goal]]
figure = "power_mw"
max = 32.4
