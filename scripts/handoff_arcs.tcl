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
set output     [setting HANDOFF_OUT $build_root/handoff/arcs/flat_$corner.tsv]
set tiles      {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# ------------------------------------------------------------------------------
# Both levels linked flat, as the Liberty was written
# ------------------------------------------------------------------------------
# The layouts and parasitics are those that the views were written from. The
# boundary is the view writer's: the clocks of the flow mode, propagated, the
# derates and output load of constraints/rme_top.sdc, no driving cell and no
# uncertainty. The port budgets are not read, since each port is timed from
# the clock port's edge below.
read_kit_liberty $corner [dict create $corner [list $kit_lib_dir/fakeram7_256x256.lib]]
read_verilog $build_root/rme_tile/final/final.v
read_verilog $build_root/rme_top/final/final.v
link_design rme_top
read_spef $build_root/rme_top/final/final.spef
foreach tile $tiles {
    read_spef -path $tile $build_root/rme_tile/final/final.spef
}

create_clock -name clk  -period 889.0  [get_ports clk]
create_clock -name pclk -period 5000.0 [get_ports pclk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Arcs of each port
# ------------------------------------------------------------------------------
# Each port is timed from or to the clock port's own edge: its budget is
# replaced by a delay of 0 on clk, with no reference pin. An input's setup arc
# is then the period less the setup slack and its hold arc the negative hold
# slack; an output's latest and earliest arrival are the period less the setup
# slack and the hold slack. Only the slack of each path is read, since reading
# a path's points crashed the timer.
proc worst {arguments} {
    set path_end [find_timing_paths {*}$arguments -group_path_count 1]
    if {![llength $path_end]} { return "" }
    set slack [get_property $path_end slack]
    if {abs($slack) > 1e20} { return "" }
    return $slack
}

set clock  [get_clocks clk]
set period [get_property $clock period]
set channel [open $output w]
puts $channel "port\tarc\tclock\tps"
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} continue
    # The pclk ports are left out, since their flat paths crashed the timer,
    # and so are the resets and scan ports, whose bounds are exceptions.
    if {[string match apb_* $name] || [string match scan_* $name] || $name in {irq rst_n preset_n}} continue
    puts "handoff-arcs: $name"
    flush stdout
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock clk $port
        set setup [worst [list -from $port -to $clock -path_delay max]]
        set hold  [worst [list -from $port -to $clock -path_delay min]]
        if {$setup ne ""} { puts $channel [format "%s\tsetup\tclk\t%.2f" $name [expr {$period - $setup}]] }
        if {$hold ne ""}  { puts $channel [format "%s\thold\tclk\t%.2f" $name [expr {-$hold}]] }
    } else {
        set_output_delay 0 -clock clk $port
        set late  [worst [list -from $clock -to $port -path_delay max]]
        set early [worst [list -from $clock -to $port -path_delay min]]
        if {$late ne ""}  { puts $channel [format "%s\tlate\tclk\t%.2f" $name [expr {$period - $late}]] }
        if {$early ne ""} { puts $channel [format "%s\tearly\tclk\t%.2f" $name $early] }
    }
    flush $channel
}
close $channel
puts "handoff-arcs: $corner flat arcs in $output"
exit 0
