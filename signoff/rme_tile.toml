# =============================================================================
# rme_tile.toml: sign-off configuration of the correlation tile
# =============================================================================
include = "signoff/rme_tile.limits.toml"
design  = "designs/rme_tile.json"

[files]
synth = "build/rme_tile/synth/synth.v"
def   = "build/rme_tile/final/final.def"
gds   = "build/rme_tile/final/final.gds"

[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc  = ["constraints/rme_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/rme_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# Tile ports: driven from the top's stage-B registers over a short distance,
# and loaded by the top's result stage; a third of the period each way.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# Power at the workload run, 5 % below release 1.0.1 (11.71 mW)
[[goal]]
figure = "power_mw"
max    = 11.1
