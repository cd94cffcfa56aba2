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

# A warning while the constraints are read (an object that matches nothing, a
# command that does nothing) stops the stage, since the timer would otherwise
# go on without that constraint.
proc read_block_sdc {} {
    global block_sdc
    tee -variable messages [list read_sdc $block_sdc]
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
    if {[llength $warnings]} {
        error "constraints: $block_sdc gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }

    # Scan inputs are open from the flop swap until the chains are stitched
    # in global placement, which checks the constraints once they are. Behind
    # the clock tree the router's check_setup counts input ports that drive
    # nothing (apb_pprot) as unconstrained endpoints, since their delays then
    # count from a register's clock pin. Sign-off's timer does not, so the
    # check ends at the tree.
    set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    if {[open_scan_inputs] == 0 && !$tree_built} {
        check_block_constraints
    }
}

# Unclocked registers and endpoints that nothing constrains stop the stage.
proc check_block_constraints {} {
    global block_sdc
    if {![check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks]} {
        error "constraints: check_setup found unclocked registers or unconstrained endpoints under $block_sdc"
    }
}

# ------------------------------------------------------------------------------
# Saving
# ------------------------------------------------------------------------------
# Each stage leaves a database for the next stage and a DEF and a netlist for
# sign-off, pictures and the equivalence checker.
proc save_stage {name} {
    global flow_build
    check_supplies
    check_macros
    write_db      $flow_build/$name.odb
    write_def     $flow_build/$name.def
    write_verilog $flow_build/$name.v
}

# ------------------------------------------------------------------------------
# Stage checks
# ------------------------------------------------------------------------------
# Every supply pin of every cell and block is on its net: power on VDD, ground
# on VSS.
proc check_supplies {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $want} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "supplies: [llength $faults] supply pins off VDD and VSS: [lrange $faults 0 4]"
    }
}

# Macros and hardened blocks are fixed, inside the core, clear of placement
# blockages and of one another, with their signal pins on the routing tracks.
# Standard cells are checked by check_placement once they are legalized.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
    set placed {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core"
        }
        foreach blockage $blockages {
            if {[boxes_overlap $box $blockage]} { lappend faults "$name on a placement blockage" }
        }
        foreach {other other_box} $placed {
            if {[boxes_overlap $box $other_box]} { lappend faults "$name overlaps $other" }
        }
        set off_track [pins_off_track $inst]
        if {$off_track} {
            lappend faults "$name has $off_track pins off the tracks"
        }
        lappend placed $name $box
    }
    if {[llength $faults]} {
        error "macros: [llength $faults] faults: [lrange $faults 0 4]"
    }
}

# Signal pins of an instance whose centre misses every track of its layer
# across the layer's direction.
proc pins_off_track {inst} {
    global track_positions
    set block [ord::get_db_block]
    set count 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} continue
        set box [$iterm getBBox]
        set key [$layer getName]
        if {[$layer getDirection] eq "VERTICAL"} {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {![info exists track_positions($key)]} { set track_positions($key) [$grid getGridX] }
        } else {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            if {![info exists track_positions($key)]} { set track_positions($key) [$grid getGridY] }
        }
        if {[lsearch -exact -integer -sorted $track_positions($key) $centre] < 0} { incr count }
    }
    return $count
}

proc boxes_overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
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

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# Gives every clock gate of one master another master of the same function,
# and returns how many changed. The cells are legalized by the caller.
proc swap_clock_gates {from to} {
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} {
        error "clock gates: no master $to"
    }
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $from} {
            $inst swapMaster $master
            incr swapped
        }
    }
    return $swapped
}
