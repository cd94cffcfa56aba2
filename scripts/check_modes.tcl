# ==============================================================================
# check_modes.tcl -- every endpoint constrained in one timing mode
# ==============================================================================

set check_name check-modes
source scripts/flat_load.tcl

set level [setting MODES_LEVEL rme_tile]
set mode  [setting MODES_MODE shift]
set sdc   [setting MODES_SDC constraints/$level.sdc]

if {$level ni {rme_tile rme_top}} {
    stop "level $level, rme_tile or rme_top expected"
}

# ------------------------------------------------------------------------------
# Final netlists, linked flat
# ------------------------------------------------------------------------------
open_report $flat_dir/check_modes_${level}_$mode.rpt
link_levels $level
say "check-modes: $level, $sdc in $mode mode, corner $corner"
say "check-modes: tile $tile_netlist[expr {$level eq "rme_top" ? ", top $top_netlist" : ""}]"

# ------------------------------------------------------------------------------
# Constraints and their coverage
# ------------------------------------------------------------------------------
# Clocks are propagated, as at sign-off: only then does the timer stop a clock
# at a gate whose test enable is held constant.
read_constraints $level $mode $sdc

with_output_to_variable setup_text {check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks}
set findings {}
set listed 0
foreach line [split $setup_text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^\s+(\S+)} $line -> name]} {
        incr listed
        if {$listed <= 5} { say "check-modes:   $name" }
        continue
    }
    lappend findings [string trim $line]
    say "check-modes: [string trim $line]"
}
if {[llength $findings]} {
    fail "check_setup: [llength $findings] findings over $listed pins, first: [lindex $findings 0]"
}

finish
