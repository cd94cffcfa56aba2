# ==============================================================================
# handoff_timing.tcl -- hand-off Liberty, netlist, SPEF and SDC read back
# ==============================================================================

source flow/lib/kit.tcl

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "handoff: $name is not set" }
    return $default
}

set level   [setting HANDOFF_LEVEL]
set view    [setting HANDOFF_VIEW]
set folder  [setting HANDOFF_FOLDER]
set tiles   [setting HANDOFF_TILE_FOLDER [file dirname $folder]/rme_tile]
set corners {slow typical fast}
set faults  {}

proc finish {summary} {
    global level view faults
    if {[llength $faults]} {
        puts "handoff: $level $view FAIL [join [lrange $faults 0 3] {; }]"
        exit 1
    }
    puts "handoff: $level $view PASS $summary"
    exit 0
}

# Any warning or error that a step prints counts.
proc quiet {label script} {
    with_output_to_variable text [list uplevel #0 $script]
    set lines [regexp -all -inline -line {^(?:\[?(?:WARNING|ERROR|Warning|Error)\]?\s*\S*).*$} $text]
    if {[llength $lines]} { lappend ::faults "$label gave [llength $lines] warnings, first: [lindex $lines 0]" }
    return $text
}

proc macro_libs {corner_names} {
    global level tiles kit_lib_dir
    set libs {}
    foreach corner $corner_names {
        if {$level eq "rme_top"} {
            dict set libs $corner [list $kit_lib_dir/fakeram7_256x256.lib $tiles/rme_tile_$corner.lib]
        }
    }
    return $libs
}

proc link_netlist {netlist corner_names} {
    global level
    read_kit_liberty $corner_names [macro_libs $corner_names]
    if {![file readable $netlist]} {
        lappend ::faults "$netlist missing"
        finish ""
    }
    quiet "linking $netlist" [list read_verilog $netlist]
    quiet "linking $netlist" [list link_design $level]

    # An unlinked master leaves cells that later queries can't read
    if {[llength $::faults]} { finish "" }
}

# A master with supply pins alone (tap, fill, decap). The kit gives these no
# Liberty, so the timer links them as empty boxes.
proc physical_only {cell} {
    if {[catch {get_lib_cells -quiet -of_objects $cell} master] || ![llength $master]} {
        return [regexp {^(?:TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]
    }
    expr {[llength [get_lib_pins -quiet [get_full_name $master]/* -filter "direction != internal"]] == 0}
}

switch $view {
    liberty {
        # ----------------------------------------------------------------------
        # Liberty of three corners against the netlist's ports
        # ----------------------------------------------------------------------
        link_netlist [setting HANDOFF_NETLIST $folder/$level.v] slow
        set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
        set figures {}
        foreach corner $corners {
            set file [setting HANDOFF_FILE_$corner $folder/${level}_$corner.lib]
            quiet "reading $file" [list read_liberty $file]
            set cell [get_lib_cells -quiet ${level}_$corner/$level]
            if {![llength $cell]} {
                lappend faults "$file has no cell $level"
                continue
            }
            set pins [lsort [lmap pin [get_lib_pins -quiet ${level}_$corner/$level/*] {get_name $pin}]]
            set missing [lmap port $ports {expr {[lsearch -exact $pins $port] < 0 ? $port : [continue]}}]
            if {[llength $missing]} { lappend faults "$corner: [llength $missing] ports missing, first [lrange $missing 0 2]" }

            set checks {}
            foreach arc_set [lindex [get_timing_edges -of_objects $cell] 0] {
                dict lappend checks [[$arc_set to] name] [$arc_set role]
            }
            set setup 0
            set outputs 0
            foreach port [get_ports *] {
                set name [get_full_name $port]
                set roles [expr {[dict exists $checks $name] ? [dict get $checks $name] : {}}]
                if {[get_property $port direction] eq "output"} {
                    if {"Reg Clk to Q" in $roles} {
                        incr outputs
                    } else {
                        lappend faults "$corner: output $name has no clock-to-output arc"
                    }
                } elseif {"setup" in $roles || "hold" in $roles} {
                    # The resets' hold checks are dropped by a written
                    # exception, since each enters only a synchronizer.
                    if {!("setup" in $roles && "hold" in $roles) && $name ni {rst_n preset_n}} {
                        lappend faults "$corner: $name has setup or hold alone"
                    }
                    incr setup
                }
            }
            if {$setup == 0} { lappend faults "$corner: no input with setup and hold" }
            lappend figures "$corner $setup inputs with setup and hold, $outputs outputs with clock-to-output"
        }
        finish "[llength $ports] ports; [join $figures {; }]"
    }

    netlist {
        # ----------------------------------------------------------------------
        # Netlist linked to the kit and the macros' views
        # ----------------------------------------------------------------------
        set netlist [setting HANDOFF_FILE]
        link_netlist $netlist slow
        set cells [get_cells *]
        set physical 0
        foreach cell $cells {
            if {[physical_only $cell]} { incr physical }
        }
        set macros [llength [get_cells -quiet * -filter "is_macro == 1"]]
        if {[string match *_sim.v $netlist] && $physical} {
            lappend faults "$physical physical-only instances in the simulation netlist"
        }
        finish "[file tail $netlist]: [llength $cells] instances, $macros macros, $physical physical-only, [llength [get_ports *]] ports"
    }

    spef {
        # ----------------------------------------------------------------------
        # Parasitics of each corner, every loaded net annotated
        # ----------------------------------------------------------------------
        link_netlist [setting HANDOFF_NETLIST $folder/$level.v] $corners
        set figures {}
        foreach corner $corners {
            set file [setting HANDOFF_FILE_$corner $folder/${level}_$corner.spef]
            quiet "reading $file" [list read_spef -name $corner -corner $corner $file]
        }
        foreach corner $corners {
            with_output_to_variable annotation [list report_parasitic_annotation -name $corner -report_unannotated]
            if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
                ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
                lappend faults "annotation report not understood"
                break
            }
            # Drivers whose net has no load and tie cells are not counted, as in
            # the flat timing.
            set missing {}
            foreach line [split $annotation \n] {
                if {[string match "  *" $line]} continue
                set name [string trim $line]
                if {$name eq "" || [string match Found* $name]} continue
                if {[llength [get_ports -quiet $name]]} {
                    set net [get_nets -quiet $name]
                } else {
                    set driver [get_pins -quiet $name]
                    if {![llength $driver]} {
                        lappend missing $name
                        continue
                    }
                    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
                    set net [get_nets -quiet -of_objects $driver]
                }
                if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                    lappend missing $name
                }
            }
            if {[llength $missing]} {
                lappend faults "$corner: [llength $missing] loaded drivers without parasitics, first [lrange $missing 0 2]"
            }
            lappend figures "$corner [expr {$unannotated + $partial}] unannotated drivers, [llength $missing] of them loaded"
        }
        finish "[llength [get_nets *]] nets; [join $figures {; }]"
    }

    sdc {
        # ----------------------------------------------------------------------
        # Standalone constraints of one mode in a clean timer
        # ----------------------------------------------------------------------
        set mode [setting HANDOFF_MODE]
        set file [setting HANDOFF_FILE $folder/${level}_$mode.sdc]
        link_netlist [setting HANDOFF_NETLIST $folder/$level.v] slow
        quiet "reading the SPEF" [list read_spef $folder/${level}_slow.spef]
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {[regexp -line {^\s*source\s.*$|/opt/signoff|at_mean_arrival} $text found]} {
            lappend faults "$file still names the sign-off helper: $found"
        }
        quiet "reading $file" [list read_sdc $file]
        # An endpoint whose only path is false by a written exception of this
        # file (HANDOFF_FALSE_ENDS, the scan ports' ends in func mode) reads as
        # unconstrained; it is counted and excused, and any other fails.
        with_output_to_variable report {check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks}
        set excused_ends {}
        set other {}
        set in_list 0
        foreach line [split $report \n] {
            if {[regexp {There are (\d+) unconstrained endpoints} $line]} {
                set in_list 1
                continue
            }
            if {$in_list && [regexp {^\s+(\S+)} $line -> end]} {
                set excused 0
                foreach pattern [setting HANDOFF_FALSE_ENDS none] {
                    if {[string match $pattern $end]} { set excused 1 }
                }
                if {$excused} { lappend excused_ends $end } else { lappend other $end }
                continue
            }
            set in_list 0
            if {[string trim $line] ne ""} { lappend other $line }
        }
        if {[llength $other]} {
            lappend faults "check_setup: [llength $other] findings, first [lrange $other 0 2]"
        }
        set references [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]
        finish "[llength [all_clocks]] clocks, [llength $references] reference pins, check_setup clean but [llength $excused_ends] false-path ends, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps at slow"
    }
}
