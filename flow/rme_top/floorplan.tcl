# ==============================================================================
# floorplan.tcl -- rme_top die, keep-out, tiles, banks, grid and pins
# ==============================================================================

source flow/rme_top/setup.tcl
open_block slow

set block [ord::get_db_block]
lassign [site_size $kit_site] site_width row_height
lassign [master_size rme_tile] tile_width tile_height
lassign [master_size $sram_master] sram_width sram_height

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------
# The keep-out is centred a third of the way in, so the east two thirds must
# hold its east half, a clearance, three tiles with two channels and a margin:
# W = 1.5 x (20 + 12 + 3 x tile + 2 x 12 + 5). The aspect sets the height.
set east_part  [expr {$keep_out_size / 2 + $keep_out_gap + 3 * $tile_width + 2 * $tile_channel + $die_margin}]
set die_width  [snap [expr {1.5 * $east_part}] $site_width]
set die_height [snap [expr {$die_width / $die_aspect}] $row_height]

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_kit_tracks
set_routing_layers -signal $signal_layers

puts [format "floorplan: tile %.2f x %.2f um, die %.2f x %.2f um" \
    $tile_width $tile_height $die_width $die_height]

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------
# 40 x 40 um on the south edge for the SoC's monitor: no cells, no rows and no
# wires on M1 to M7; only the M8 and M9 mesh crosses it.
set keep_out_centre [expr {$die_width / 3}]
set keep_out_west   [expr {$keep_out_centre - $keep_out_size / 2}]
set keep_out_east   [expr {$keep_out_centre + $keep_out_size / 2}]
set keep_out_box    [list $keep_out_west 0 $keep_out_east $keep_out_size]

make_keep_out $keep_out_box {M1 M2 M3 M4 M5 M6 M7}
cut_rows_at $keep_out_box

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
# Two rows of four with 12 um channels. u_tile4 ends 12 um west of the keep-out
# and u_tile5 starts 12 um east of it; the north row stands above the south row
# and leaves the same gap above the keep-out. North tiles are R0 with their pins
# facing south, south tiles are mirrored (MX) with their pins facing north.
set column_x [list [expr {$keep_out_west - $keep_out_gap - $tile_width}] \
                   [expr {$keep_out_east + $keep_out_gap}]]
lappend column_x [expr {[lindex $column_x 1] + $tile_width + $tile_channel}]
lappend column_x [expr {[lindex $column_x 2] + $tile_width + $tile_channel}]
set north_y [expr {$die_height - $die_margin - $tile_height}]
set south_y $die_margin

for {set column 0} {$column < 4} {incr column} {
    set x [lindex $column_x $column]
    place_block [$block findInst u_tile$column] $x $north_y R0
    place_block [$block findInst u_tile[expr {$column + 4}]] $x $south_y MX
}

# ------------------------------------------------------------------------------
# Bank block
# ------------------------------------------------------------------------------
# At the centre of the spine: two rows of four search SRAMs in facing pairs,
# the west one of each pair mirrored (MY) so that both pin edges face the feeder
# channel between them, and u_ebank at the west end facing east towards the
# exemplar reader.
set search_banks {}
set exemplar_bank ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp -- $sbank_pattern $name -> bank]} {
        dict set search_banks $bank $inst
    } elseif {[regexp -- $ebank_pattern $name]} {
        set exemplar_bank $inst
    }
}
if {[dict size $search_banks] != 8 || $exemplar_bank eq ""} {
    error "floorplan: found [dict size $search_banks] search banks and exemplar bank '$exemplar_bank'"
}

set pair_width  [expr {2 * $sram_width + $feeder_channel}]
set bank_width  [expr {$sram_width + $feeder_channel + 2 * $pair_width + $pair_gap}]
set bank_height [expr {2 * $sram_height + $bank_row_gap}]
set spine_low   [expr {$south_y + $tile_height}]
set spine_high  $north_y
set bank_x      [snap [expr {($die_width - $bank_width) / 2}] $site_width]
set bank_y      [snap [expr {($spine_low + $spine_high - $bank_height) / 2}] $row_height]

place_block $exemplar_bank $bank_x [expr {$bank_y + ($bank_height - $sram_height) / 2}] MY

for {set bank 0} {$bank < 8} {incr bank} {
    set row  [expr {$bank < 4 ? 1 : 0}]
    set pair [expr {($bank % 4) / 2}]
    set side [expr {$bank % 2}]
    set x [expr {$bank_x + $sram_width + $feeder_channel + $pair * ($pair_width + $pair_gap)
                 + $side * ($sram_width + $feeder_channel)}]
    set y [expr {$bank_y + $row * ($sram_height + $bank_row_gap)}]
    place_block [dict get $search_banks $bank] $x $y [expr {$side ? "R0" : "MY"}]
}

