# ==============================================================================
# clock_skew.tcl -- clk arrival spread at registers and SRAMs
# ==============================================================================

set check_name clock-skew
source scripts/flat_load.tcl

set level       [setting FLAT_LEVEL rme_top]
set skew_limit  [setting SKEW_LIMIT 100]
set sram_master fakeram7_256x256

if {$corner ni {slow typical fast} || $level ni {rme_top rme_tile}} {
    stop "level $level and corner $corner, rme_top or rme_tile and slow, typical or fast expected"
}

# ------------------------------------------------------------------------------
# Netlists, parasitics and constraints
# ------------------------------------------------------------------------------
open_report $flat_dir/clock_skew_${level}_$corner.rpt
link_levels $level

say "clock-skew: $level at corner $corner, constraints/$level.sdc in func mode"
if {$level eq "rme_top"} {
    set tiles $all_tiles
    set spefs [list {} $top_spef]
    foreach tile $tiles {
        lappend spefs $tile $tile_spef
    }
    say "clock-skew: top  $top_netlist, $top_spef"
} else {
    set tiles {}
    set spefs [list {} $tile_spef]
}
say "clock-skew: tile $tile_netlist, $tile_spef"

read_parasitics $spefs
read_constraints $level
check_annotation

# ------------------------------------------------------------------------------
# Deliberate fault
# ------------------------------------------------------------------------------
# The leaf buffer in front of one register of a tile is made ten times slower
# on the late side, so that part of that tile's tree arrives late.
if {$break_mode eq "clock"} {
    set victim [expr {$level eq "rme_top" ? "u_tile5/" : ""}]
    set register [get_pins ${victim}hold_q*/CLK]
    set leaf [get_pins -of_objects [get_nets -of_objects $register] -filter "direction == output"]
    set buffer [get_cells -of_objects $leaf]
    say "clock-skew: breaking the check on purpose, late delay of [get_full_name $buffer] times 10"
    set_timing_derate -late -cell_delay 10 $buffer
}

# ------------------------------------------------------------------------------
# Late arrival at every register and SRAM clock pin
# ------------------------------------------------------------------------------
# Clock gates are no registers. all_registers -edge_triggered leaves them out,
# and it counts the SRAMs, which get a group of their own.
proc group_of {pin} {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::sram_master} { return srams }
    if {$::level eq "rme_tile"} { return tile }
    if {[regexp {^(u_tile\d)/} [get_full_name $pin] -> tile]} { return $tile }
    return top
}

set expected [expr {$level eq "rme_top" ? [concat top srams $tiles] : {tile}}]
foreach group $expected {
    dict set arrivals $group {}
}
set no_arrival {}
set edges [list rise [all_registers -rise_clock clk -edge_triggered -clock_pins] \
               fall [all_registers -fall_clock clk -edge_triggered -clock_pins]]
foreach {edge pins} $edges {
    foreach pin $pins {
        set group [group_of $pin]
        set arrival [get_property $pin arrival_max_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            lappend no_arrival [get_full_name $pin]
            continue
        }
        dict lappend arrivals $group [list $arrival [get_full_name $pin]]
    }
}
if {[llength $no_arrival]} {
    fail "[llength $no_arrival] clock pins have no arrival, first: [lrange $no_arrival 0 2]"
}

# ------------------------------------------------------------------------------
# Spread by group and in all
# ------------------------------------------------------------------------------
say ""
say [format "clock-skew: %-8s %7s %9s %9s %9s  %s" group pins min_ps mean_ps max_ps "latest pin"]
set everything {}
dict for {group entries} $arrivals {
    if {![llength $entries]} {
        say [format "clock-skew: %-8s %7d %9s %9s %9s" $group 0 - - -]
        fail "group $group has no clock pin"
        continue
    }
    if {$group eq "srams" && [llength $entries] != 9} {
        fail "[llength $entries] SRAM clock pins, 9 expected"
    }
    set sorted [lsort -real -index 0 $entries]
    set times [lmap entry $sorted {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    say [format "clock-skew: %-8s %7d %9.1f %9.1f %9.1f  %s" $group [llength $times] [lindex $times 0] $mean \
        [lindex $times end] [lindex $sorted end 1]]
    lappend everything {*}$sorted
}

if {[llength $everything]} {
    set everything [lsort -real -index 0 $everything]
    lassign [lindex $everything 0] earliest earliest_pin
    lassign [lindex $everything end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    say ""
    say [format "clock-skew: %d pins, earliest %.1f ps at %s" [llength $everything] $earliest $earliest_pin]
    say [format "clock-skew: %d pins, latest   %.1f ps at %s" [llength $everything] $latest $latest_pin]
    say [format "clock-skew: global skew %.1f ps, limit %s ps" $skew $skew_limit]
    if {$skew > $skew_limit} {
        fail [format "global skew %.1f ps over %s ps" $skew $skew_limit]
    }
}

# Worst skew of a timed check, with uncertainty and pessimism removal, for
# information only. A clock gate's enable check counts here as a capture.
with_output_to_variable path_skew {report_clock_skew -setup -clock clk -digits 1}
puts $report "\n$path_skew"
if {[regexp {([-\d.]+)\s+setup skew} $path_skew -> worst_path_skew]} {
    say "clock-skew: worst setup skew of a timed check $worst_path_skew ps"
}
close $report

finish
