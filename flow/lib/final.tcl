# ==============================================================================
# final.tcl -- fill, supplies and extracted timing of a routed block
# ==============================================================================

source flow/$::env(BLOCK)/setup.tcl
open_block {slow fast} $flow_build/6_route.odb
set ::clock_tree_built 1
read_block_sdc

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fillers only, of every flavour, so that each gap takes its
# neighbours' implant. The decap cells carry M1 shapes that can meet the
# router's pin-access wires once these are drawn.
set fillers {}
foreach flavour $kit_flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# The router's own check, fillers in place.
set drc_report $flow_build/reports/final.drc.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
set drc_violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set drc_violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
}
puts "final: $drc_violations router violations with fill"

# ------------------------------------------------------------------------------
# Saving
# ------------------------------------------------------------------------------
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
file mkdir $flow_build/final
save_stage final/final

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
# One SPEF a corner, each read back into its own corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/final/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_build/final/final.spef
}

report_stage final
set summary [open $flow_build/reports/final.summary a]
foreach corner {slow fast} {
    puts $summary [format "%-16s %10.1f" setup_wns_${corner}_ps [worst_slack -max -corner $corner]]
    puts $summary [format "%-16s %10.1f" hold_wns_${corner}_ps  [worst_slack -min -corner $corner]]
}
puts $summary [format "%-16s %10s" drc_markers $drc_violations]
close $summary
puts [read [set channel [open $flow_build/reports/final.summary]]]
close $channel
