# ==============================================================================
# eco.tcl -- rme_top timing ECO round on a routed database
# ==============================================================================
# Reads ECO_STAGE (a routed stage) and the parasitics that sign-off extracted
# for it, repairs what they show, and routes the touched nets again. Cells that
# were there before stay LOCKED while the new ones are legalized.

source flow/rme_top/setup.tcl
set eco_stage [flow_setting ECO_STAGE 6_route]
set ::clock_tree_built 1
open_block {slow fast} $flow_build/$eco_stage.odb

foreach corner {slow fast} {
    read_spef -corner $corner [flow_setting SPEF_$corner $flow_build/$eco_stage.$corner.spef]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend kept $inst
    }
}
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_dont_use   [get_lib_cells HB*xp67_ASAP7_75t_SL]
repair_timing -setup
repair_timing -hold

foreach inst $kept {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
global_route -end_incremental
detailed_route -output_drc $flow_build/reports/eco.drc.rpt
filler_placement [lmap cell [get_lib_cells {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L}] {get_name $cell}]
global_connect

report_stage eco
save_stage eco
