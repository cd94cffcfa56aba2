# ==============================================================================
# stage.tcl -- loading, saving and reporting flow stages
# ==============================================================================

proc flow_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set flow_block [flow_setting BLOCK]
set flow_build [flow_setting BUILD_DIR build/$flow_block]
file mkdir $flow_build/reports

# ------------------------------------------------------------------------------
# Session set-up
# ------------------------------------------------------------------------------
# Reads the kit, the block's macros and the constraints around a netlist or a
# saved stage. corners: as read_kit_liberty.
proc open_block {corners {database ""}} {
    global block_macro_lefs block_macro_libs block_sdc block_netlist flow_block
    if {$database eq ""} {
        read_kit_lef $block_macro_lefs
    }
    read_kit_liberty $corners $block_macro_libs
    if {$database eq ""} {
        read_verilog $block_netlist
        link_design $flow_block
    } else {
        read_db $database
    }
    read_block_sdc
    set_kit_wires
    set_kit_dont_use
}

proc read_block_sdc {} {
    global block_sdc
    read_sdc $block_sdc
}

# ------------------------------------------------------------------------------
# Saving
# ------------------------------------------------------------------------------
# Each stage leaves a database for the next stage and a DEF and a netlist for
# sign-off, pictures and the equivalence checker.
proc save_stage {name} {
    global flow_build
    write_db      $flow_build/$name.odb
    write_def     $flow_build/$name.def
    write_verilog $flow_build/$name.v
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
proc block_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set core_area [expr {$core_area - double([$box getDX]) * [$box getDY]}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {$used / $core_area}]
}

# Cells and area by unit. units: a list of {name regexp} on instance names
# (backslashes removed), the first match counting.
proc report_units {units file} {
    set block [ord::get_db_block]
    set counts {}
    foreach {unit pattern} [concat $units {other .*}] {
        dict set counts $unit {0 0.0}
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        foreach {unit pattern} [concat $units {other .*}] {
            if {[regexp -- $pattern $name]} {
                lassign [dict get $counts $unit] cells sum
                dict set counts $unit [list [incr cells] [expr {$sum + $area}]]
                break
            }
        }
    }
    set channel [open $file w]
    puts $channel [format "%-24s %8s %10s" unit cells area_um2]
    set total_cells 0
    set total_area 0.0
    dict for {unit figures} $counts {
        lassign $figures cells area
        puts $channel [format "%-24s %8d %10.1f" $unit $cells $area]
        incr total_cells $cells
        set total_area [expr {$total_area + $area}]
    }
    puts $channel [format "%-24s %8d %10.1f" total $total_cells $total_area]
    close $channel
}

proc report_stage {name} {
    global flow_build
    set prefix $flow_build/reports/$name
    report_design_area
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $prefix.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
    report_cell_usage -verbose > $prefix.cells.rpt
    set summary [open $prefix.summary w]
    puts $summary [format "%-16s %10.1f" setup_wns_ps [worst_slack -max]]
    puts $summary [format "%-16s %10.1f" setup_tns_ps [total_negative_slack -max]]
    puts $summary [format "%-16s %10.1f" hold_wns_ps  [worst_slack -min]]
    puts $summary [format "%-16s %10.1f" hold_tns_ps  [total_negative_slack -min]]
    puts $summary [format "%-16s %10.3f" utilization  [block_utilization]]
    puts $summary [format "%-16s %10d"   instances    [llength [[ord::get_db_block] getInsts]]]
    close $summary
    puts [read [set channel [open $prefix.summary]]]
    close $channel
}

# ------------------------------------------------------------------------------
# Hooks
# ------------------------------------------------------------------------------
# Commands of the router's own, kept apart from the flow (FLOW_HOOKS).
proc run_hook {name} {
    set hooks [flow_setting FLOW_HOOKS]
    if {$hooks ne "" && [file exists $hooks/$name.tcl]} {
        uplevel #0 [list source $hooks/$name.tcl]
    }
}
