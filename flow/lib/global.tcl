# ==============================================================================
# global.tcl -- global placement and scan stitching
# ==============================================================================

source flow/$::env(BLOCK)/setup.tcl
open_block slow $flow_build/2_floorplan.odb

# ------------------------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------------------------
# A quick placement by wire length alone gives the flops their places, and the
# chains are stitched through them before placement proper sees their nets.
global_placement -skip_io -density $place_density
source flow/$flow_block/scan.tcl
check_block_constraints

# ------------------------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage 3_global
save_stage 3_global
