# ==============================================================================
# abstract.tcl -- block LEF and one corner's Liberty view
# ==============================================================================
# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.

source flow/$::env(BLOCK)/setup.tcl
set view_corner [flow_setting VIEW_CORNER slow]
set view_stage  [flow_setting VIEW_STAGE 4_place]
set views       $flow_build/views
file mkdir $views

# The constraints leave out set_driving_cell, whose delay would enter every arc.
set ::block_view 1
if {![string is integer -strict [string index $view_stage 0]] || [string index $view_stage 0] >= 5} {
    set ::clock_tree_built 1
}
open_block $view_corner $flow_build/$view_stage.odb

# A routed block's view reads its extracted parasitics.
set view_spef $flow_build/$view_stage.spef
if {[file exists $view_spef]} {
    read_spef $view_spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${flow_block}_$view_corner $views/${flow_block}_$view_corner.lib
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$flow_block.lef
}
