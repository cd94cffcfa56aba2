# ==============================================================================
# clock.tcl -- rme_top clock trees and repair behind them
# ==============================================================================

source flow/rme_top/setup.tcl
open_block {slow fast} $flow_build/4_place.odb

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# The RTL's clock gates are the smallest size. Each drives a subtree of up to
# 512 flops, and its slow edge made the gated branches the latest of the tree
# (54 ps of skew in the tile, 91 ps at the top). A gate of four times the drive
# halves that.
set gates [swap_clock_gates $clock_gate_cell $clock_gate_strong]
puts "clock: $gates clock gates now $clock_gate_strong"
detailed_placement

# clk reaches the tiles, the SRAMs and the top's own registers; pclk only the
# APB bridge. Clock wires are priced on M5, not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

set clock_tree_options {}
run_hook clock_options
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_options

# ------------------------------------------------------------------------------
# Constraints behind the trees
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_block_sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tile clock pins
# ------------------------------------------------------------------------------
# The tree balances a tile's clock pin by the largest insertion that its view
# gives, so the tiles' registers came out about 40 ps ahead of the top's.
# Each tile pin gets delay cells until the pin's arrival plus the tile's mean
# register latency lies within one step of the top registers' mean.
proc top_register_arrival {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master in {rme_tile fakeram7_256x256}} { continue }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

set register_arrival [top_register_arrival]
foreach pin [get_pins u_tile*/clk] {
    for {set added 0} {$added < $tile_clock_max_cells} {incr added} {
        set lag [expr {$register_arrival - [get_property $pin arrival_max_rise] - $tile_clock_latency}]
        if {$lag < $tile_clock_step} { break }
        insert_buffer -buffer_cell $tile_clock_cell -load_pins $pin \
            -buffer_name tile_clock_delay -net_name tile_clock_delay
        estimate_parasitics -placement
    }
    puts [format "clock: %s %.1f ps, %d delay cells" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] $added]
}

# ------------------------------------------------------------------------------
# Late gated branches
# ------------------------------------------------------------------------------
# A clock gate whose registers are spread far from its place can hang its
# whole branch behind the rest (feeder 4's word register, 40 ps behind every
# other register, run P2), and the early leaves would then all be lifted to
# it. Such a gate takes its clock from the input of the tree buffer that
# drives it, one level up, which moves its branch earlier by that buffer.
proc net_latest {net} {
    set latest 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $::clock_buffers} {
            set latest [expr {max($latest, [net_latest [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]])}]
        } else {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    return $latest
}

set late_floor [expr {[top_register_arrival] + $clock_skew_aim / 2.0}]
set raised 0
foreach gate [get_cells -hierarchical -filter "ref_name == $clock_gate_strong"] {
    set latest [net_latest [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
    if {$latest <= $late_floor} { continue }
    set iterm [[ord::get_db_block] findITerm "[get_full_name $gate]/CLK"]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ni $clock_buffers} { continue }
    set upstream [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upstream
    incr raised
    puts [format "clock: %s latest register %.1f ps, clocked from %s" [get_full_name $gate] $latest [$upstream getName]]
}
estimate_parasitics -placement
puts [format "clock: %d gates clocked one level up, past %.1f ps" $raised $late_floor]

# ------------------------------------------------------------------------------
# Early leaves
# ------------------------------------------------------------------------------
# The tree leaves its gated branches up to 100 ps behind the free ones. A leaf
# net whose registers or SRAM clock pins all come more than the skew aim ahead
# of the latest register gets a delay cell after its driver, which moves them
# together. The delay cell is a copy of the leaf's driver (the largest clock
# buffer behind a clock gate), since it then drives the whole leaf: a small one
# gave 143 ps of slew at the registers (run R4).
proc leaf_arrivals {} {
    set sinks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"] -filter "name == clk"]
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "rme_tile"} { lappend sinks $pin }
    }
    set leaves {}
    foreach pin $sinks {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise]
    }
    return $leaves
}

set latest 0.0
dict for {net arrivals} [leaf_arrivals] {
    set latest [expr {max($latest, [tcl::mathfunc::max {*}$arrivals])}]
}
set floor [expr {$latest - $clock_skew_aim}]
set lifted 0
for {set round 0} {$round < $leaf_delay_rounds} {incr round} {
    set early {}
    dict for {net arrivals} [leaf_arrivals] {
        if {[tcl::mathfunc::min {*}$arrivals] < $floor} { lappend early $net }
    }
    if {![llength $early]} { break }
    foreach net $early {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
        set cell [get_property $driver ref_name]
        if {$cell ni $clock_buffers} { set cell [lindex $clock_buffers 0] }
        insert_buffer -buffer_cell $cell -net [get_nets $net] \
            -buffer_name leaf_clock_delay -net_name leaf_clock_delay
        incr lifted
    }
    estimate_parasitics -placement
}
puts [format "clock: latest register %.1f ps, %d delay cells on leaves below %.1f ps" $latest $lifted $floor]

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The half-size delay cells serve hold only; the SRAMs' inputs need about 50 ps
# of hold at every corner.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_dont_use   [get_lib_cells HB*xp67_ASAP7_75t_SL]
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $flow_build/reports/5_clock.skew.rpt
report_stage 5_clock
save_stage 5_clock
