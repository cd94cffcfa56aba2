# ==============================================================================
# floorplan.tcl -- rme_tile die, pins, bands, taps and grid
# ==============================================================================

source flow/rme_tile/setup.tcl
open_block slow

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------
# The core holds the synthesized cells at the starting utilization, 1.5 times
# as wide as high, in whole rows and sites.
lassign [site_size $kit_site] site_width row_height
set cell_area   [netlist_cell_area]
set core_area   [expr {$cell_area / $core_utilization}]
set core_height [snap [expr {sqrt($core_area / $core_aspect)}] $row_height]
set core_width  [snap [expr {$core_area / $core_height}] $site_width]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_kit_tracks
set_routing_layers -signal $signal_layers

puts [format "floorplan: cells %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]

# The synthesized area, against which the floorplan check measures the start.
set plan [open $flow_build/reports/2_floorplan.plan w]
puts $plan [list synthesized_area_um2 $cell_area]
close $plan

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
swap_scan_flops $scan_enable

# ------------------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 and M6 straps; the M6 straps are the supply pins that
# the top's M7 straps land on.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe  -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe  -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# ------------------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------------------
# The pin band along the south edge holds the input registers and both slice
# machines. Above it the lanes of row 0 and then of row 1 stand in two bands of
# 16 columns, lane j and byte j of its row's slice register in column j, so the
# slice shifts between neighbours and each byte runs straight up to its lane.
# Band heights follow the lanes' share of the cell area.
set lanes     {}
set slices    {}
set row_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp -- $lane_pattern $name -> row column]} {
        dict lappend lanes "$row $column" $inst
    } elseif {[regexp -- $slice_pattern $name -> row bit] && $bit / 8 < $lanes_per_row} {
        dict lappend slices [expr {$bit / 8}] $inst
    } elseif {[regexp -- $row_gate_pattern $name -> row]} {
        dict lappend row_gates $row $inst
    }
}
if {[dict size $lanes] != 2 * $lanes_per_row} {
    error "floorplan: found [dict size $lanes] lanes, expected [expr {2 * $lanes_per_row}]"
}
foreach row {0 1} {
    if {![dict exists $row_gates $row]} {
        error "floorplan: no lane clock gates found for row $row"
    }
}

set lane_area 0.0
dict for {key insts} $lanes {
    set lane_area [expr {$lane_area + [insts_area $insts]}]
}
set slice_area 0.0
dict for {key insts} $slices {
    set slice_area [expr {$slice_area + [insts_area $insts]}]
}

set column      [expr {$core_width / $lanes_per_row}]
set box_width   [expr {$column - $channel_width}]
set lane_band   [snap [expr {$core_height * $lane_area / $cell_area / 2}] $row_height]
set slice_band  [snap [expr {$slice_area / ($lanes_per_row * $box_width * $core_utilization)}] $row_height]
set pin_band    [expr {$core_height - 2 * $lane_band}]
set band_top    [expr {$core_margin + $pin_band}]

# Each lane and each slice byte is a region of its column. Regions are closed
# to other cells, so a channel is left at the east side of every column for the
# repair and clock buffers; the input registers, chunk buffers and aligners
# take the rest of the pin band, drawn there by the pins and the slice bytes.
# A row's lane clock gates join the lane region of the column east of the
# row's centre line, so that each gated clock starts midway along its band.
set centre_column [expr {$lanes_per_row / 2}]
for {set j 0} {$j < $lanes_per_row} {incr j} {
    set x1 [expr {$core_margin + $j * $column}]
    set x2 [expr {$x1 + $box_width}]
    if {[dict exists $slices $j]} {
        make_region slice_$j [list $x1 [expr {$band_top - $slice_band}] $x2 $band_top] [dict get $slices $j]
    }
    for {set row 0} {$row < 2} {incr row} {
        set y1 [expr {$band_top + $row * $lane_band}]
        set members [dict get $lanes "$row $j"]
        if {$j == $centre_column} {
            lappend members {*}[dict get $row_gates $row]
        }
        make_region lane_${row}_$j [list $x1 $y1 $x2 [expr {$y1 + $lane_band}]] $members
    }
}
foreach row {0 1} {
    puts "floorplan: row $row clock gates in lane_${row}_$centre_column:\
        [lmap inst [dict get $row_gates $row] {string map {\\ ""} [$inst getName]}]"
}

puts [format "floorplan: pin band %.2f um (slice bytes %.2f um), lane bands 2 x %.2f um, columns %.2f um" \
    $pin_band $slice_band $lane_band $column]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Every port lies on the south edge, placed after a trial placement in the
# bands above, so that each pin faces the registers it serves.
set_io_pin_constraint -region bottom:* -pin_names [lmap port [get_ports *] {get_name $port}]
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2

save_stage 2_floorplan
