# =============================================================================
# rme_top.toml: sign-off configuration of the top level
# =============================================================================
include = "signoff/rme_top.limits.toml"
design  = "designs/rme_top.json"
patience = 4

[files]
synth = "build/rme_top/synth/synth.v"
def   = "build/rme_top/final/final.def"
gds   = "build/rme_top/final/final.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "rme_tile"
lef  = "build/rme_tile/views/rme_tile.lef"
gds  = "build/rme_tile/final/final.gds"
lib  = { slow = "build/rme_tile/views/rme_tile_slow.lib", typical = "build/rme_tile/views/rme_tile_typical.lib", fast = "build/rme_tile/views/rme_tile_fast.lib" }

# Supply feed points on the M9 straps, one a bump site for each rail. The
# SoC's bump pitch is not given; 80 um for each rail is assumed, with the VSS
# sites half a pitch off the VDD ones.
[power]
# Written by scripts/bump_sources.py from build/rme_top/final/final.def, pitch 80 um
sources.VDD = [["M9", 48.680, 40.000], ["M9", 48.680, 120.000], ["M9", 48.680, 200.000], ["M9", 48.680, 280.000], ["M9", 128.680, 40.000], ["M9", 128.680, 120.000], ["M9", 128.680, 200.000], ["M9", 128.680, 280.000], ["M9", 208.680, 40.000], ["M9", 208.680, 120.000], ["M9", 208.680, 200.000], ["M9", 208.680, 280.000], ["M9", 288.680, 40.000], ["M9", 288.680, 120.000], ["M9", 288.680, 200.000], ["M9", 288.680, 280.000], ["M9", 368.680, 40.000], ["M9", 368.680, 120.000], ["M9", 368.680, 200.000], ["M9", 368.680, 280.000], ["M9", 448.680, 40.000], ["M9", 448.680, 120.000], ["M9", 448.680, 200.000], ["M9", 448.680, 280.000]]
sources.VSS = [["M9", 86.080, 80.000], ["M9", 86.080, 160.000], ["M9", 86.080, 240.000], ["M9", 86.080, 320.000], ["M9", 166.080, 80.000], ["M9", 166.080, 160.000], ["M9", 166.080, 240.000], ["M9", 166.080, 320.000], ["M9", 246.080, 80.000], ["M9", 246.080, 160.000], ["M9", 246.080, 240.000], ["M9", 246.080, 320.000], ["M9", 326.080, 80.000], ["M9", 326.080, 160.000], ["M9", 326.080, 240.000], ["M9", 326.080, 320.000], ["M9", 406.080, 80.000], ["M9", 406.080, 160.000], ["M9", 406.080, 240.000], ["M9", 406.080, 320.000], ["M9", 486.080, 80.000], ["M9", 486.080, 160.000], ["M9", 486.080, 240.000], ["M9", 486.080, 320.000]]

[[mode]]
name = "func"
sdc  = ["constraints/rme_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/rme_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[crossing]]
scheme = "reset"
from   = ["rst_n", "preset_n"]
modes  = ["func"]
reason = "each raw reset enters only its domain's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_regfile.ack", "u_regfile.irq_line", "u_regfile.reset_status"]
reason = "the APB handshake's request and acknowledge, the interrupt level and the core's stretched reset status, each through one rme_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.address", "u_apb_bridge.write_data", "u_apb_bridge.write", "u_apb_bridge.strobe"]
reason = "held in pclk registers for the whole handshake; the core uses them only on an access, which follows from the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.rdata", "u_regfile.slverr"]
reason = "held in core registers until the acknowledge falls; the bridge takes them only once it has seen the synchronised acknowledge"

[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_pprot"]
reason = "the bridge starts an access on PSEL alone and answers no earlier than the access phase, two pclk edges on; PPROT is ignored, since the block has no protection levels (Winkle-RME interface, section 2.1)"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# Test ports in the functional mode: four tenths of their clock's period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.3556]
output_ns = [0.0, 0.3556]

# Shift mode keeps the functional port budgets.
[[timing.port]]
name      = "s_feat_*"
modes     = ["shift"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name      = "m_res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 2.25]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port: driven by a BUFx4 and loading about 50 um of wire and one input.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10
