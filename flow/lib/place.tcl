# ==============================================================================
# place.tcl -- repair and detailed placement
# ==============================================================================

source flow/$::env(BLOCK)/setup.tcl
open_block slow $flow_build/3_global.odb

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Slew, load and fan-out first (scan_en gets its buffer tree here), then setup
# on estimated wires, with the level's margin. Hold waits for the clock tree.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 4_place
report_units $block_units $flow_build/reports/4_place.units

# SLVT share of the logic cells; taps, end caps and fillers are not counted.
set logic_cells 0
set slvt_cells  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    incr logic_cells
    if {[string match *_SL [$master getName]]} { incr slvt_cells }
}
set summary [open $flow_build/reports/4_place.summary a]
puts $summary [format "%-16s %10.3f" slvt_share [expr {double($slvt_cells) / max(1, $logic_cells)}]]
close $summary
puts [format "place: SLVT %d of %d logic cells" $slvt_cells $logic_cells]

save_stage 4_place

# Congestion and the causes of failing paths, from the router's own reports.
run_hook place_reports