puts [format "floorplan: keep-out x %.2f to %.2f um, spine %.2f to %.2f um, bank block %.2f x %.2f um at %.2f %.2f" \
    $keep_out_west $keep_out_east $spine_low $spine_high $bank_width $bank_height $bank_x $bank_y]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
swap_scan_flops $scan_enable

# ------------------------------------------------------------------------------
# Unit regions
# ------------------------------------------------------------------------------
# Units sit where the data flow puts them, each region sized for its cells at
# the region density. Regions are closed to other cells, so they are kept
# small and off the SRAMs' pin edges, where hold buffers go.
set units {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp -- $loader_pattern $name]} {
        dict lappend units loader $inst
    } elseif {[regexp -- $bridge_pattern $name]} {
        dict lappend units bridge $inst
    } elseif {[regexp -- $sequencer_pattern $name]} {
        dict lappend units sequencer $inst
    } elseif {[regexp -- $regfile_pattern $name]} {
        dict lappend units regfile $inst
    } elseif {[regexp -- $postproc_pattern $name]} {
        dict lappend units postproc $inst
    } elseif {[regexp -- $ereader_pattern $name]} {
        dict lappend units ereader $inst
    } elseif {[regexp -- $feeder_pattern $name -> bank]} {
        dict lappend units feeder_$bank $inst
    } elseif {[regexp -- $stage_a_pattern $name]} {
        dict lappend units stage_a $inst
    } elseif {[regexp -- $stage_b_pattern $name -> first second third]} {
        dict lappend units stage_b_[string trim "$first$second$third"] $inst
    }
}

# Height in whole rows that holds a unit in a given width.
proc unit_height {insts width} {
    global region_density row_height
    expr {max(2 * $row_height, ceil([insts_area $insts] / $region_density / $width / $row_height) * $row_height)}
}

set spine_centre [expr {($spine_low + $spine_high) / 2}]
set row_gap_low  [expr {$bank_y + $sram_height}]
set row_gap_high [expr {$row_gap_low + $bank_row_gap}]

# Post-processor at the east end by the result pins, and the register file
# just north of it, so that the 288 configuration bits stay short and only the
# bridge's held bus crosses the die.
set width 40.0
set height [unit_height [dict get $units postproc] $width]
set east_edge [expr {$die_width - $core_margin}]
set postproc_top [expr {$spine_centre + $height / 2}]
make_region postproc [list [expr {$east_edge - $width}] [expr {$spine_centre - $height / 2}] \
    $east_edge $postproc_top] [dict get $units postproc]

set height [unit_height [dict get $units regfile] $width]
make_region regfile [list [expr {$east_edge - $width}] [expr {$postproc_top + 2}] \
    $east_edge [expr {$postproc_top + 2 + $height}]] [dict get $units regfile]

# APB bridge in the gap above the keep-out, by the APB pins.
set gap_west [expr {[lindex $column_x 0] + $tile_width}]
set gap_east [lindex $column_x 1]
set width [expr {$gap_east - $gap_west - 8}]
set height [unit_height [dict get $units bridge] $width]
set top_edge [expr {$die_height - $core_margin}]
make_region bridge [list [expr {$gap_west + 4}] [expr {$top_edge - $height}] \
    [expr {$gap_east - 4}] $top_edge] [dict get $units bridge]

# Sequencer on the spine 12 um east of the bank block, between the loader, stage
# A and the feeders on one side and the post-processor and register file on
# the other, which all take its decisions in the next cycle.
set width 24.0
set height [unit_height [dict get $units sequencer] $width]
set x1 [expr {$bank_x + $bank_width + 12}]
make_region sequencer [list $x1 [expr {$spine_centre - $height / 2}] \
    [expr {$x1 + $width}] [expr {$spine_centre + $height / 2}]] [dict get $units sequencer]

# Exemplar reader in the channel in front of u_ebank's pins.
set x1 [expr {$bank_x + $sram_width + $sram_halo}]
set x2 [expr {$bank_x + $sram_width + $feeder_channel - $sram_halo}]
set height [unit_height [dict get $units ereader] [expr {$x2 - $x1}]]
set ebank_centre [expr {$bank_y + $bank_height / 2}]
make_region ereader [list $x1 [expr {$ebank_centre - $height / 2}] $x2 [expr {$ebank_centre + $height / 2}]] \
    [dict get $units ereader]

