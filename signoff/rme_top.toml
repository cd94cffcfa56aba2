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
sources.VDD = [["M9", 36.080, 32.000], ["M9", 36.080, 34.000], ["M9", 36.080, 36.000], ["M9", 36.080, 38.000], ["M9", 36.080, 40.000], ["M9", 36.080, 42.000], ["M9", 36.080, 44.000], ["M9", 36.080, 46.000], ["M9", 36.080, 48.000], ["M9", 36.080, 112.000], ["M9", 36.080, 114.000], ["M9", 36.080, 116.000], ["M9", 36.080, 118.000], ["M9", 36.080, 120.000], ["M9", 36.080, 122.000], ["M9", 36.080, 124.000], ["M9", 36.080, 126.000], ["M9", 36.080, 128.000], ["M9", 36.080, 192.000], ["M9", 36.080, 194.000], ["M9", 36.080, 196.000], ["M9", 36.080, 198.000], ["M9", 36.080, 200.000], ["M9", 36.080, 202.000], ["M9", 36.080, 204.000], ["M9", 36.080, 206.000], ["M9", 36.080, 208.000], ["M9", 36.080, 272.000], ["M9", 36.080, 274.000], ["M9", 36.080, 276.000], ["M9", 36.080, 278.000], ["M9", 36.080, 280.000], ["M9", 36.080, 282.000], ["M9", 36.080, 284.000], ["M9", 36.080, 286.000], ["M9", 36.080, 288.000], ["M9", 42.080, 32.000], ["M9", 42.080, 34.000], ["M9", 42.080, 36.000], ["M9", 42.080, 38.000], ["M9", 42.080, 40.000], ["M9", 42.080, 42.000], ["M9", 42.080, 44.000], ["M9", 42.080, 46.000], ["M9", 42.080, 48.000], ["M9", 42.080, 112.000], ["M9", 42.080, 114.000], ["M9", 42.080, 116.000], ["M9", 42.080, 118.000], ["M9", 42.080, 120.000], ["M9", 42.080, 122.000], ["M9", 42.080, 124.000], ["M9", 42.080, 126.000], ["M9", 42.080, 128.000], ["M9", 42.080, 192.000], ["M9", 42.080, 194.000], ["M9", 42.080, 196.000], ["M9", 42.080, 198.000], ["M9", 42.080, 200.000], ["M9", 42.080, 202.000], ["M9", 42.080, 204.000], ["M9", 42.080, 206.000], ["M9", 42.080, 208.000], ["M9", 42.080, 272.000], ["M9", 42.080, 274.000], ["M9", 42.080, 276.000], ["M9", 42.080, 278.000], ["M9", 42.080, 280.000], ["M9", 42.080, 282.000], ["M9", 42.080, 284.000], ["M9", 42.080, 286.000], ["M9", 42.080, 288.000], ["M9", 114.080, 32.000], ["M9", 114.080, 34.000], ["M9", 114.080, 36.000], ["M9", 114.080, 38.000], ["M9", 114.080, 40.000], ["M9", 114.080, 42.000], ["M9", 114.080, 44.000], ["M9", 114.080, 46.000], ["M9", 114.080, 48.000], ["M9", 114.080, 112.000], ["M9", 114.080, 114.000], ["M9", 114.080, 116.000], ["M9", 114.080, 118.000], ["M9", 114.080, 120.000], ["M9", 114.080, 122.000], ["M9", 114.080, 124.000], ["M9", 114.080, 126.000], ["M9", 114.080, 128.000], ["M9", 114.080, 192.000], ["M9", 114.080, 194.000], ["M9", 114.080, 196.000], ["M9", 114.080, 198.000], ["M9", 114.080, 200.000], ["M9", 114.080, 202.000], ["M9", 114.080, 204.000], ["M9", 114.080, 206.000], ["M9", 114.080, 208.000], ["M9", 114.080, 272.000], ["M9", 114.080, 274.000], ["M9", 114.080, 276.000], ["M9", 114.080, 278.000], ["M9", 114.080, 280.000], ["M9", 114.080, 282.000], ["M9", 114.080, 284.000], ["M9", 114.080, 286.000], ["M9", 114.080, 288.000], ["M9", 120.080, 32.000], ["M9", 120.080, 34.000], ["M9", 120.080, 36.000], ["M9", 120.080, 38.000], ["M9", 120.080, 40.000], ["M9", 120.080, 42.000], ["M9", 120.080, 44.000], ["M9", 120.080, 46.000], ["M9", 120.080, 48.000], ["M9", 120.080, 112.000], ["M9", 120.080, 114.000], ["M9", 120.080, 116.000], ["M9", 120.080, 118.000], ["M9", 120.080, 120.000], ["M9", 120.080, 122.000], ["M9", 120.080, 124.000], ["M9", 120.080, 126.000], ["M9", 120.080, 128.000], ["M9", 120.080, 192.000], ["M9", 120.080, 194.000], ["M9", 120.080, 196.000], ["M9", 120.080, 198.000], ["M9", 120.080, 200.000], ["M9", 120.080, 202.000], ["M9", 120.080, 204.000], ["M9", 120.080, 206.000], ["M9", 120.080, 208.000], ["M9", 120.080, 272.000], ["M9", 120.080, 274.000], ["M9", 120.080, 276.000], ["M9", 120.080, 278.000], ["M9", 120.080, 280.000], ["M9", 120.080, 282.000], ["M9", 120.080, 284.000], ["M9", 120.080, 286.000], ["M9", 120.080, 288.000], ["M9", 126.080, 32.000], ["M9", 126.080, 34.000], ["M9", 126.080, 36.000], ["M9", 126.080, 38.000], ["M9", 126.080, 40.000], ["M9", 126.080, 42.000], ["M9", 126.080, 44.000], ["M9", 126.080, 46.000], ["M9", 126.080, 48.000], ["M9", 126.080, 112.000], ["M9", 126.080, 114.000], ["M9", 126.080, 116.000], ["M9", 126.080, 118.000], ["M9", 126.080, 120.000], ["M9", 126.080, 122.000], ["M9", 126.080, 124.000], ["M9", 126.080, 126.000], ["M9", 126.080, 128.000], ["M9", 126.080, 192.000], ["M9", 126.080, 194.000], ["M9", 126.080, 196.000], ["M9", 126.080, 198.000], ["M9", 126.080, 200.000], ["M9", 126.080, 202.000], ["M9", 126.080, 204.000], ["M9", 126.080, 206.000], ["M9", 126.080, 208.000], ["M9", 126.080, 272.000], ["M9", 126.080, 274.000], ["M9", 126.080, 276.000], ["M9", 126.080, 278.000], ["M9", 126.080, 280.000], ["M9", 126.080, 282.000], ["M9", 126.080, 284.000], ["M9", 126.080, 286.000], ["M9", 126.080, 288.000], ["M9", 192.080, 32.000], ["M9", 192.080, 34.000], ["M9", 192.080, 36.000], ["M9", 192.080, 38.000], ["M9", 192.080, 40.000], ["M9", 192.080, 42.000], ["M9", 192.080, 44.000], ["M9", 192.080, 46.000], ["M9", 192.080, 48.000], ["M9", 192.080, 112.000], ["M9", 192.080, 114.000], ["M9", 192.080, 116.000], ["M9", 192.080, 118.000], ["M9", 192.080, 120.000], ["M9", 192.080, 122.000], ["M9", 192.080, 124.000], ["M9", 192.080, 126.000], ["M9", 192.080, 128.000], ["M9", 192.080, 192.000], ["M9", 192.080, 194.000], ["M9", 192.080, 196.000], ["M9", 192.080, 198.000], ["M9", 192.080, 200.000], ["M9", 192.080, 202.000], ["M9", 192.080, 204.000], ["M9", 192.080, 206.000], ["M9", 192.080, 208.000], ["M9", 192.080, 272.000], ["M9", 192.080, 274.000], ["M9", 192.080, 276.000], ["M9", 192.080, 278.000], ["M9", 192.080, 280.000], ["M9", 192.080, 282.000], ["M9", 192.080, 284.000], ["M9", 192.080, 286.000], ["M9", 192.080, 288.000], ["M9", 198.080, 32.000], ["M9", 198.080, 34.000], ["M9", 198.080, 36.000], ["M9", 198.080, 38.000], ["M9", 198.080, 40.000], ["M9", 198.080, 42.000], ["M9", 198.080, 44.000], ["M9", 198.080, 46.000], ["M9", 198.080, 48.000], ["M9", 198.080, 112.000], ["M9", 198.080, 114.000], ["M9", 198.080, 116.000], ["M9", 198.080, 118.000], ["M9", 198.080, 120.000], ["M9", 198.080, 122.000], ["M9", 198.080, 124.000], ["M9", 198.080, 126.000], ["M9", 198.080, 128.000], ["M9", 198.080, 192.000], ["M9", 198.080, 194.000], ["M9", 198.080, 196.000], ["M9", 198.080, 198.000], ["M9", 198.080, 200.000], ["M9", 198.080, 202.000], ["M9", 198.080, 204.000], ["M9", 198.080, 206.000], ["M9", 198.080, 208.000], ["M9", 198.080, 272.000], ["M9", 198.080, 274.000], ["M9", 198.080, 276.000], ["M9", 198.080, 278.000], ["M9", 198.080, 280.000], ["M9", 198.080, 282.000], ["M9", 198.080, 284.000], ["M9", 198.080, 286.000], ["M9", 198.080, 288.000], ["M9", 204.080, 32.000], ["M9", 204.080, 34.000], ["M9", 204.080, 36.000], ["M9", 204.080, 38.000], ["M9", 204.080, 40.000], ["M9", 204.080, 42.000], ["M9", 204.080, 44.000], ["M9", 204.080, 46.000], ["M9", 204.080, 48.000], ["M9", 204.080, 112.000], ["M9", 204.080, 114.000], ["M9", 204.080, 116.000], ["M9", 204.080, 118.000], ["M9", 204.080, 120.000], ["M9", 204.080, 122.000], ["M9", 204.080, 124.000], ["M9", 204.080, 126.000], ["M9", 204.080, 128.000], ["M9", 204.080, 192.000], ["M9", 204.080, 194.000], ["M9", 204.080, 196.000], ["M9", 204.080, 198.000], ["M9", 204.080, 200.000], ["M9", 204.080, 202.000], ["M9", 204.080, 204.000], ["M9", 204.080, 206.000], ["M9", 204.080, 208.000], ["M9", 204.080, 272.000], ["M9", 204.080, 274.000], ["M9", 204.080, 276.000], ["M9", 204.080, 278.000], ["M9", 204.080, 280.000], ["M9", 204.080, 282.000], ["M9", 204.080, 284.000], ["M9", 204.080, 286.000], ["M9", 204.080, 288.000], ["M9", 276.080, 32.000], ["M9", 276.080, 34.000], ["M9", 276.080, 36.000], ["M9", 276.080, 38.000], ["M9", 276.080, 40.000], ["M9", 276.080, 42.000], ["M9", 276.080, 44.000], ["M9", 276.080, 46.000], ["M9", 276.080, 48.000], ["M9", 276.080, 112.000], ["M9", 276.080, 114.000], ["M9", 276.080, 116.000], ["M9", 276.080, 118.000], ["M9", 276.080, 120.000], ["M9", 276.080, 122.000], ["M9", 276.080, 124.000], ["M9", 276.080, 126.000], ["M9", 276.080, 128.000], ["M9", 276.080, 192.000], ["M9", 276.080, 194.000], ["M9", 276.080, 196.000], ["M9", 276.080, 198.000], ["M9", 276.080, 200.000], ["M9", 276.080, 202.000], ["M9", 276.080, 204.000], ["M9", 276.080, 206.000], ["M9", 276.080, 208.000], ["M9", 276.080, 272.000], ["M9", 276.080, 274.000], ["M9", 276.080, 276.000], ["M9", 276.080, 278.000], ["M9", 276.080, 280.000], ["M9", 276.080, 282.000], ["M9", 276.080, 284.000], ["M9", 276.080, 286.000], ["M9", 276.080, 288.000], ["M9", 282.080, 32.000], ["M9", 282.080, 34.000], ["M9", 282.080, 36.000], ["M9", 282.080, 38.000], ["M9", 282.080, 40.000], ["M9", 282.080, 42.000], ["M9", 282.080, 44.000], ["M9", 282.080, 46.000], ["M9", 282.080, 48.000], ["M9", 282.080, 112.000], ["M9", 282.080, 114.000], ["M9", 282.080, 116.000], ["M9", 282.080, 118.000], ["M9", 282.080, 120.000], ["M9", 282.080, 122.000], ["M9", 282.080, 124.000], ["M9", 282.080, 126.000], ["M9", 282.080, 128.000], ["M9", 282.080, 192.000], ["M9", 282.080, 194.000], ["M9", 282.080, 196.000], ["M9", 282.080, 198.000], ["M9", 282.080, 200.000], ["M9", 282.080, 202.000], ["M9", 282.080, 204.000], ["M9", 282.080, 206.000], ["M9", 282.080, 208.000], ["M9", 282.080, 272.000], ["M9", 282.080, 274.000], ["M9", 282.080, 276.000], ["M9", 282.080, 278.000], ["M9", 282.080, 280.000], ["M9", 282.080, 282.000], ["M9", 282.080, 284.000], ["M9", 282.080, 286.000], ["M9", 282.080, 288.000], ["M9", 354.080, 32.000], ["M9", 354.080, 34.000], ["M9", 354.080, 36.000], ["M9", 354.080, 38.000], ["M9", 354.080, 40.000], ["M9", 354.080, 42.000], ["M9", 354.080, 44.000], ["M9", 354.080, 46.000], ["M9", 354.080, 48.000], ["M9", 354.080, 112.000], ["M9", 354.080, 114.000], ["M9", 354.080, 116.000], ["M9", 354.080, 118.000], ["M9", 354.080, 120.000], ["M9", 354.080, 122.000], ["M9", 354.080, 124.000], ["M9", 354.080, 126.000], ["M9", 354.080, 128.000], ["M9", 354.080, 192.000], ["M9", 354.080, 194.000], ["M9", 354.080, 196.000], ["M9", 354.080, 198.000], ["M9", 354.080, 200.000], ["M9", 354.080, 202.000], ["M9", 354.080, 204.000], ["M9", 354.080, 206.000], ["M9", 354.080, 208.000], ["M9", 354.080, 272.000], ["M9", 354.080, 274.000], ["M9", 354.080, 276.000], ["M9", 354.080, 278.000], ["M9", 354.080, 280.000], ["M9", 354.080, 282.000], ["M9", 354.080, 284.000], ["M9", 354.080, 286.000], ["M9", 354.080, 288.000], ["M9", 360.080, 32.000], ["M9", 360.080, 34.000], ["M9", 360.080, 36.000], ["M9", 360.080, 38.000], ["M9", 360.080, 40.000], ["M9", 360.080, 42.000], ["M9", 360.080, 44.000], ["M9", 360.080, 46.000], ["M9", 360.080, 48.000], ["M9", 360.080, 112.000], ["M9", 360.080, 114.000], ["M9", 360.080, 116.000], ["M9", 360.080, 118.000], ["M9", 360.080, 120.000], ["M9", 360.080, 122.000], ["M9", 360.080, 124.000], ["M9", 360.080, 126.000], ["M9", 360.080, 128.000], ["M9", 360.080, 192.000], ["M9", 360.080, 194.000], ["M9", 360.080, 196.000], ["M9", 360.080, 198.000], ["M9", 360.080, 200.000], ["M9", 360.080, 202.000], ["M9", 360.080, 204.000], ["M9", 360.080, 206.000], ["M9", 360.080, 208.000], ["M9", 360.080, 272.000], ["M9", 360.080, 274.000], ["M9", 360.080, 276.000], ["M9", 360.080, 278.000], ["M9", 360.080, 280.000], ["M9", 360.080, 282.000], ["M9", 360.080, 284.000], ["M9", 360.080, 286.000], ["M9", 360.080, 288.000], ["M9", 366.080, 32.000], ["M9", 366.080, 34.000], ["M9", 366.080, 36.000], ["M9", 366.080, 38.000], ["M9", 366.080, 40.000], ["M9", 366.080, 42.000], ["M9", 366.080, 44.000], ["M9", 366.080, 46.000], ["M9", 366.080, 48.000], ["M9", 366.080, 112.000], ["M9", 366.080, 114.000], ["M9", 366.080, 116.000], ["M9", 366.080, 118.000], ["M9", 366.080, 120.000], ["M9", 366.080, 122.000], ["M9", 366.080, 124.000], ["M9", 366.080, 126.000], ["M9", 366.080, 128.000], ["M9", 366.080, 192.000], ["M9", 366.080, 194.000], ["M9", 366.080, 196.000], ["M9", 366.080, 198.000], ["M9", 366.080, 200.000], ["M9", 366.080, 202.000], ["M9", 366.080, 204.000], ["M9", 366.080, 206.000], ["M9", 366.080, 208.000], ["M9", 366.080, 272.000], ["M9", 366.080, 274.000], ["M9", 366.080, 276.000], ["M9", 366.080, 278.000], ["M9", 366.080, 280.000], ["M9", 366.080, 282.000], ["M9", 366.080, 284.000], ["M9", 366.080, 286.000], ["M9", 366.080, 288.000], ["M9", 432.080, 32.000], ["M9", 432.080, 34.000], ["M9", 432.080, 36.000], ["M9", 432.080, 38.000], ["M9", 432.080, 40.000], ["M9", 432.080, 42.000], ["M9", 432.080, 44.000], ["M9", 432.080, 46.000], ["M9", 432.080, 48.000], ["M9", 432.080, 112.000], ["M9", 432.080, 114.000], ["M9", 432.080, 116.000], ["M9", 432.080, 118.000], ["M9", 432.080, 120.000], ["M9", 432.080, 122.000], ["M9", 432.080, 124.000], ["M9", 432.080, 126.000], ["M9", 432.080, 128.000], ["M9", 432.080, 192.000], ["M9", 432.080, 194.000], ["M9", 432.080, 196.000], ["M9", 432.080, 198.000], ["M9", 432.080, 200.000], ["M9", 432.080, 202.000], ["M9", 432.080, 204.000], ["M9", 432.080, 206.000], ["M9", 432.080, 208.000], ["M9", 432.080, 272.000], ["M9", 432.080, 274.000], ["M9", 432.080, 276.000], ["M9", 432.080, 278.000], ["M9", 432.080, 280.000], ["M9", 432.080, 282.000], ["M9", 432.080, 284.000], ["M9", 432.080, 286.000], ["M9", 432.080, 288.000], ["M9", 438.080, 32.000], ["M9", 438.080, 34.000], ["M9", 438.080, 36.000], ["M9", 438.080, 38.000], ["M9", 438.080, 40.000], ["M9", 438.080, 42.000], ["M9", 438.080, 44.000], ["M9", 438.080, 46.000], ["M9", 438.080, 48.000], ["M9", 438.080, 112.000], ["M9", 438.080, 114.000], ["M9", 438.080, 116.000], ["M9", 438.080, 118.000], ["M9", 438.080, 120.000], ["M9", 438.080, 122.000], ["M9", 438.080, 124.000], ["M9", 438.080, 126.000], ["M9", 438.080, 128.000], ["M9", 438.080, 192.000], ["M9", 438.080, 194.000], ["M9", 438.080, 196.000], ["M9", 438.080, 198.000], ["M9", 438.080, 200.000], ["M9", 438.080, 202.000], ["M9", 438.080, 204.000], ["M9", 438.080, 206.000], ["M9", 438.080, 208.000], ["M9", 438.080, 272.000], ["M9", 438.080, 274.000], ["M9", 438.080, 276.000], ["M9", 438.080, 278.000], ["M9", 438.080, 280.000], ["M9", 438.080, 282.000], ["M9", 438.080, 284.000], ["M9", 438.080, 286.000], ["M9", 438.080, 288.000], ["M9", 444.080, 32.000], ["M9", 444.080, 34.000], ["M9", 444.080, 36.000], ["M9", 444.080, 38.000], ["M9", 444.080, 40.000], ["M9", 444.080, 42.000], ["M9", 444.080, 44.000], ["M9", 444.080, 46.000], ["M9", 444.080, 48.000], ["M9", 444.080, 112.000], ["M9", 444.080, 114.000], ["M9", 444.080, 116.000], ["M9", 444.080, 118.000], ["M9", 444.080, 120.000], ["M9", 444.080, 122.000], ["M9", 444.080, 124.000], ["M9", 444.080, 126.000], ["M9", 444.080, 128.000], ["M9", 444.080, 192.000], ["M9", 444.080, 194.000], ["M9", 444.080, 196.000], ["M9", 444.080, 198.000], ["M9", 444.080, 200.000], ["M9", 444.080, 202.000], ["M9", 444.080, 204.000], ["M9", 444.080, 206.000], ["M9", 444.080, 208.000], ["M9", 444.080, 272.000], ["M9", 444.080, 274.000], ["M9", 444.080, 276.000], ["M9", 444.080, 278.000], ["M9", 444.080, 280.000], ["M9", 444.080, 282.000], ["M9", 444.080, 284.000], ["M9", 444.080, 286.000], ["M9", 444.080, 288.000]]
sources.VSS = [["M9", 75.080, 72.000], ["M9", 75.080, 74.000], ["M9", 75.080, 76.000], ["M9", 75.080, 78.000], ["M9", 75.080, 80.000], ["M9", 75.080, 82.000], ["M9", 75.080, 84.000], ["M9", 75.080, 86.000], ["M9", 75.080, 88.000], ["M9", 75.080, 152.000], ["M9", 75.080, 154.000], ["M9", 75.080, 156.000], ["M9", 75.080, 158.000], ["M9", 75.080, 160.000], ["M9", 75.080, 162.000], ["M9", 75.080, 164.000], ["M9", 75.080, 166.000], ["M9", 75.080, 168.000], ["M9", 75.080, 232.000], ["M9", 75.080, 234.000], ["M9", 75.080, 236.000], ["M9", 75.080, 238.000], ["M9", 75.080, 240.000], ["M9", 75.080, 242.000], ["M9", 75.080, 244.000], ["M9", 75.080, 246.000], ["M9", 75.080, 248.000], ["M9", 75.080, 312.000], ["M9", 75.080, 314.000], ["M9", 75.080, 316.000], ["M9", 75.080, 318.000], ["M9", 75.080, 320.000], ["M9", 75.080, 322.000], ["M9", 75.080, 324.000], ["M9", 75.080, 326.000], ["M9", 75.080, 328.000], ["M9", 81.080, 72.000], ["M9", 81.080, 74.000], ["M9", 81.080, 76.000], ["M9", 81.080, 78.000], ["M9", 81.080, 80.000], ["M9", 81.080, 82.000], ["M9", 81.080, 84.000], ["M9", 81.080, 86.000], ["M9", 81.080, 88.000], ["M9", 81.080, 152.000], ["M9", 81.080, 154.000], ["M9", 81.080, 156.000], ["M9", 81.080, 158.000], ["M9", 81.080, 160.000], ["M9", 81.080, 162.000], ["M9", 81.080, 164.000], ["M9", 81.080, 166.000], ["M9", 81.080, 168.000], ["M9", 81.080, 232.000], ["M9", 81.080, 234.000], ["M9", 81.080, 236.000], ["M9", 81.080, 238.000], ["M9", 81.080, 240.000], ["M9", 81.080, 242.000], ["M9", 81.080, 244.000], ["M9", 81.080, 246.000], ["M9", 81.080, 248.000], ["M9", 81.080, 312.000], ["M9", 81.080, 314.000], ["M9", 81.080, 316.000], ["M9", 81.080, 318.000], ["M9", 81.080, 320.000], ["M9", 81.080, 322.000], ["M9", 81.080, 324.000], ["M9", 81.080, 326.000], ["M9", 81.080, 328.000], ["M9", 87.080, 72.000], ["M9", 87.080, 74.000], ["M9", 87.080, 76.000], ["M9", 87.080, 78.000], ["M9", 87.080, 80.000], ["M9", 87.080, 82.000], ["M9", 87.080, 84.000], ["M9", 87.080, 86.000], ["M9", 87.080, 88.000], ["M9", 87.080, 152.000], ["M9", 87.080, 154.000], ["M9", 87.080, 156.000], ["M9", 87.080, 158.000], ["M9", 87.080, 160.000], ["M9", 87.080, 162.000], ["M9", 87.080, 164.000], ["M9", 87.080, 166.000], ["M9", 87.080, 168.000], ["M9", 87.080, 232.000], ["M9", 87.080, 234.000], ["M9", 87.080, 236.000], ["M9", 87.080, 238.000], ["M9", 87.080, 240.000], ["M9", 87.080, 242.000], ["M9", 87.080, 244.000], ["M9", 87.080, 246.000], ["M9", 87.080, 248.000], ["M9", 87.080, 312.000], ["M9", 87.080, 314.000], ["M9", 87.080, 316.000], ["M9", 87.080, 318.000], ["M9", 87.080, 320.000], ["M9", 87.080, 322.000], ["M9", 87.080, 324.000], ["M9", 87.080, 326.000], ["M9", 87.080, 328.000], ["M9", 153.080, 72.000], ["M9", 153.080, 74.000], ["M9", 153.080, 76.000], ["M9", 153.080, 78.000], ["M9", 153.080, 80.000], ["M9", 153.080, 82.000], ["M9", 153.080, 84.000], ["M9", 153.080, 86.000], ["M9", 153.080, 88.000], ["M9", 153.080, 152.000], ["M9", 153.080, 154.000], ["M9", 153.080, 156.000], ["M9", 153.080, 158.000], ["M9", 153.080, 160.000], ["M9", 153.080, 162.000], ["M9", 153.080, 164.000], ["M9", 153.080, 166.000], ["M9", 153.080, 168.000], ["M9", 153.080, 232.000], ["M9", 153.080, 234.000], ["M9", 153.080, 236.000], ["M9", 153.080, 238.000], ["M9", 153.080, 240.000], ["M9", 153.080, 242.000], ["M9", 153.080, 244.000], ["M9", 153.080, 246.000], ["M9", 153.080, 248.000], ["M9", 153.080, 312.000], ["M9", 153.080, 314.000], ["M9", 153.080, 316.000], ["M9", 153.080, 318.000], ["M9", 153.080, 320.000], ["M9", 153.080, 322.000], ["M9", 153.080, 324.000], ["M9", 153.080, 326.000], ["M9", 153.080, 328.000], ["M9", 159.080, 72.000], ["M9", 159.080, 74.000], ["M9", 159.080, 76.000], ["M9", 159.080, 78.000], ["M9", 159.080, 80.000], ["M9", 159.080, 82.000], ["M9", 159.080, 84.000], ["M9", 159.080, 86.000], ["M9", 159.080, 88.000], ["M9", 159.080, 152.000], ["M9", 159.080, 154.000], ["M9", 159.080, 156.000], ["M9", 159.080, 158.000], ["M9", 159.080, 160.000], ["M9", 159.080, 162.000], ["M9", 159.080, 164.000], ["M9", 159.080, 166.000], ["M9", 159.080, 168.000], ["M9", 159.080, 232.000], ["M9", 159.080, 234.000], ["M9", 159.080, 236.000], ["M9", 159.080, 238.000], ["M9", 159.080, 240.000], ["M9", 159.080, 242.000], ["M9", 159.080, 244.000], ["M9", 159.080, 246.000], ["M9", 159.080, 248.000], ["M9", 159.080, 312.000], ["M9", 159.080, 314.000], ["M9", 159.080, 316.000], ["M9", 159.080, 318.000], ["M9", 159.080, 320.000], ["M9", 159.080, 322.000], ["M9", 159.080, 324.000], ["M9", 159.080, 326.000], ["M9", 159.080, 328.000], ["M9", 165.080, 72.000], ["M9", 165.080, 74.000], ["M9", 165.080, 76.000], ["M9", 165.080, 78.000], ["M9", 165.080, 80.000], ["M9", 165.080, 82.000], ["M9", 165.080, 84.000], ["M9", 165.080, 86.000], ["M9", 165.080, 88.000], ["M9", 165.080, 152.000], ["M9", 165.080, 154.000], ["M9", 165.080, 156.000], ["M9", 165.080, 158.000], ["M9", 165.080, 160.000], ["M9", 165.080, 162.000], ["M9", 165.080, 164.000], ["M9", 165.080, 166.000], ["M9", 165.080, 168.000], ["M9", 165.080, 232.000], ["M9", 165.080, 234.000], ["M9", 165.080, 236.000], ["M9", 165.080, 238.000], ["M9", 165.080, 240.000], ["M9", 165.080, 242.000], ["M9", 165.080, 244.000], ["M9", 165.080, 246.000], ["M9", 165.080, 248.000], ["M9", 165.080, 312.000], ["M9", 165.080, 314.000], ["M9", 165.080, 316.000], ["M9", 165.080, 318.000], ["M9", 165.080, 320.000], ["M9", 165.080, 322.000], ["M9", 165.080, 324.000], ["M9", 165.080, 326.000], ["M9", 165.080, 328.000], ["M9", 237.080, 72.000], ["M9", 237.080, 74.000], ["M9", 237.080, 76.000], ["M9", 237.080, 78.000], ["M9", 237.080, 80.000], ["M9", 237.080, 82.000], ["M9", 237.080, 84.000], ["M9", 237.080, 86.000], ["M9", 237.080, 88.000], ["M9", 237.080, 152.000], ["M9", 237.080, 154.000], ["M9", 237.080, 156.000], ["M9", 237.080, 158.000], ["M9", 237.080, 160.000], ["M9", 237.080, 162.000], ["M9", 237.080, 164.000], ["M9", 237.080, 166.000], ["M9", 237.080, 168.000], ["M9", 237.080, 232.000], ["M9", 237.080, 234.000], ["M9", 237.080, 236.000], ["M9", 237.080, 238.000], ["M9", 237.080, 240.000], ["M9", 237.080, 242.000], ["M9", 237.080, 244.000], ["M9", 237.080, 246.000], ["M9", 237.080, 248.000], ["M9", 237.080, 312.000], ["M9", 237.080, 314.000], ["M9", 237.080, 316.000], ["M9", 237.080, 318.000], ["M9", 237.080, 320.000], ["M9", 237.080, 322.000], ["M9", 237.080, 324.000], ["M9", 237.080, 326.000], ["M9", 237.080, 328.000], ["M9", 243.080, 72.000], ["M9", 243.080, 74.000], ["M9", 243.080, 76.000], ["M9", 243.080, 78.000], ["M9", 243.080, 80.000], ["M9", 243.080, 82.000], ["M9", 243.080, 84.000], ["M9", 243.080, 86.000], ["M9", 243.080, 88.000], ["M9", 243.080, 152.000], ["M9", 243.080, 154.000], ["M9", 243.080, 156.000], ["M9", 243.080, 158.000], ["M9", 243.080, 160.000], ["M9", 243.080, 162.000], ["M9", 243.080, 164.000], ["M9", 243.080, 166.000], ["M9", 243.080, 168.000], ["M9", 243.080, 232.000], ["M9", 243.080, 234.000], ["M9", 243.080, 236.000], ["M9", 243.080, 238.000], ["M9", 243.080, 240.000], ["M9", 243.080, 242.000], ["M9", 243.080, 244.000], ["M9", 243.080, 246.000], ["M9", 243.080, 248.000], ["M9", 243.080, 312.000], ["M9", 243.080, 314.000], ["M9", 243.080, 316.000], ["M9", 243.080, 318.000], ["M9", 243.080, 320.000], ["M9", 243.080, 322.000], ["M9", 243.080, 324.000], ["M9", 243.080, 326.000], ["M9", 243.080, 328.000], ["M9", 315.080, 72.000], ["M9", 315.080, 74.000], ["M9", 315.080, 76.000], ["M9", 315.080, 78.000], ["M9", 315.080, 80.000], ["M9", 315.080, 82.000], ["M9", 315.080, 84.000], ["M9", 315.080, 86.000], ["M9", 315.080, 88.000], ["M9", 315.080, 152.000], ["M9", 315.080, 154.000], ["M9", 315.080, 156.000], ["M9", 315.080, 158.000], ["M9", 315.080, 160.000], ["M9", 315.080, 162.000], ["M9", 315.080, 164.000], ["M9", 315.080, 166.000], ["M9", 315.080, 168.000], ["M9", 315.080, 232.000], ["M9", 315.080, 234.000], ["M9", 315.080, 236.000], ["M9", 315.080, 238.000], ["M9", 315.080, 240.000], ["M9", 315.080, 242.000], ["M9", 315.080, 244.000], ["M9", 315.080, 246.000], ["M9", 315.080, 248.000], ["M9", 315.080, 312.000], ["M9", 315.080, 314.000], ["M9", 315.080, 316.000], ["M9", 315.080, 318.000], ["M9", 315.080, 320.000], ["M9", 315.080, 322.000], ["M9", 315.080, 324.000], ["M9", 315.080, 326.000], ["M9", 315.080, 328.000], ["M9", 321.080, 72.000], ["M9", 321.080, 74.000], ["M9", 321.080, 76.000], ["M9", 321.080, 78.000], ["M9", 321.080, 80.000], ["M9", 321.080, 82.000], ["M9", 321.080, 84.000], ["M9", 321.080, 86.000], ["M9", 321.080, 88.000], ["M9", 321.080, 152.000], ["M9", 321.080, 154.000], ["M9", 321.080, 156.000], ["M9", 321.080, 158.000], ["M9", 321.080, 160.000], ["M9", 321.080, 162.000], ["M9", 321.080, 164.000], ["M9", 321.080, 166.000], ["M9", 321.080, 168.000], ["M9", 321.080, 232.000], ["M9", 321.080, 234.000], ["M9", 321.080, 236.000], ["M9", 321.080, 238.000], ["M9", 321.080, 240.000], ["M9", 321.080, 242.000], ["M9", 321.080, 244.000], ["M9", 321.080, 246.000], ["M9", 321.080, 248.000], ["M9", 321.080, 312.000], ["M9", 321.080, 314.000], ["M9", 321.080, 316.000], ["M9", 321.080, 318.000], ["M9", 321.080, 320.000], ["M9", 321.080, 322.000], ["M9", 321.080, 324.000], ["M9", 321.080, 326.000], ["M9", 321.080, 328.000], ["M9", 327.080, 72.000], ["M9", 327.080, 74.000], ["M9", 327.080, 76.000], ["M9", 327.080, 78.000], ["M9", 327.080, 80.000], ["M9", 327.080, 82.000], ["M9", 327.080, 84.000], ["M9", 327.080, 86.000], ["M9", 327.080, 88.000], ["M9", 327.080, 152.000], ["M9", 327.080, 154.000], ["M9", 327.080, 156.000], ["M9", 327.080, 158.000], ["M9", 327.080, 160.000], ["M9", 327.080, 162.000], ["M9", 327.080, 164.000], ["M9", 327.080, 166.000], ["M9", 327.080, 168.000], ["M9", 327.080, 232.000], ["M9", 327.080, 234.000], ["M9", 327.080, 236.000], ["M9", 327.080, 238.000], ["M9", 327.080, 240.000], ["M9", 327.080, 242.000], ["M9", 327.080, 244.000], ["M9", 327.080, 246.000], ["M9", 327.080, 248.000], ["M9", 327.080, 312.000], ["M9", 327.080, 314.000], ["M9", 327.080, 316.000], ["M9", 327.080, 318.000], ["M9", 327.080, 320.000], ["M9", 327.080, 322.000], ["M9", 327.080, 324.000], ["M9", 327.080, 326.000], ["M9", 327.080, 328.000], ["M9", 393.080, 72.000], ["M9", 393.080, 74.000], ["M9", 393.080, 76.000], ["M9", 393.080, 78.000], ["M9", 393.080, 80.000], ["M9", 393.080, 82.000], ["M9", 393.080, 84.000], ["M9", 393.080, 86.000], ["M9", 393.080, 88.000], ["M9", 393.080, 152.000], ["M9", 393.080, 154.000], ["M9", 393.080, 156.000], ["M9", 393.080, 158.000], ["M9", 393.080, 160.000], ["M9", 393.080, 162.000], ["M9", 393.080, 164.000], ["M9", 393.080, 166.000], ["M9", 393.080, 168.000], ["M9", 393.080, 232.000], ["M9", 393.080, 234.000], ["M9", 393.080, 236.000], ["M9", 393.080, 238.000], ["M9", 393.080, 240.000], ["M9", 393.080, 242.000], ["M9", 393.080, 244.000], ["M9", 393.080, 246.000], ["M9", 393.080, 248.000], ["M9", 393.080, 312.000], ["M9", 393.080, 314.000], ["M9", 393.080, 316.000], ["M9", 393.080, 318.000], ["M9", 393.080, 320.000], ["M9", 393.080, 322.000], ["M9", 393.080, 324.000], ["M9", 393.080, 326.000], ["M9", 393.080, 328.000], ["M9", 399.080, 72.000], ["M9", 399.080, 74.000], ["M9", 399.080, 76.000], ["M9", 399.080, 78.000], ["M9", 399.080, 80.000], ["M9", 399.080, 82.000], ["M9", 399.080, 84.000], ["M9", 399.080, 86.000], ["M9", 399.080, 88.000], ["M9", 399.080, 152.000], ["M9", 399.080, 154.000], ["M9", 399.080, 156.000], ["M9", 399.080, 158.000], ["M9", 399.080, 160.000], ["M9", 399.080, 162.000], ["M9", 399.080, 164.000], ["M9", 399.080, 166.000], ["M9", 399.080, 168.000], ["M9", 399.080, 232.000], ["M9", 399.080, 234.000], ["M9", 399.080, 236.000], ["M9", 399.080, 238.000], ["M9", 399.080, 240.000], ["M9", 399.080, 242.000], ["M9", 399.080, 244.000], ["M9", 399.080, 246.000], ["M9", 399.080, 248.000], ["M9", 399.080, 312.000], ["M9", 399.080, 314.000], ["M9", 399.080, 316.000], ["M9", 399.080, 318.000], ["M9", 399.080, 320.000], ["M9", 399.080, 322.000], ["M9", 399.080, 324.000], ["M9", 399.080, 326.000], ["M9", 399.080, 328.000], ["M9", 405.080, 72.000], ["M9", 405.080, 74.000], ["M9", 405.080, 76.000], ["M9", 405.080, 78.000], ["M9", 405.080, 80.000], ["M9", 405.080, 82.000], ["M9", 405.080, 84.000], ["M9", 405.080, 86.000], ["M9", 405.080, 88.000], ["M9", 405.080, 152.000], ["M9", 405.080, 154.000], ["M9", 405.080, 156.000], ["M9", 405.080, 158.000], ["M9", 405.080, 160.000], ["M9", 405.080, 162.000], ["M9", 405.080, 164.000], ["M9", 405.080, 166.000], ["M9", 405.080, 168.000], ["M9", 405.080, 232.000], ["M9", 405.080, 234.000], ["M9", 405.080, 236.000], ["M9", 405.080, 238.000], ["M9", 405.080, 240.000], ["M9", 405.080, 242.000], ["M9", 405.080, 244.000], ["M9", 405.080, 246.000], ["M9", 405.080, 248.000], ["M9", 405.080, 312.000], ["M9", 405.080, 314.000], ["M9", 405.080, 316.000], ["M9", 405.080, 318.000], ["M9", 405.080, 320.000], ["M9", 405.080, 322.000], ["M9", 405.080, 324.000], ["M9", 405.080, 326.000], ["M9", 405.080, 328.000], ["M9", 477.080, 72.000], ["M9", 477.080, 74.000], ["M9", 477.080, 76.000], ["M9", 477.080, 78.000], ["M9", 477.080, 80.000], ["M9", 477.080, 82.000], ["M9", 477.080, 84.000], ["M9", 477.080, 86.000], ["M9", 477.080, 88.000], ["M9", 477.080, 152.000], ["M9", 477.080, 154.000], ["M9", 477.080, 156.000], ["M9", 477.080, 158.000], ["M9", 477.080, 160.000], ["M9", 477.080, 162.000], ["M9", 477.080, 164.000], ["M9", 477.080, 166.000], ["M9", 477.080, 168.000], ["M9", 477.080, 232.000], ["M9", 477.080, 234.000], ["M9", 477.080, 236.000], ["M9", 477.080, 238.000], ["M9", 477.080, 240.000], ["M9", 477.080, 242.000], ["M9", 477.080, 244.000], ["M9", 477.080, 246.000], ["M9", 477.080, 248.000], ["M9", 477.080, 312.000], ["M9", 477.080, 314.000], ["M9", 477.080, 316.000], ["M9", 477.080, 318.000], ["M9", 477.080, 320.000], ["M9", 477.080, 322.000], ["M9", 477.080, 324.000], ["M9", 477.080, 326.000], ["M9", 477.080, 328.000], ["M9", 483.080, 72.000], ["M9", 483.080, 74.000], ["M9", 483.080, 76.000], ["M9", 483.080, 78.000], ["M9", 483.080, 80.000], ["M9", 483.080, 82.000], ["M9", 483.080, 84.000], ["M9", 483.080, 86.000], ["M9", 483.080, 88.000], ["M9", 483.080, 152.000], ["M9", 483.080, 154.000], ["M9", 483.080, 156.000], ["M9", 483.080, 158.000], ["M9", 483.080, 160.000], ["M9", 483.080, 162.000], ["M9", 483.080, 164.000], ["M9", 483.080, 166.000], ["M9", 483.080, 168.000], ["M9", 483.080, 232.000], ["M9", 483.080, 234.000], ["M9", 483.080, 236.000], ["M9", 483.080, 238.000], ["M9", 483.080, 240.000], ["M9", 483.080, 242.000], ["M9", 483.080, 244.000], ["M9", 483.080, 246.000], ["M9", 483.080, 248.000], ["M9", 483.080, 312.000], ["M9", 483.080, 314.000], ["M9", 483.080, 316.000], ["M9", 483.080, 318.000], ["M9", 483.080, 320.000], ["M9", 483.080, 322.000], ["M9", 483.080, 324.000], ["M9", 483.080, 326.000], ["M9", 483.080, 328.000]]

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
reason = "each raw reset enters only its domain's two-flop synchronizer, in shift as in the functional mode"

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

# Power at the workload run, 10 % below release 1.0.1 (178.38 mW)
[[goal]]
figure = "power_mw"
max    = 160.0
