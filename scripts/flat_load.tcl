# ==============================================================================
# flat_load.tcl -- netlists, parasitics and constraints for the flat checks
# ==============================================================================
# Sourced by flat_timing.tcl and clock_skew.tcl after they set check_name.

source flow/lib/kit.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set build_root   [setting BUILD_ROOT build]
set corner       [setting FLAT_CORNER slow]
set top_netlist  [setting FLAT_TOP_NETLIST $build_root/rme_top/final/final.v]
set top_spef     [setting FLAT_TOP_SPEF $build_root/rme_top/final/final.spef]
set tile_netlist [setting FLAT_TILE_NETLIST $build_root/rme_tile/final/final.v]
set tile_spef    [setting FLAT_TILE_SPEF $build_root/rme_tile/final/final.spef]
set flat_dir     [setting FLAT_DIR $build_root/flat]
set break_mode   [setting FLAT_BREAK ""]

set all_tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set failures  {}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
proc open_report {path} {
    file mkdir [file dirname $path]
    set ::report_file $path
    set ::report [open $path w]
    puts $::report "# Written by scripts/[string map {- _} $::check_name].tcl"
}

proc say {text} {
    puts $text
    puts $::report $text
}

proc fail {text} {
    lappend ::failures $text
    say "$::check_name: FAIL $text"
}

# A fault found before the report is open ends the check at once.
proc stop {text} {
    puts "$::check_name: FAIL $text"
    exit 1
}

proc finish {} {
    puts "$::check_name: report $::report_file"
    if {[llength $::failures]} {
        puts "$::check_name: FAIL [llength $::failures] faults"
        exit 1
    }
    puts "$::check_name: PASS"
    exit 0
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# The tile is linked from its netlist, never from its Liberty view, so that the
# paths inside it are timed cell by cell.
proc link_levels {level} {
    set netlists [list $::tile_netlist]
    if {$level eq "rme_top"} { lappend netlists $::top_netlist }
    foreach netlist $netlists {
        if {![file readable $netlist]} { stop "netlist $netlist missing" }
    }
    read_kit_liberty $::corner [dict create $::corner [list $::kit_lib_dir/fakeram7_256x256.lib]]
    foreach netlist $netlists {
        read_verilog $netlist
    }
    with_output_to_variable messages [list link_design $level]

    # A connection that names no port, or a net that nothing drives, leaves a
    # path out of the timing.
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
    if {[llength $warnings]} {
        fail "linking gave [llength $warnings] warnings, first: [lindex $warnings 0]"
        exit 1
    }
    if {$level eq "rme_top"} {
        foreach tile $::all_tiles {
            if {[llength [get_cells -quiet $tile/*]] == 0} { fail "$tile is not linked to the tile's netlist" }
        }
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# spefs: pairs of instance path ({} for the level itself) and SPEF file.
proc read_parasitics {spefs} {
    foreach {path spef} $spefs {
        if {![file readable $spef]} {
            fail "SPEF $spef missing[expr {$path eq "" ? "" : " for $path"}]"
        } elseif {$path eq ""} {
            read_spef $spef
        } else {
            read_spef -path $path $spef
        }
    }
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------
# Warnings about parasitics come out here too, at the first timing update;
# the annotation count judges them.
proc read_constraints {level {mode func} {sdc ""}} {
    if {$sdc eq ""} { set sdc constraints/$level.sdc }
    set ::SIGNOFF_MODE     $mode
    set ::clock_tree_built 1
    with_output_to_variable messages [list read_sdc $sdc]
    set warnings {}
    foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages] {
        if {![regexp {parasitics|\.spef} $line]} { lappend warnings $line }
    }
    if {[llength $warnings]} {
        fail "constraints gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
# A driver without parasitics counts unless its net has no load (a spare output
# of a full adder, an input port that nothing reads) or it is a tie cell, whose
# constant the timer does not propagate.
proc check_annotation {} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "annotation report not understood"
        return
    }
    set excused 0
    set missing {}
    foreach line [split $annotation \n] {
        # The pins of a driver's net that lack parasitics follow it, indented
        # further; only the drivers are judged.
        if {[string match "  *" $line]} continue
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set driver [get_ports -quiet $name]
        if {![llength $driver]} { set driver [get_pins -quiet $name] }
        if {![llength $driver]} {
            lappend missing $name
            continue
        }
        # A port's net carries the port's name; the timer takes no port here.
        if {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects $driver]
        }
        set loads {}
        if {[llength $net]} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        }
        set tie [expr {[llength [get_pins -quiet $name]] && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]}]
        if {![llength $loads] || $tie} {
            incr excused
        } else {
            lappend missing $name
        }
    }
    set counted [expr {$unannotated + $partial - $excused}]
    say [format "%s: parasitics: %d drivers unannotated, %d in part, %d of them ties or without a load" \
        $::check_name $unannotated $partial $excused]
    if {$counted > 0} {
        fail "$counted drivers with loads lack parasitics, first: [lrange $missing 0 2]"
    }
}