# Each feeder in the half of its channel that faces its own SRAM's pins.
for {set bank 0} {$bank < 8} {incr bank} {
    set box [[dict get $search_banks $bank] getBBox]
    set sram_west [microns [$box xMin]]
    set sram_east [microns [$box xMax]]
    if {$bank % 2 == 0} {
        set x1 [expr {$sram_east + $sram_halo}]
        set x2 [expr {$sram_east + $feeder_channel / 2}]
    } else {
        set x1 [expr {$sram_west - $feeder_channel / 2}]
        set x2 [expr {$sram_west - $sram_halo}]
    }
    make_region feeder_$bank [list $x1 [microns [$box yMin]] $x2 [microns [$box yMax]]] \
        [dict get $units feeder_$bank]
}

# Operand stage B beside each facing tile pair: in the column's middle, in the
# gap between the SRAM rows where the bank block spans the column.
set stage_b_x {}
for {set pair 0} {$pair < 4} {incr pair} {
    set centre [expr {[lindex $column_x $pair] + $tile_width / 2}]
    lappend stage_b_x $centre
    if {$centre > $bank_x && $centre < $bank_x + $bank_width} {
        set box [list [expr {$centre - 6}] [expr {$row_gap_low + 1}] [expr {$centre + 6}] [expr {$row_gap_high - 1}]]
    } else {
        set box [list [expr {$centre - 6}] [expr {$spine_centre - 4}] [expr {$centre + 6}] [expr {$spine_centre + 4}]]
    }
    make_region stage_b_$pair $box [dict get $units stage_b_$pair]
}

# Operand stage A at the bank block, in the gap between the two search pairs,
# midway between the stage B columns.
set pair_gap_west [expr {$bank_x + $sram_width + $feeder_channel + $pair_width}]
set pair_gap_x1   [expr {$pair_gap_west + $sram_halo}]
set pair_gap_x2   [expr {$pair_gap_west + $pair_gap - $sram_halo}]
make_region stage_a [list $pair_gap_x1 [expr {$row_gap_low + 1}] $pair_gap_x2 [expr {$row_gap_high - 1}]] \
    [dict get $units stage_a]

# The loader in the same gap, half above and half below stage A, in the
# middle of the nine SRAMs' pins: its head word goes to the write register
# beside it, which drives every SRAM, and its slot addresses to every feeder.
# No SRAM pin is more than about 150 um away. The feature inputs cross the die
# to it instead, since their budget leaves 506 ps inside.
set half [snap [expr {[unit_height [dict get $units loader] [expr {$pair_gap_x2 - $pair_gap_x1}]] / 2 + \
                      $row_height}] $row_height]
set loader [make_region loader [list $pair_gap_x1 [expr {$row_gap_high + 1}] $pair_gap_x2 \
    [expr {$row_gap_high + 1 + $half}]] [dict get $units loader]]
add_region_box $loader [list $pair_gap_x1 [expr {$row_gap_low - 1 - $half}] $pair_gap_x2 [expr {$row_gap_low - 1}]]

# ------------------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 to M7, and the M8-M9 mesh whose straps are
# the supply pins. V6 cuts are set 78 nm apart and V8 cuts 114 nm, or the
# kit's spacing rules fail. M5 repeats the tile's 5.4 um pitch, so that logic
# between the SRAMs is never more than 2.7 um from a strap, and M7 takes the
# same pitch, because the drop analysis feeds each tile through the M7 straps
# nearest its middle. M6 keeps 10.8 um: at 5.4 um the bank block's east-west
# wires overflowed beside the SRAMs. The mesh straps are 2 um wide, the widest
# the kit allows, with the 1 um spacing that such wide metal needs. Run R4
# gives the drop of each choice.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe  -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe  -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe  -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4  -offset 2.0
add_pdn_stripe  -grid top -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
add_pdn_stripe  -grid top -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 supply straps meet the top's M7 straps.
define_pdn_grid -macro -cells rme_tile -name tiles -voltage_domains CORE -halo 1.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply bars meet the M5 straps that cross them.
define_pdn_grid -macro -cells $sram_master -name srams -voltage_domains CORE -halo $sram_halo
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The feature stream enters on the west edge and the result stream leaves on the
# east edge, both along the spine. APB, interrupt, clocks, resets and test ports
# take the north edge in the gap between u_tile0 and u_tile1, right above the
# APB bridge; the sequencer stands on the spine east of the bank block.
set west  [lmap port [get_ports $west_ports] {get_name $port}]
set east  [lmap port [get_ports $east_ports] {get_name $port}]
set north {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name ni $west && $name ni $east} { lappend north $name }
}
set gap_west [expr {[lindex $column_x 0] + $tile_width}]
set gap_east [lindex $column_x 1]

set_io_pin_constraint -pin_names $west  -region [format "left:%.2f-%.2f"  $spine_low $spine_high]
set_io_pin_constraint -pin_names $east  -region [format "right:%.2f-%.2f" $spine_low $spine_high]
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f"   $gap_west $gap_east]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

save_stage 2_floorplan
