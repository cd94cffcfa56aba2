# ==============================================================================
# flat_timing.tcl -- setup and hold flat across the top and its tiles
# ==============================================================================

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

set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set failures {}

file mkdir $flat_dir
set report_file $flat_dir/flat_timing_$corner.rpt
set report [open $report_file w]
puts $report "# Written by scripts/flat_timing.tcl"

proc say {text} {
    puts $text
    puts $::report $text
}

proc fail {text} {
    lappend ::failures $text
    say "flat-timing: FAIL $text"
}

if {$corner ni {slow typical fast}} {
    puts "flat-timing: FAIL corner $corner, slow, typical or fast expected"
    exit 1
}
foreach netlist [list $tile_netlist $top_netlist] {
    if {![file readable $netlist]} {
        puts "flat-timing: FAIL netlist $netlist missing"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Both levels, linked flat
# ------------------------------------------------------------------------------
# The tile is linked from its netlist, never from its Liberty view, so that the
# paths inside it are timed cell by cell.
read_kit_liberty $corner [dict create $corner [list $kit_lib_dir/fakeram7_256x256.lib]]
read_verilog $tile_netlist
read_verilog $top_netlist
with_output_to_variable messages {link_design rme_top}

# A connection that names no port, or a net that nothing drives, leaves a path
# out of the timing.
set link_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
if {[llength $link_warnings]} {
    fail "linking gave [llength $link_warnings] warnings, first: [lindex $link_warnings 0]"
    exit 1
}

foreach tile $tiles {
    if {[llength [get_cells -quiet $tile/*]] == 0} {
        fail "$tile is not linked to the tile's netlist"
    }
}

say "flat-timing: corner $corner, constraints/rme_top.sdc in func mode"
say "flat-timing: top  $top_netlist, $top_spef"
say "flat-timing: tile $tile_netlist, $tile_spef"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
if {[file readable $top_spef]} {
    read_spef $top_spef
} else {
    fail "top SPEF $top_spef missing"
}
foreach tile $tiles {
    if {$break_mode eq "spef" && $tile eq "u_tile5"} {
        say "flat-timing: breaking the check on purpose, $tile left without its SPEF"
        continue
    }
    if {[file readable $tile_spef]} {
        read_spef -path $tile $tile_spef
    } else {
        fail "tile SPEF $tile_spef missing for $tile"
    }
}

# ------------------------------------------------------------------------------
# Constraints, func mode
# ------------------------------------------------------------------------------
# Warnings about parasitics come out here too, at the first timing update;
# the annotation count below judges them.
set ::SIGNOFF_MODE    func
set ::clock_tree_built 1
with_output_to_variable messages [list read_sdc constraints/rme_top.sdc]
set sdc_warnings {}
foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages] {
    if {![regexp {parasitics|\.spef} $line]} { lappend sdc_warnings $line }
}
if {[llength $sdc_warnings]} {
    fail "constraints gave [llength $sdc_warnings] warnings, first: [lindex $sdc_warnings 0]"
}

if {$break_mode eq "clock"} {
    say "flat-timing: breaking the check on purpose, clk setup uncertainty 27 -> 327 ps"
    set_clock_uncertainty -setup 327 [get_clocks clk]
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
# A driver without parasitics counts unless its net has no load (a spare output
# of a full adder, an input port that nothing reads) or it is a tie cell, whose
# constant the timer does not propagate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "annotation report not understood"
    set unannotated 0
    set partial 0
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
say [format "flat-timing: parasitics: %d drivers unannotated, %d in part, %d of them ties or without a load" \
    $unannotated $partial $excused]
if {$counted > 0} {
    fail "$counted drivers with loads lack parasitics, first: [lrange $missing 0 2]"
}

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------
proc tile_pins {patterns} {
    set pins {}
    foreach tile $::tiles {
        foreach pattern $patterns {
            set found [get_pins -quiet $tile/$pattern]
            if {![llength $found]} { fail "$tile/$pattern matches no pin" }
            lappend pins {*}$found
        }
    }
    return $pins
}

set broadcast_pins [tile_pins {op_data* ctl_mac ctl_first ctl_load ctl_drain feed_*}]
set stall_pins     [tile_pins {ctl_hold}]
set result_pins    [tile_pins {res_valid res_data*}]

# Inside the tiles: from a tile register to a tile register or clock gate.
set inside_starts {}
set inside_ends   {}
foreach pin [all_registers -clock_pins] {
    if {[regexp {^u_tile\d/} [get_full_name $pin]]} { lappend inside_starts $pin }
}
foreach pin [all_registers -data_pins] {
    if {[regexp {^u_tile\d/} [get_full_name $pin]]} { lappend inside_ends $pin }
}
foreach cell [get_cells -quiet u_tile*/*] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend inside_ends {*}[get_pins -quiet [get_full_name $cell]/ENA]
    }
}
if {![llength $inside_starts] || ![llength $inside_ends]} {
    fail "no registers found inside the tiles"
}

set groups [list \
    all       {} \
    broadcast [list -through $broadcast_pins] \
    stall     [list -through $stall_pins] \
    result    [list -through $result_pins] \
    inside    [list -from $inside_starts -to $inside_ends] \
]

# ------------------------------------------------------------------------------
# Slack by group
# ------------------------------------------------------------------------------
# One path per endpoint: the worst slack, the negative sum and the endpoints
# that fail. The whole design takes the timer's own totals.
proc measure {filter side} {
    if {![llength $filter]} {
        set worst [worst_slack -$side]
        set total [total_negative_slack -$side]
        if {abs($worst) > 1e20} { return [list 0 "" 0 0] }
        set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        return [list -1 $worst $total [llength $ends]]
    }
    set ends [find_timing_paths {*}$filter -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list [llength $ends] $worst $total $failing]
}

say ""
say [format "flat-timing: %-10s %-6s %9s %10s %12s %8s" group check endpoints wns_ps tns_ps failing]
foreach {name filter} $groups {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        lassign [measure $filter $side] count worst total failing
        set shown [expr {$count < 0 ? "-" : $count}]
        if {$worst eq "" || $count == 0} {
            say [format "flat-timing: %-10s %-6s %9s %10s %12s %8s" $name $check $shown - - -]
            fail "$name $check matches no timed path"
            continue
        }
        say [format "flat-timing: %-10s %-6s %9s %10.1f %12.1f %8d" $name $check $shown $worst $total $failing]
        if {$worst < 0} { fail "$name $check slack [format %.1f $worst] ps" }
    }
}
close $report

# ------------------------------------------------------------------------------
# Worst paths of each group
# ------------------------------------------------------------------------------
foreach {name filter} $groups {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set channel [open $report_file a]
        puts $channel "\n# ---- $name $check ----"
        close $channel
        report_checks {*}$filter -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
            -sort_by_slack -format full_clock -digits 1 >> $report_file
    }
}

puts "flat-timing: report $report_file"
if {[llength $failures]} {
    puts "flat-timing: FAIL [llength $failures] faults"
    exit 1
}
puts "flat-timing: PASS"
exit 0
