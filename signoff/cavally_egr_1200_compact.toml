include = "signoff/cavally_egr_1200_compact.limits.toml"
name = "cavally_egr-1200-compact"
# release 2.3's function (CTRL in the RTL) laid out anew in the next die's slot of 186 x 93 um: its patched RTL,
# its bench, and its synthesis in a folder of its own
design = "$build/g1200_share_off/design.json"
patience = 2

[vars]
build = "build"
compact = "g1200_compact"

[files]
synth = "$build/$compact/synth/cavally_egr.v"
def = "$build/$compact/flow/final.def"
gds = "$build/$compact/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cavally_egr_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cavally_egr_1200_shift.sdc"]

# the kit's macros, with the project's simulation models and power-free views: the
# specification's macro power is added per instance, so the kit's placeholder power is left out
[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "$build/macro_lib/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lib = { typical = "$build/macro_lib/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
lib = { typical = "$build/macro_lib/fakeram_32x46.lib" }
model = ["rtl/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "$build/macro_lib/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first placement"

# inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the register map decodes ahb_haddr[11:0] only, and the fabric selects the block by ahb_hsel"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so ahb_htrans[1] alone tells an active transfer from IDLE and BUSY"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchroniser in its own domain and is used synchronously after it"

# configuration bridge and the core reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.request", "u_cdc_bridge.acknowledge", "u_core_reset_sync.stage2"]
reason = "the bridge's four-phase request and acknowledge, and the core domain's reset state for the fabric side, each enter a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.held_address", "u_cdc_bridge.held_write", "u_cdc_bridge.held_wdata", "u_cdc_bridge.held_rdata"]
reason = "held request and response words stay stable from before the request until the acknowledge falls, and are loaded only behind the synchronised request or acknowledge"

[power]
workload = "test=workload,seed=1"
mode = "func"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# The ports stand on release 2.3's edges in its order along each edge (release 1.1's pin view), placed afresh
# for the smaller outline; nothing else of release 2.3's layout is kept.
[frozen]
start = "$build/g1200_share_off/flow/final.def"
keep = ["ports", "pin_order"]
