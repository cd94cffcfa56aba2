# ==============================================================================
# flat_timing.tcl -- setup and hold flat across the top and its tiles
# ==============================================================================

set check_name flat-timing
source scripts/flat_load.tcl

set tiles $all_tiles

if {$corner ni {slow typical fast}} {
    stop "corner $corner, slow, typical or fast expected"
}

# ------------------------------------------------------------------------------
# Both levels, linked flat
# ------------------------------------------------------------------------------
open_report $flat_dir/flat_timing_$corner.rpt
link_levels rme_top

say "flat-timing: corner $corner, constraints/rme_top.sdc in func mode"
say "flat-timing: top  $top_netlist, $top_spef"
say "flat-timing: tile $tile_netlist, $tile_spef"

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
set spefs [list {} $top_spef]
foreach tile $tiles {
    if {$break_mode eq "spef" && $tile eq "u_tile5"} {
        say "flat-timing: breaking the check on purpose, $tile left without its SPEF"
        continue
    }
    lappend spefs $tile $tile_spef
}
read_parasitics $spefs
read_constraints rme_top

if {$break_mode eq "clock"} {
    say "flat-timing: breaking the check on purpose, clk setup uncertainty 27 -> 327 ps"
    set_clock_uncertainty -setup 327 [get_clocks clk]
}

check_annotation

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

finish
