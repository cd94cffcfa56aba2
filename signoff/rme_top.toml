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

# Supply feed points on the M9 straps under each bump's pad. The SoC's bump
# pitch is not given; 80 um for each rail is assumed, with the VSS sites half a
# pitch off the VDD ones, and pads of 16 um, fed at points 2 um apart along
# every strap of the rail that the pad covers.
[power]
# Written by scripts/bump_sources.py from build/rme_top/final/final.def, pitch 80 um, pad 16 um, points 2 um apart
sources.VDD = [["M9", 39.080, 32.000], ["M9", 39.080, 34.000], ["M9", 39.080, 36.000], ["M9", 39.080, 38.000], ["M9", 39.080, 40.000], ["M9", 39.080, 42.000], ["M9", 39.080, 44.000], ["M9", 39.080, 46.000], ["M9", 39.080, 48.000], ["M9", 39.080, 112.000], ["M9", 39.080, 114.000], ["M9", 39.080, 116.000], ["M9", 39.080, 118.000], ["M9", 39.080, 120.000], ["M9", 39.080, 122.000], ["M9", 39.080, 124.000], ["M9", 39.080, 126.000], ["M9", 39.080, 128.000], ["M9", 39.080, 192.000], ["M9", 39.080, 194.000], ["M9", 39.080, 196.000], ["M9", 39.080, 198.000], ["M9", 39.080, 200.000], ["M9", 39.080, 202.000], ["M9", 39.080, 204.000], ["M9", 39.080, 206.000], ["M9", 39.080, 208.000], ["M9", 39.080, 272.000], ["M9", 39.080, 274.000], ["M9", 39.080, 276.000], ["M9", 39.080, 278.000], ["M9", 39.080, 280.000], ["M9", 39.080, 282.000], ["M9", 39.080, 284.000], ["M9", 39.080, 286.000], ["M9", 39.080, 288.000], ["M9", 47.080, 32.000], ["M9", 47.080, 34.000], ["M9", 47.080, 36.000], ["M9", 47.080, 38.000], ["M9", 47.080, 40.000], ["M9", 47.080, 42.000], ["M9", 47.080, 44.000], ["M9", 47.080, 46.000], ["M9", 47.080, 48.000], ["M9", 47.080, 112.000], ["M9", 47.080, 114.000], ["M9", 47.080, 116.000], ["M9", 47.080, 118.000], ["M9", 47.080, 120.000], ["M9", 47.080, 122.000], ["M9", 47.080, 124.000], ["M9", 47.080, 126.000], ["M9", 47.080, 128.000], ["M9", 47.080, 192.000], ["M9", 47.080, 194.000], ["M9", 47.080, 196.000], ["M9", 47.080, 198.000], ["M9", 47.080, 200.000], ["M9", 47.080, 202.000], ["M9", 47.080, 204.000], ["M9", 47.080, 206.000], ["M9", 47.080, 208.000], ["M9", 47.080, 272.000], ["M9", 47.080, 274.000], ["M9", 47.080, 276.000], ["M9", 47.080, 278.000], ["M9", 47.080, 280.000], ["M9", 47.080, 282.000], ["M9", 47.080, 284.000], ["M9", 47.080, 286.000], ["M9", 47.080, 288.000], ["M9", 119.080, 32.000], ["M9", 119.080, 34.000], ["M9", 119.080, 36.000], ["M9", 119.080, 38.000], ["M9", 119.080, 40.000], ["M9", 119.080, 42.000], ["M9", 119.080, 44.000], ["M9", 119.080, 46.000], ["M9", 119.080, 48.000], ["M9", 119.080, 112.000], ["M9", 119.080, 114.000], ["M9", 119.080, 116.000], ["M9", 119.080, 118.000], ["M9", 119.080, 120.000], ["M9", 119.080, 122.000], ["M9", 119.080, 124.000], ["M9", 119.080, 126.000], ["M9", 119.080, 128.000], ["M9", 119.080, 192.000], ["M9", 119.080, 194.000], ["M9", 119.080, 196.000], ["M9", 119.080, 198.000], ["M9", 119.080, 200.000], ["M9", 119.080, 202.000], ["M9", 119.080, 204.000], ["M9", 119.080, 206.000], ["M9", 119.080, 208.000], ["M9", 119.080, 272.000], ["M9", 119.080, 274.000], ["M9", 119.080, 276.000], ["M9", 119.080, 278.000], ["M9", 119.080, 280.000], ["M9", 119.080, 282.000], ["M9", 119.080, 284.000], ["M9", 119.080, 286.000], ["M9", 119.080, 288.000], ["M9", 127.080, 32.000], ["M9", 127.080, 34.000], ["M9", 127.080, 36.000], ["M9", 127.080, 38.000], ["M9", 127.080, 40.000], ["M9", 127.080, 42.000], ["M9", 127.080, 44.000], ["M9", 127.080, 46.000], ["M9", 127.080, 48.000], ["M9", 127.080, 112.000], ["M9", 127.080, 114.000], ["M9", 127.080, 116.000], ["M9", 127.080, 118.000], ["M9", 127.080, 120.000], ["M9", 127.080, 122.000], ["M9", 127.080, 124.000], ["M9", 127.080, 126.000], ["M9", 127.080, 128.000], ["M9", 127.080, 192.000], ["M9", 127.080, 194.000], ["M9", 127.080, 196.000], ["M9", 127.080, 198.000], ["M9", 127.080, 200.000], ["M9", 127.080, 202.000], ["M9", 127.080, 204.000], ["M9", 127.080, 206.000], ["M9", 127.080, 208.000], ["M9", 127.080, 272.000], ["M9", 127.080, 274.000], ["M9", 127.080, 276.000], ["M9", 127.080, 278.000], ["M9", 127.080, 280.000], ["M9", 127.080, 282.000], ["M9", 127.080, 284.000], ["M9", 127.080, 286.000], ["M9", 127.080, 288.000], ["M9", 199.080, 32.000], ["M9", 199.080, 34.000], ["M9", 199.080, 36.000], ["M9", 199.080, 38.000], ["M9", 199.080, 40.000], ["M9", 199.080, 42.000], ["M9", 199.080, 44.000], ["M9", 199.080, 46.000], ["M9", 199.080, 48.000], ["M9", 199.080, 112.000], ["M9", 199.080, 114.000], ["M9", 199.080, 116.000], ["M9", 199.080, 118.000], ["M9", 199.080, 120.000], ["M9", 199.080, 122.000], ["M9", 199.080, 124.000], ["M9", 199.080, 126.000], ["M9", 199.080, 128.000], ["M9", 199.080, 192.000], ["M9", 199.080, 194.000], ["M9", 199.080, 196.000], ["M9", 199.080, 198.000], ["M9", 199.080, 200.000], ["M9", 199.080, 202.000], ["M9", 199.080, 204.000], ["M9", 199.080, 206.000], ["M9", 199.080, 208.000], ["M9", 199.080, 272.000], ["M9", 199.080, 274.000], ["M9", 199.080, 276.000], ["M9", 199.080, 278.000], ["M9", 199.080, 280.000], ["M9", 199.080, 282.000], ["M9", 199.080, 284.000], ["M9", 199.080, 286.000], ["M9", 199.080, 288.000], ["M9", 207.080, 32.000], ["M9", 207.080, 34.000], ["M9", 207.080, 36.000], ["M9", 207.080, 38.000], ["M9", 207.080, 40.000], ["M9", 207.080, 42.000], ["M9", 207.080, 44.000], ["M9", 207.080, 46.000], ["M9", 207.080, 48.000], ["M9", 207.080, 112.000], ["M9", 207.080, 114.000], ["M9", 207.080, 116.000], ["M9", 207.080, 118.000], ["M9", 207.080, 120.000], ["M9", 207.080, 122.000], ["M9", 207.080, 124.000], ["M9", 207.080, 126.000], ["M9", 207.080, 128.000], ["M9", 207.080, 192.000], ["M9", 207.080, 194.000], ["M9", 207.080, 196.000], ["M9", 207.080, 198.000], ["M9", 207.080, 200.000], ["M9", 207.080, 202.000], ["M9", 207.080, 204.000], ["M9", 207.080, 206.000], ["M9", 207.080, 208.000], ["M9", 207.080, 272.000], ["M9", 207.080, 274.000], ["M9", 207.080, 276.000], ["M9", 207.080, 278.000], ["M9", 207.080, 280.000], ["M9", 207.080, 282.000], ["M9", 207.080, 284.000], ["M9", 207.080, 286.000], ["M9", 207.080, 288.000], ["M9", 279.080, 32.000], ["M9", 279.080, 34.000], ["M9", 279.080, 36.000], ["M9", 279.080, 38.000], ["M9", 279.080, 40.000], ["M9", 279.080, 42.000], ["M9", 279.080, 44.000], ["M9", 279.080, 46.000], ["M9", 279.080, 48.000], ["M9", 279.080, 112.000], ["M9", 279.080, 114.000], ["M9", 279.080, 116.000], ["M9", 279.080, 118.000], ["M9", 279.080, 120.000], ["M9", 279.080, 122.000], ["M9", 279.080, 124.000], ["M9", 279.080, 126.000], ["M9", 279.080, 128.000], ["M9", 279.080, 192.000], ["M9", 279.080, 194.000], ["M9", 279.080, 196.000], ["M9", 279.080, 198.000], ["M9", 279.080, 200.000], ["M9", 279.080, 202.000], ["M9", 279.080, 204.000], ["M9", 279.080, 206.000], ["M9", 279.080, 208.000], ["M9", 279.080, 272.000], ["M9", 279.080, 274.000], ["M9", 279.080, 276.000], ["M9", 279.080, 278.000], ["M9", 279.080, 280.000], ["M9", 279.080, 282.000], ["M9", 279.080, 284.000], ["M9", 279.080, 286.000], ["M9", 279.080, 288.000], ["M9", 287.080, 32.000], ["M9", 287.080, 34.000], ["M9", 287.080, 36.000], ["M9", 287.080, 38.000], ["M9", 287.080, 40.000], ["M9", 287.080, 42.000], ["M9", 287.080, 44.000], ["M9", 287.080, 46.000], ["M9", 287.080, 48.000], ["M9", 287.080, 112.000], ["M9", 287.080, 114.000], ["M9", 287.080, 116.000], ["M9", 287.080, 118.000], ["M9", 287.080, 120.000], ["M9", 287.080, 122.000], ["M9", 287.080, 124.000], ["M9", 287.080, 126.000], ["M9", 287.080, 128.000], ["M9", 287.080, 192.000], ["M9", 287.080, 194.000], ["M9", 287.080, 196.000], ["M9", 287.080, 198.000], ["M9", 287.080, 200.000], ["M9", 287.080, 202.000], ["M9", 287.080, 204.000], ["M9", 287.080, 206.000], ["M9", 287.080, 208.000], ["M9", 287.080, 272.000], ["M9", 287.080, 274.000], ["M9", 287.080, 276.000], ["M9", 287.080, 278.000], ["M9", 287.080, 280.000], ["M9", 287.080, 282.000], ["M9", 287.080, 284.000], ["M9", 287.080, 286.000], ["M9", 287.080, 288.000], ["M9", 359.080, 32.000], ["M9", 359.080, 34.000], ["M9", 359.080, 36.000], ["M9", 359.080, 38.000], ["M9", 359.080, 40.000], ["M9", 359.080, 42.000], ["M9", 359.080, 44.000], ["M9", 359.080, 46.000], ["M9", 359.080, 48.000], ["M9", 359.080, 112.000], ["M9", 359.080, 114.000], ["M9", 359.080, 116.000], ["M9", 359.080, 118.000], ["M9", 359.080, 120.000], ["M9", 359.080, 122.000], ["M9", 359.080, 124.000], ["M9", 359.080, 126.000], ["M9", 359.080, 128.000], ["M9", 359.080, 192.000], ["M9", 359.080, 194.000], ["M9", 359.080, 196.000], ["M9", 359.080, 198.000], ["M9", 359.080, 200.000], ["M9", 359.080, 202.000], ["M9", 359.080, 204.000], ["M9", 359.080, 206.000], ["M9", 359.080, 208.000], ["M9", 359.080, 272.000], ["M9", 359.080, 274.000], ["M9", 359.080, 276.000], ["M9", 359.080, 278.000], ["M9", 359.080, 280.000], ["M9", 359.080, 282.000], ["M9", 359.080, 284.000], ["M9", 359.080, 286.000], ["M9", 359.080, 288.000], ["M9", 367.080, 32.000], ["M9", 367.080, 34.000], ["M9", 367.080, 36.000], ["M9", 367.080, 38.000], ["M9", 367.080, 40.000], ["M9", 367.080, 42.000], ["M9", 367.080, 44.000], ["M9", 367.080, 46.000], ["M9", 367.080, 48.000], ["M9", 367.080, 112.000], ["M9", 367.080, 114.000], ["M9", 367.080, 116.000], ["M9", 367.080, 118.000], ["M9", 367.080, 120.000], ["M9", 367.080, 122.000], ["M9", 367.080, 124.000], ["M9", 367.080, 126.000], ["M9", 367.080, 128.000], ["M9", 367.080, 192.000], ["M9", 367.080, 194.000], ["M9", 367.080, 196.000], ["M9", 367.080, 198.000], ["M9", 367.080, 200.000], ["M9", 367.080, 202.000], ["M9", 367.080, 204.000], ["M9", 367.080, 206.000], ["M9", 367.080, 208.000], ["M9", 367.080, 272.000], ["M9", 367.080, 274.000], ["M9", 367.080, 276.000], ["M9", 367.080, 278.000], ["M9", 367.080, 280.000], ["M9", 367.080, 282.000], ["M9", 367.080, 284.000], ["M9", 367.080, 286.000], ["M9", 367.080, 288.000], ["M9", 439.080, 32.000], ["M9", 439.080, 34.000], ["M9", 439.080, 36.000], ["M9", 439.080, 38.000], ["M9", 439.080, 40.000], ["M9", 439.080, 42.000], ["M9", 439.080, 44.000], ["M9", 439.080, 46.000], ["M9", 439.080, 48.000], ["M9", 439.080, 112.000], ["M9", 439.080, 114.000], ["M9", 439.080, 116.000], ["M9", 439.080, 118.000], ["M9", 439.080, 120.000], ["M9", 439.080, 122.000], ["M9", 439.080, 124.000], ["M9", 439.080, 126.000], ["M9", 439.080, 128.000], ["M9", 439.080, 192.000], ["M9", 439.080, 194.000], ["M9", 439.080, 196.000], ["M9", 439.080, 198.000], ["M9", 439.080, 200.000], ["M9", 439.080, 202.000], ["M9", 439.080, 204.000], ["M9", 439.080, 206.000], ["M9", 439.080, 208.000], ["M9", 439.080, 272.000], ["M9", 439.080, 274.000], ["M9", 439.080, 276.000], ["M9", 439.080, 278.000], ["M9", 439.080, 280.000], ["M9", 439.080, 282.000], ["M9", 439.080, 284.000], ["M9", 439.080, 286.000], ["M9", 439.080, 288.000], ["M9", 447.080, 32.000], ["M9", 447.080, 34.000], ["M9", 447.080, 36.000], ["M9", 447.080, 38.000], ["M9", 447.080, 40.000], ["M9", 447.080, 42.000], ["M9", 447.080, 44.000], ["M9", 447.080, 46.000], ["M9", 447.080, 48.000], ["M9", 447.080, 112.000], ["M9", 447.080, 114.000], ["M9", 447.080, 116.000], ["M9", 447.080, 118.000], ["M9", 447.080, 120.000], ["M9", 447.080, 122.000], ["M9", 447.080, 124.000], ["M9", 447.080, 126.000], ["M9", 447.080, 128.000], ["M9", 447.080, 192.000], ["M9", 447.080, 194.000], ["M9", 447.080, 196.000], ["M9", 447.080, 198.000], ["M9", 447.080, 200.000], ["M9", 447.080, 202.000], ["M9", 447.080, 204.000], ["M9", 447.080, 206.000], ["M9", 447.080, 208.000], ["M9", 447.080, 272.000], ["M9", 447.080, 274.000], ["M9", 447.080, 276.000], ["M9", 447.080, 278.000], ["M9", 447.080, 280.000], ["M9", 447.080, 282.000], ["M9", 447.080, 284.000], ["M9", 447.080, 286.000], ["M9", 447.080, 288.000]]
sources.VSS = [["M9", 75.080, 72.000], ["M9", 75.080, 74.000], ["M9", 75.080, 76.000], ["M9", 75.080, 78.000], ["M9", 75.080, 80.000], ["M9", 75.080, 82.000], ["M9", 75.080, 84.000], ["M9", 75.080, 86.000], ["M9", 75.080, 88.000], ["M9", 75.080, 152.000], ["M9", 75.080, 154.000], ["M9", 75.080, 156.000], ["M9", 75.080, 158.000], ["M9", 75.080, 160.000], ["M9", 75.080, 162.000], ["M9", 75.080, 164.000], ["M9", 75.080, 166.000], ["M9", 75.080, 168.000], ["M9", 75.080, 232.000], ["M9", 75.080, 234.000], ["M9", 75.080, 236.000], ["M9", 75.080, 238.000], ["M9", 75.080, 240.000], ["M9", 75.080, 242.000], ["M9", 75.080, 244.000], ["M9", 75.080, 246.000], ["M9", 75.080, 248.000], ["M9", 75.080, 312.000], ["M9", 75.080, 314.000], ["M9", 75.080, 316.000], ["M9", 75.080, 318.000], ["M9", 75.080, 320.000], ["M9", 75.080, 322.000], ["M9", 75.080, 324.000], ["M9", 75.080, 326.000], ["M9", 75.080, 328.000], ["M9", 83.080, 72.000], ["M9", 83.080, 74.000], ["M9", 83.080, 76.000], ["M9", 83.080, 78.000], ["M9", 83.080, 80.000], ["M9", 83.080, 82.000], ["M9", 83.080, 84.000], ["M9", 83.080, 86.000], ["M9", 83.080, 88.000], ["M9", 83.080, 152.000], ["M9", 83.080, 154.000], ["M9", 83.080, 156.000], ["M9", 83.080, 158.000], ["M9", 83.080, 160.000], ["M9", 83.080, 162.000], ["M9", 83.080, 164.000], ["M9", 83.080, 166.000], ["M9", 83.080, 168.000], ["M9", 83.080, 232.000], ["M9", 83.080, 234.000], ["M9", 83.080, 236.000], ["M9", 83.080, 238.000], ["M9", 83.080, 240.000], ["M9", 83.080, 242.000], ["M9", 83.080, 244.000], ["M9", 83.080, 246.000], ["M9", 83.080, 248.000], ["M9", 83.080, 312.000], ["M9", 83.080, 314.000], ["M9", 83.080, 316.000], ["M9", 83.080, 318.000], ["M9", 83.080, 320.000], ["M9", 83.080, 322.000], ["M9", 83.080, 324.000], ["M9", 83.080, 326.000], ["M9", 83.080, 328.000], ["M9", 155.080, 72.000], ["M9", 155.080, 74.000], ["M9", 155.080, 76.000], ["M9", 155.080, 78.000], ["M9", 155.080, 80.000], ["M9", 155.080, 82.000], ["M9", 155.080, 84.000], ["M9", 155.080, 86.000], ["M9", 155.080, 88.000], ["M9", 155.080, 152.000], ["M9", 155.080, 154.000], ["M9", 155.080, 156.000], ["M9", 155.080, 158.000], ["M9", 155.080, 160.000], ["M9", 155.080, 162.000], ["M9", 155.080, 164.000], ["M9", 155.080, 166.000], ["M9", 155.080, 168.000], ["M9", 155.080, 232.000], ["M9", 155.080, 234.000], ["M9", 155.080, 236.000], ["M9", 155.080, 238.000], ["M9", 155.080, 240.000], ["M9", 155.080, 242.000], ["M9", 155.080, 244.000], ["M9", 155.080, 246.000], ["M9", 155.080, 248.000], ["M9", 155.080, 312.000], ["M9", 155.080, 314.000], ["M9", 155.080, 316.000], ["M9", 155.080, 318.000], ["M9", 155.080, 320.000], ["M9", 155.080, 322.000], ["M9", 155.080, 324.000], ["M9", 155.080, 326.000], ["M9", 155.080, 328.000], ["M9", 163.080, 72.000], ["M9", 163.080, 74.000], ["M9", 163.080, 76.000], ["M9", 163.080, 78.000], ["M9", 163.080, 80.000], ["M9", 163.080, 82.000], ["M9", 163.080, 84.000], ["M9", 163.080, 86.000], ["M9", 163.080, 88.000], ["M9", 163.080, 152.000], ["M9", 163.080, 154.000], ["M9", 163.080, 156.000], ["M9", 163.080, 158.000], ["M9", 163.080, 160.000], ["M9", 163.080, 162.000], ["M9", 163.080, 164.000], ["M9", 163.080, 166.000], ["M9", 163.080, 168.000], ["M9", 163.080, 232.000], ["M9", 163.080, 234.000], ["M9", 163.080, 236.000], ["M9", 163.080, 238.000], ["M9", 163.080, 240.000], ["M9", 163.080, 242.000], ["M9", 163.080, 244.000], ["M9", 163.080, 246.000], ["M9", 163.080, 248.000], ["M9", 163.080, 312.000], ["M9", 163.080, 314.000], ["M9", 163.080, 316.000], ["M9", 163.080, 318.000], ["M9", 163.080, 320.000], ["M9", 163.080, 322.000], ["M9", 163.080, 324.000], ["M9", 163.080, 326.000], ["M9", 163.080, 328.000], ["M9", 235.080, 72.000], ["M9", 235.080, 74.000], ["M9", 235.080, 76.000], ["M9", 235.080, 78.000], ["M9", 235.080, 80.000], ["M9", 235.080, 82.000], ["M9", 235.080, 84.000], ["M9", 235.080, 86.000], ["M9", 235.080, 88.000], ["M9", 235.080, 152.000], ["M9", 235.080, 154.000], ["M9", 235.080, 156.000], ["M9", 235.080, 158.000], ["M9", 235.080, 160.000], ["M9", 235.080, 162.000], ["M9", 235.080, 164.000], ["M9", 235.080, 166.000], ["M9", 235.080, 168.000], ["M9", 235.080, 232.000], ["M9", 235.080, 234.000], ["M9", 235.080, 236.000], ["M9", 235.080, 238.000], ["M9", 235.080, 240.000], ["M9", 235.080, 242.000], ["M9", 235.080, 244.000], ["M9", 235.080, 246.000], ["M9", 235.080, 248.000], ["M9", 235.080, 312.000], ["M9", 235.080, 314.000], ["M9", 235.080, 316.000], ["M9", 235.080, 318.000], ["M9", 235.080, 320.000], ["M9", 235.080, 322.000], ["M9", 235.080, 324.000], ["M9", 235.080, 326.000], ["M9", 235.080, 328.000], ["M9", 243.080, 72.000], ["M9", 243.080, 74.000], ["M9", 243.080, 76.000], ["M9", 243.080, 78.000], ["M9", 243.080, 80.000], ["M9", 243.080, 82.000], ["M9", 243.080, 84.000], ["M9", 243.080, 86.000], ["M9", 243.080, 88.000], ["M9", 243.080, 152.000], ["M9", 243.080, 154.000], ["M9", 243.080, 156.000], ["M9", 243.080, 158.000], ["M9", 243.080, 160.000], ["M9", 243.080, 162.000], ["M9", 243.080, 164.000], ["M9", 243.080, 166.000], ["M9", 243.080, 168.000], ["M9", 243.080, 232.000], ["M9", 243.080, 234.000], ["M9", 243.080, 236.000], ["M9", 243.080, 238.000], ["M9", 243.080, 240.000], ["M9", 243.080, 242.000], ["M9", 243.080, 244.000], ["M9", 243.080, 246.000], ["M9", 243.080, 248.000], ["M9", 243.080, 312.000], ["M9", 243.080, 314.000], ["M9", 243.080, 316.000], ["M9", 243.080, 318.000], ["M9", 243.080, 320.000], ["M9", 243.080, 322.000], ["M9", 243.080, 324.000], ["M9", 243.080, 326.000], ["M9", 243.080, 328.000], ["M9", 315.080, 72.000], ["M9", 315.080, 74.000], ["M9", 315.080, 76.000], ["M9", 315.080, 78.000], ["M9", 315.080, 80.000], ["M9", 315.080, 82.000], ["M9", 315.080, 84.000], ["M9", 315.080, 86.000], ["M9", 315.080, 88.000], ["M9", 315.080, 152.000], ["M9", 315.080, 154.000], ["M9", 315.080, 156.000], ["M9", 315.080, 158.000], ["M9", 315.080, 160.000], ["M9", 315.080, 162.000], ["M9", 315.080, 164.000], ["M9", 315.080, 166.000], ["M9", 315.080, 168.000], ["M9", 315.080, 232.000], ["M9", 315.080, 234.000], ["M9", 315.080, 236.000], ["M9", 315.080, 238.000], ["M9", 315.080, 240.000], ["M9", 315.080, 242.000], ["M9", 315.080, 244.000], ["M9", 315.080, 246.000], ["M9", 315.080, 248.000], ["M9", 315.080, 312.000], ["M9", 315.080, 314.000], ["M9", 315.080, 316.000], ["M9", 315.080, 318.000], ["M9", 315.080, 320.000], ["M9", 315.080, 322.000], ["M9", 315.080, 324.000], ["M9", 315.080, 326.000], ["M9", 315.080, 328.000], ["M9", 323.080, 72.000], ["M9", 323.080, 74.000], ["M9", 323.080, 76.000], ["M9", 323.080, 78.000], ["M9", 323.080, 80.000], ["M9", 323.080, 82.000], ["M9", 323.080, 84.000], ["M9", 323.080, 86.000], ["M9", 323.080, 88.000], ["M9", 323.080, 152.000], ["M9", 323.080, 154.000], ["M9", 323.080, 156.000], ["M9", 323.080, 158.000], ["M9", 323.080, 160.000], ["M9", 323.080, 162.000], ["M9", 323.080, 164.000], ["M9", 323.080, 166.000], ["M9", 323.080, 168.000], ["M9", 323.080, 232.000], ["M9", 323.080, 234.000], ["M9", 323.080, 236.000], ["M9", 323.080, 238.000], ["M9", 323.080, 240.000], ["M9", 323.080, 242.000], ["M9", 323.080, 244.000], ["M9", 323.080, 246.000], ["M9", 323.080, 248.000], ["M9", 323.080, 312.000], ["M9", 323.080, 314.000], ["M9", 323.080, 316.000], ["M9", 323.080, 318.000], ["M9", 323.080, 320.000], ["M9", 323.080, 322.000], ["M9", 323.080, 324.000], ["M9", 323.080, 326.000], ["M9", 323.080, 328.000], ["M9", 395.080, 72.000], ["M9", 395.080, 74.000], ["M9", 395.080, 76.000], ["M9", 395.080, 78.000], ["M9", 395.080, 80.000], ["M9", 395.080, 82.000], ["M9", 395.080, 84.000], ["M9", 395.080, 86.000], ["M9", 395.080, 88.000], ["M9", 395.080, 152.000], ["M9", 395.080, 154.000], ["M9", 395.080, 156.000], ["M9", 395.080, 158.000], ["M9", 395.080, 160.000], ["M9", 395.080, 162.000], ["M9", 395.080, 164.000], ["M9", 395.080, 166.000], ["M9", 395.080, 168.000], ["M9", 395.080, 232.000], ["M9", 395.080, 234.000], ["M9", 395.080, 236.000], ["M9", 395.080, 238.000], ["M9", 395.080, 240.000], ["M9", 395.080, 242.000], ["M9", 395.080, 244.000], ["M9", 395.080, 246.000], ["M9", 395.080, 248.000], ["M9", 395.080, 312.000], ["M9", 395.080, 314.000], ["M9", 395.080, 316.000], ["M9", 395.080, 318.000], ["M9", 395.080, 320.000], ["M9", 395.080, 322.000], ["M9", 395.080, 324.000], ["M9", 395.080, 326.000], ["M9", 395.080, 328.000], ["M9", 403.080, 72.000], ["M9", 403.080, 74.000], ["M9", 403.080, 76.000], ["M9", 403.080, 78.000], ["M9", 403.080, 80.000], ["M9", 403.080, 82.000], ["M9", 403.080, 84.000], ["M9", 403.080, 86.000], ["M9", 403.080, 88.000], ["M9", 403.080, 152.000], ["M9", 403.080, 154.000], ["M9", 403.080, 156.000], ["M9", 403.080, 158.000], ["M9", 403.080, 160.000], ["M9", 403.080, 162.000], ["M9", 403.080, 164.000], ["M9", 403.080, 166.000], ["M9", 403.080, 168.000], ["M9", 403.080, 232.000], ["M9", 403.080, 234.000], ["M9", 403.080, 236.000], ["M9", 403.080, 238.000], ["M9", 403.080, 240.000], ["M9", 403.080, 242.000], ["M9", 403.080, 244.000], ["M9", 403.080, 246.000], ["M9", 403.080, 248.000], ["M9", 403.080, 312.000], ["M9", 403.080, 314.000], ["M9", 403.080, 316.000], ["M9", 403.080, 318.000], ["M9", 403.080, 320.000], ["M9", 403.080, 322.000], ["M9", 403.080, 324.000], ["M9", 403.080, 326.000], ["M9", 403.080, 328.000], ["M9", 475.080, 72.000], ["M9", 475.080, 74.000], ["M9", 475.080, 76.000], ["M9", 475.080, 78.000], ["M9", 475.080, 80.000], ["M9", 475.080, 82.000], ["M9", 475.080, 84.000], ["M9", 475.080, 86.000], ["M9", 475.080, 88.000], ["M9", 475.080, 152.000], ["M9", 475.080, 154.000], ["M9", 475.080, 156.000], ["M9", 475.080, 158.000], ["M9", 475.080, 160.000], ["M9", 475.080, 162.000], ["M9", 475.080, 164.000], ["M9", 475.080, 166.000], ["M9", 475.080, 168.000], ["M9", 475.080, 232.000], ["M9", 475.080, 234.000], ["M9", 475.080, 236.000], ["M9", 475.080, 238.000], ["M9", 475.080, 240.000], ["M9", 475.080, 242.000], ["M9", 475.080, 244.000], ["M9", 475.080, 246.000], ["M9", 475.080, 248.000], ["M9", 475.080, 312.000], ["M9", 475.080, 314.000], ["M9", 475.080, 316.000], ["M9", 475.080, 318.000], ["M9", 475.080, 320.000], ["M9", 475.080, 322.000], ["M9", 475.080, 324.000], ["M9", 475.080, 326.000], ["M9", 475.080, 328.000], ["M9", 483.080, 72.000], ["M9", 483.080, 74.000], ["M9", 483.080, 76.000], ["M9", 483.080, 78.000], ["M9", 483.080, 80.000], ["M9", 483.080, 82.000], ["M9", 483.080, 84.000], ["M9", 483.080, 86.000], ["M9", 483.080, 88.000], ["M9", 483.080, 152.000], ["M9", 483.080, 154.000], ["M9", 483.080, 156.000], ["M9", 483.080, 158.000], ["M9", 483.080, 160.000], ["M9", 483.080, 162.000], ["M9", 483.080, 164.000], ["M9", 483.080, 166.000], ["M9", 483.080, 168.000], ["M9", 483.080, 232.000], ["M9", 483.080, 234.000], ["M9", 483.080, 236.000], ["M9", 483.080, 238.000], ["M9", 483.080, 240.000], ["M9", 483.080, 242.000], ["M9", 483.080, 244.000], ["M9", 483.080, 246.000], ["M9", 483.080, 248.000], ["M9", 483.080, 312.000], ["M9", 483.080, 314.000], ["M9", 483.080, 316.000], ["M9", 483.080, 318.000], ["M9", 483.080, 320.000], ["M9", 483.080, 322.000], ["M9", 483.080, 324.000], ["M9", 483.080, 326.000], ["M9", 483.080, 328.000]]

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

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile*.scan_in"]
modes  = ["func"]
reason = "in the functional mode scan_in reaches only the scan input of each tile's first chain, whose flops take no data while scan_en is 0; the path is false there and timed in shift mode"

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
