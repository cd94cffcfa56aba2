# ==============================================================================
# clock_skew.tcl -- clk arrival spread at registers and SRAMs
# ==============================================================================

source flow/lib/kit.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set build_root   [setting BUILD_ROOT build]
set level        [setting FLAT_LEVEL rme_top]
set corner       [setting FLAT_CORNER slow]
set top_netlist  [setting FLAT_TOP_NETLIST $build_root/rme_top/final/final.v]
set top_spef     [setting FLAT_TOP_SPEF $build_root/rme_top/final/final.spef]
set tile_netlist [setting FLAT_TILE_NETLIST $build_root/rme_tile/final/final.v]
set tile_spef    [setting FLAT_TILE_SPEF $build_root/rme_tile/final/final.spef]
set flat_dir     [setting FLAT_DIR $build_root/flat]
set skew_limit   [setting SKEW_LIMIT 100]
set break_mode   [setting FLAT_BREAK ""]

set sram_master fakeram7_256x256
set failures {}

file mkdir $flat_dir
set report_file $flat_dir/clock_skew_${level}_$corner.rpt
set report [open $report_file w]
puts $report "# Written by scripts/clock_skew.tcl"

proc say {text} {
    puts $text
    puts $::report $text
}

proc fail {text} {
    lappend ::failures $text
    say "clock-skew: FAIL $text"
}

if {$corner ni {slow typical fast} || $level ni {rme_top rme_tile}} {
    puts "clock-skew: FAIL level $level and corner $corner, rme_top or rme_tile and slow, typical or fast expected"
    exit 1
}
set netlists [expr {$level eq "rme_top" ? [list $tile_netlist $top_netlist] : [list $tile_netlist]}]
foreach netlist $netlists {
    if {![file readable $netlist]} {
        puts "clock-skew: FAIL netlist $netlist missing"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
read_kit_liberty $corner [dict create $corner [list $kit_lib_dir/fakeram7_256x256.lib]]
foreach netlist $netlists {
    read_verilog $netlist
}
with_output_to_variable messages [list link_design $level]

# A connection that names no port, or a net that nothing drives, leaves a path
# out of the timing.
set link_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
if {[llength $link_warnings]} {
    fail "linking gave [llength $link_warnings] warnings, first: [lindex $link_warnings 0]"
    exit 1
}

say "clock-skew: $level at corner $corner, constraints/$level.sdc in func mode"
if {$level eq "rme_top"} {
    set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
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

foreach {path spef} $spefs {
    if {![file readable $spef]} {
        fail "SPEF $spef missing[expr {$path eq "" ? "" : " for $path"}]"
    } elseif {$path eq ""} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# ------------------------------------------------------------------------------
# Constraints and annotation
# ------------------------------------------------------------------------------
set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
with_output_to_variable messages [list read_sdc constraints/$level.sdc]
set sdc_warnings {}
foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages] {
    if {![regexp {parasitics|\.spef} $line]} { lappend sdc_warnings $line }
}
if {[llength $sdc_warnings]} {
    fail "constraints gave [llength $sdc_warnings] warnings, first: [lindex $sdc_warnings 0]"
}

# A driver without parasitics counts unless its net has no load or it is a tie
# cell.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "annotation report not understood"
    set unannotated 0
    set partial 0
}
set excused 0
foreach line [split $annotation \n] {
    # The pins of a driver's net that lack parasitics follow it, indented
    # further; only the drivers are judged.
    if {[string match "  *" $line]} continue
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_ports -quiet $name]
    if {![llength $driver]} { set driver [get_pins -quiet $name] }
    if {![llength $driver]} continue
    # A port's net carries the port's name; the timer takes no port here.
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects $driver]
    }
    set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
    set tie [expr {[llength [get_pins -quiet $name]] && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]}]
    if {![llength $loads] || $tie} { incr excused }
}
set counted [expr {$unannotated + $partial - $excused}]
say "clock-skew: parasitics: $unannotated drivers unannotated, $partial in part, $excused of them ties or without a load"
if {$counted > 0} {
    fail "$counted drivers with loads lack parasitics"
}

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

puts "clock-skew: report $report_file"
if {[llength $failures]} {
    puts "clock-skew: FAIL [llength $failures] faults"
    exit 1
}
puts "clock-skew: PASS"
exit 0
