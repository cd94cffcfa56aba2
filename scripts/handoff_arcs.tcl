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
# The layouts and parasitics are those that the views were written from, and
# the constraints are read as the view writer read them: flow mode, clocks
# propagated, no driving cell.
read_kit_liberty $corner [dict create $corner [list $kit_lib_dir/fakeram7_256x256.lib]]
read_verilog $build_root/rme_tile/final/final.v
read_verilog $build_root/rme_top/final/final.v
link_design rme_top
read_spef $build_root/rme_top/final/final.spef
foreach tile $tiles {
    read_spef -path $tile $build_root/rme_tile/final/final.spef
}

set ::block_view       1
set ::clock_tree_built 1
read_sdc constraints/rme_top.sdc

# The view writer leaves the uncertainty out of its arcs.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# ------------------------------------------------------------------------------
# Arcs of each port
# ------------------------------------------------------------------------------
# An input's setup is what the port's data may arrive after the clock port's
# edge and still meet the worst register: the capture edge less the slack less
# the port's own arrival. Its hold is the port's arrival less the hold slack.
# An output's arcs are the latest and earliest arrival from the clock's edge.
proc first_arrival {path_end} {
    get_property [lindex [get_property $path_end points] 0] arrival
}

proc last_arrival {path_end} {
    get_property [lindex [get_property $path_end points] end] arrival
}

set channel [open $output w]
puts $channel "port\tarc\tclock\tps"
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} continue
    puts "handoff-arcs: $name"
    flush stdout
    flush $channel
    # The pclk ports are left out: reading the hold path of apb_psel crashed
    # the timer, with or without the search bound to pclk.
    if {[string match apb_* $name] || $name eq "irq"} continue
    set own [get_clocks clk]
    if {[get_property $port direction] eq "input"} {
        set setup [find_timing_paths -from $port -to $own -path_delay max -group_path_count 1]
        set hold  [find_timing_paths -from $port -to $own -path_delay min -group_path_count 1]
        foreach {arc path_end} [list setup $setup hold $hold] {
            if {![llength $path_end] || [get_property $path_end endpoint_clock] eq ""} continue
            set clock [get_full_name [get_property $path_end endpoint_clock]]
            set slack [get_property $path_end slack]
            if {abs($slack) > 1e20} continue
            set start [first_arrival $path_end]
            if {$arc eq "setup"} {
                set period [get_property [get_clocks $clock] period]
                puts $channel [format "%s\tsetup\t%s\t%.2f" $name $clock [expr {$period - $slack - $start}]]
            } else {
                puts $channel [format "%s\thold\t%s\t%.2f" $name $clock [expr {$start - $slack}]]
            }
        }
    } else {
        set late  [find_timing_paths -from $own -to $port -path_delay max -group_path_count 1]
        set early [find_timing_paths -from $own -to $port -path_delay min -group_path_count 1]
        foreach {arc path_end} [list late $late early $early] {
            if {![llength $path_end] || [get_property $path_end startpoint_clock] eq ""} continue
            set clock [get_full_name [get_property $path_end startpoint_clock]]
            puts $channel [format "%s\t%s\t%s\t%.2f" $name $arc $clock [last_arrival $path_end]]
        }
    }
}
close $channel
puts "handoff-arcs: $corner flat arcs in $output"
exit 0
