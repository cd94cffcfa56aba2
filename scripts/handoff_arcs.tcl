# ==============================================================================
# handoff_arcs.tcl -- flat timing of the top's port arcs
# ==============================================================================

source flow/lib/kit.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set build_root [setting BUILD_ROOT build]
set corner     [setting HANDOFF_CORNER slow]
set mode       [setting HANDOFF_MODE func]
set output     [setting HANDOFF_OUT $build_root/handoff/arcs/flat_${corner}_$mode.tsv]
set tiles      {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# ------------------------------------------------------------------------------
# Both levels linked flat, as the Liberty was written
# ------------------------------------------------------------------------------
# The layouts and parasitics are those that the views were written from. The
# boundary is the view writer's: propagated clocks, the derates and output
# load of constraints/rme_top.sdc, no driving cell and no uncertainty. The
# port budgets are not read, since each port is timed from the clock port's
# edge below. The two clocks are kept apart, as the view has an arc for each
# clock on its own.
read_kit_liberty $corner [dict create $corner [list $kit_lib_dir/fakeram7_256x256.lib]]
read_verilog $build_root/rme_tile/final/final.v
read_verilog $build_root/rme_top/final/final.v
link_design rme_top
read_spef $build_root/rme_top/final/final.spef
foreach tile $tiles {
    read_spef -path $tile $build_root/rme_tile/final/final.spef
}

# Shift mode times the scan ports at the shift clocks and leaves scan_en free,
# as the shift constraints do: the timer passes no clock edge through a clock
# gate whose test enable is held at 1.
if {$mode eq "shift"} {
    create_clock -name clk  -period 10000.0 [get_ports clk]
    create_clock -name pclk -period 10000.0 [get_ports pclk]
    set ports [get_ports scan_*]
} else {
    create_clock -name clk  -period 889.0  [get_ports clk]
    create_clock -name pclk -period 5000.0 [get_ports pclk]
    set ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {![string match scan_* $name] && ![llength [get_clocks -quiet $name]]} { lappend ports $port }
    }
}
set_clock_groups -asynchronous -group clk -group pclk
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_load 10 [all_outputs]

# The view writer keeps exceptions given with -from alone, so the resets have
# no hold arc.
set_false_path -hold -from [get_ports {rst_n preset_n}]

# ------------------------------------------------------------------------------
# Arcs of each port
# ------------------------------------------------------------------------------
# Each port is timed from or to each clock port's own edge: its budget is
# replaced by a delay of 0 on that clock, with no reference pin. An input's
# setup arc is then the period less the setup slack and its hold arc the
# negative hold slack; an output's latest and earliest arrival are the period
# less the setup slack and the hold slack. A clock that the port does not
# reach gives no path.
#
# Each path end is read before the next search. The timer frees the path ends
# of a search when the next one starts, and reading one after that crashed it
# (Segmentation fault in get_property).
proc worst {arguments} {
    set path_end [find_timing_paths {*}$arguments -group_path_count 1]
    if {![llength $path_end]} { return "" }
    set slack [get_property $path_end slack]
    if {abs($slack) > 1e20} { return "" }
    return $slack
}

set clocks [list [get_clocks clk] [get_clocks pclk]]
set channel [open $output w]
puts $channel "port\tarc\tclock\tps"
foreach port $ports {
    set name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    puts "handoff-arcs: $name"
    flush stdout

    foreach clock $clocks {
        if {$input} {
            set_input_delay 0 -clock $clock -add_delay $port
        } else {
            set_output_delay 0 -clock $clock -add_delay $port
        }
    }

    foreach clock $clocks {
        set clock_name [get_full_name $clock]
        set period [get_property $clock period]
        if {$input} {
            set setup [worst [list -from $port -to $clock -path_delay max]]
            set hold  [worst [list -from $port -to $clock -path_delay min]]
            if {$setup ne ""} { puts $channel [format "%s\tsetup\t%s\t%.2f" $name $clock_name [expr {$period - $setup}]] }
            if {$hold ne ""}  { puts $channel [format "%s\thold\t%s\t%.2f" $name $clock_name [expr {-$hold}]] }
        } else {
            set late  [worst [list -from $clock -to $port -path_delay max]]
            set early [worst [list -from $clock -to $port -path_delay min]]
            if {$late ne ""}  { puts $channel [format "%s\tlate\t%s\t%.2f" $name $clock_name [expr {$period - $late}]] }
            if {$early ne ""} { puts $channel [format "%s\tearly\t%s\t%.2f" $name $clock_name $early] }
        }
    }
    flush $channel
}
close $channel
puts "handoff-arcs: $corner $mode flat arcs of [llength $ports] ports in $output"
exit 0
