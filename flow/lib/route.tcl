# ==============================================================================
# route.tcl -- global routing, repair and detailed routing
# ==============================================================================

source flow/$::env(BLOCK)/setup.tcl
open_block {slow fast} $flow_build/5_clock.odb

# Port budgets count from the registers' mean clock arrival, as after the tree.
set ::clock_tree_built 1
read_block_sdc

source flow/$flow_block/route.tcl

# Worst slack of each corner, in ps.
proc corner_slacks {} {
    set figures {}
    foreach corner {slow fast} {
        dict set figures setup_wns_${corner}_ps [worst_slack -max -corner $corner]
        dict set figures hold_wns_${corner}_ps  [worst_slack -min -corner $corner]
    }
    return $figures
}

proc append_summary {name figures} {
    global flow_build
    set summary [open $flow_build/reports/$name.summary a]
    dict for {key value} $figures {
        if {[string is integer -strict $value]} {
            puts $summary [format "%-16s %10d" $key $value]
        } else {
            puts $summary [format "%-16s %10.1f" $key $value]
        }
    }
    close $summary
}

# Congestion markers in a global route's report. The router writes no report
# when it has none, so old reports are removed before each route.
proc congestion_markers {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $markers
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Inputs that meet logic ahead of their first register get a buffer of their
# own, as sign-off asks of every port that switches.
buffer_ports -inputs
detailed_placement

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
set congestion_report $flow_build/reports/6_global.congestion.rpt
file delete $congestion_report
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------
# Only new and resized cells move, so the routes of the rest stand.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_dont_use   [get_lib_cells HB*xp67_ASAP7_75t_SL]

# Inputs are repaired for hold with their earliest arrival brought forward by
# the block's input margin, against the reference register that the
# constraints' own helper picks, and the constraints are read again afterwards.
set route_inputs [all_inputs -no_clocks]
if {[info exists route_input_ports]} {
    set route_inputs [get_ports $route_input_ports]
}
set_input_delay {*}[at_mean_arrival $route_input_clock] -min -$route_input_hold_margin $route_inputs

# Each net that breaks a slew, capacitance or fanout limit on the routed
# estimate gets a strong buffer beside its driver. repair_design did not end
# its first pass at the top within ten minutes, with or without violations.
global_route -start_incremental
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set broken_nets {}
foreach line [split $electrical \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} { set pin [get_ports -quiet $pin_name] }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} { lappend broken_nets [get_full_name $net] }
    }
}
set broken_nets [lsort -unique $broken_nets]
foreach name $broken_nets {
    set net [[ord::get_db_block] findNet $name]
    set box ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set box [$term getBBox] }
    }
    if {$box eq ""} { set box [[lindex [$net getBTerms] 0] getBBox] }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell $route_repair_buffer -net [get_nets $name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name route_repair -net_name route_repair
}
puts "route: [llength $broken_nets] nets over an electrical limit buffered at their drivers"
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
# The report of the first route would otherwise stand for this one.
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
read_block_sdc
set overflow [congestion_markers $congestion_report]
check_placement

estimate_parasitics -global_routing
report_stage 6_global
append_summary 6_global [dict merge [corner_slacks] [list overflow_edges $overflow]]
save_stage 6_global
write_guides $flow_build/6_global.guide

# Detailed routing starts only from a routing without overflow and with setup
# within the limit. The router stops only where no track is left, so edges
# over the adjusted capacity are counted from its report.
if {![info exists route_overflow_limit]} {
    set route_overflow_limit 0
}
if {$overflow > $route_overflow_limit} {
    error "route: $overflow gcell edges over capacity at global route, see $congestion_report"
}
set setup_wns [worst_slack -max]
if {$setup_wns < -$route_setup_limit} {
    error [format "route: setup WNS %.1f ps at global route, beyond -%s ps" $setup_wns $route_setup_limit]
}
puts [format "route: global route clean, setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns [worst_slack -min]]

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $flow_build/reports/6_route.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

estimate_parasitics -global_routing
report_stage 6_route
append_summary 6_route [dict merge [corner_slacks] [list router_violations $violations]]
save_stage 6_route
