# ==============================================================================
# check_floorplan.tcl -- floorplan and scan rules on a placed level
# ==============================================================================
# Reads BUILD_DIR/CHECK_STAGE.odb (4_place by default) of BLOCK and the flow's
# settings, prints one line per rule and exits 1 if any rule fails. With
# CHECK_BREAK=1 the design is first broken in memory, and the check must fail.

source flow/$::env(BLOCK)/setup.tcl
set stage [flow_setting CHECK_STAGE 4_place]
read_db $flow_build/$stage.odb

set block [ord::get_db_block]
set failures 0

proc rule {name ok detail} {
    global failures
    puts [format "check: %-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc near {a b tolerance} {
    expr {abs($a - $b) <= $tolerance}
}

proc box_um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc inside {inner outer} {
    lassign $inner ix1 iy1 ix2 iy2
    lassign $outer ox1 oy1 ox2 oy2
    expr {$ix1 >= $ox1 - 1e-3 && $iy1 >= $oy1 - 1e-3 && $ix2 <= $ox2 + 1e-3 && $iy2 <= $oy2 + 1e-3}
}

set die [box_um [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set die_width  [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]

# Side of the die that a port's pin lies on.
proc pin_side {bterm} {
    global die_x1 die_y1 die_x2 die_y2
    lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
    if {$y1 <= $die_y1 + 1e-3} { return south }
    if {$y2 >= $die_y2 - 1e-3} { return north }
    if {$x1 <= $die_x1 + 1e-3} { return west }
    if {$x2 >= $die_x2 - 1e-3} { return east }
    return none
}

proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    lsort -unique $layers
}

proc layer_level {name} {
    [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# ------------------------------------------------------------------------------
# Deliberate faults
# ------------------------------------------------------------------------------
if {[flow_setting CHECK_BREAK 0]} {
    puts "check: breaking the design on purpose"
    set flop [lindex [scan_flops] end]
    [$flop findITerm SI] disconnect
    set bterm [lindex [$block getBTerms] 0]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer [dbu [expr {$die_width / 2}]] [dbu [expr {$die_y2 - 0.1}]] \
                [dbu [expr {$die_width / 2 + 0.024}]] [dbu $die_y2]
            break
        }
    }
    if {$flow_block eq "rme_top"} {
        set tile [$block findInst u_tile4]
        $tile setPlacementStatus PLACED
        $tile setOrient R0
        set victim [lindex [scan_flops] 0]
        $victim setLocation [dbu [expr {$die_width / 3}]] [dbu 10]
    }
}

# ------------------------------------------------------------------------------
# Rules of both levels
# ------------------------------------------------------------------------------
set max_level [$block getMaxRoutingLayer]
set max_allowed [expr {$flow_block eq "rme_tile" ? 6 : 7}]
regexp {^M(\d)-M(\d)$} $signal_layers -> low_setting high_setting
rule routing_layers [expr {$max_level <= $max_allowed && $high_setting <= $max_allowed}] \
    "signal layers $signal_layers, database up to M$max_level, limit M$max_allowed"

set plain_flops 0
set clock_gates 0
set taps 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF|^ASYNC_DFF} $master]} { incr plain_flops }
    if {[string match ICG* $master]} { incr clock_gates }
    if {[string match TAPCELL* $master]} { incr taps }
}
rule scan_swap  [expr {$plain_flops == 0}] "$plain_flops flops without scan"
rule clock_gates [expr {$clock_gates > 0}] "$clock_gates clock gates"
rule taps       [expr {$taps > 0}] "$taps tap cells"

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
rule placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Follows a chain from a net: the next scan input (SI of a scan flop, a block's
# scan_in pin or a scan_out port), through buffers and inverters.
proc chain_steps {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* $master]} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list pin $inst $pin]
            } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

# Walks from a scan input port to a scan output port. Returns {flops end error}.
proc walk_chain {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set flops {}
    set last ""
    while {1} {
        if {$net eq "NULL"} { return [list $flops "" "open net after [llength $flops] flops"] }
        set steps [chain_steps $net]
        if {[llength $steps] != 1} {
            return [list $flops "" "[llength $steps] successors after [llength $flops] flops, at net [$net getName]"]
        }
        lassign [lindex $steps 0] kind object pin
        switch $kind {
            port { return [list $flops $object ""] }
            flop {
                lappend flops $object
                set last $object
                set net [[$object findITerm QN] getNet]
            }
            pin {
                # A hardened block: its chain ends on its scan_out pin of the
                # same index, which the RTL wires onward.
                regexp {\[(\d+)\]} $pin -> index
                lappend flops "[$object getName]/chain$index"
                set net [[$object findITerm "scan_out\[$index\]"] getNet]
            }
        }
        if {[llength $flops] > 100000} { return [list $flops "" "loop"] }
    }
}

set chain_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend chain_ports $index }
}
set chain_ports [lsort -integer $chain_ports]
set expected_chains [expr {$flow_block eq "rme_tile" ? 2 : 9}]
rule chain_count [expr {[llength $chain_ports] == $expected_chains}] \
    "[llength $chain_ports] scan inputs, $expected_chains expected"

set on_chains {}
set lengths {}
foreach index $chain_ports {
    lassign [walk_chain "scan_in\[$index\]"] flops end error
    set own {}
    set tiles {}
    foreach step $flops {
        if {[string match */chain* $step]} { lappend tiles $step } else { lappend own $step }
    }
    set ok [expr {$error eq "" && $end eq "scan_out\[$index\]"}]
    set detail "[llength $own] flops to [expr {$end eq "" ? "-" : $end}] $error"
    if {$flow_block eq "rme_top" && $index < 8} {
        set wanted [list u_tile$index/chain0 u_tile$index/chain1]
        set ok [expr {$ok && $tiles eq $wanted}]
        append detail ", through [join $tiles {, }]"
    }
    if {[llength $own] && [regexp -- [expr {[info exists sync_first_stage] ? $sync_first_stage : "^$"}] \
            [string map {\\ ""} [[lindex $own end] getName]]]} {
        set ok 0
        append detail ", ends on a synchronizer's first stage"
    }
    rule "chain_$index" $ok $detail
    foreach inst $own { dict incr on_chains [$inst getName] }
    lappend lengths [llength $own]
}

# scan_en reaches its thousands of SE pins through a buffer tree.
set enable_pins [llength [[[$block findBTerm $scan_enable] getNet] getITerms]]
rule scan_enable_tree [expr {$enable_pins <= 32}] "$scan_enable port drives $enable_pins pins directly"

set all_scan [scan_flops]
set missing 0
set twice 0
foreach inst $all_scan {
    set count [expr {[dict exists $on_chains [$inst getName]] ? [dict get $on_chains [$inst getName]] : 0}]
    if {$count == 0} { incr missing } elseif {$count > 1} { incr twice }
}
rule chains_complete [expr {$missing == 0 && $twice == 0}] \
    "[llength $all_scan] scan flops, $missing on no chain, $twice on two"

# ------------------------------------------------------------------------------
# rme_tile
# ------------------------------------------------------------------------------
if {$flow_block eq "rme_tile"} {
    rule setting_utilization [near $core_utilization 0.58 1e-6] "core_utilization $core_utilization"
    rule setting_aspect      [near $core_aspect 1.5 1e-6] "core_aspect $core_aspect"

    set core [box_um [$block getCoreArea]]
    lassign $core core_x1 core_y1 core_x2 core_y2
    set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
    set plan [open $flow_build/reports/2_floorplan.plan]
    set start_area [lindex [read $plan] 1]
    close $plan
    set start [expr {$start_area / $core_area}]
    rule start_utilization [near $start 0.58 0.01] [format "%.3f of the core from the synthesized area" $start]
    set placed [block_utilization]
    rule placed_utilization [expr {$placed <= 0.80}] [format "%.3f placed, 0.80 at most" $placed]
    set aspect [expr {$die_width / $die_height}]
    rule aspect [near $aspect 1.5 0.05] [format "%.3f (%.2f x %.2f um)" $aspect $die_width $die_height]

    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            if {[pin_layers $bterm] ne "M6"} { lappend wrong "$name on [pin_layers $bterm]" }
        } elseif {[pin_side $bterm] ne "south" || [layer_level [lindex [pin_layers $bterm] 0]] > 6} {
            lappend wrong "$name [pin_side $bterm] [pin_layers $bterm]"
        }
    }
    rule pin_sides [expr {![llength $wrong]}] \
        "signals on the south edge, supplies on M6 [expr {[llength $wrong] ? [lrange $wrong 0 4] : ""}]"

    # Lane (p, j) and byte j of each slice register in column j, row 1 above
    # row 0 above the pin band, every member inside its box.
    set column [expr {($core_x2 - $core_x1) / $lanes_per_row}]
    set misplaced {}
    set found 0
    foreach region [$block getRegions] {
        set name [$region getName]
        if {[regexp {^lane_(\d)_(\d+)$} $name -> row j]} {
            incr found
        } elseif {[regexp {^slice_(\d+)$} $name -> j]} {
            set row -1
        } else {
            continue
        }
        set box [box_um [lindex [$region getBoundaries] 0]]
        set column_box [list [expr {$core_x1 + $j * $column}] $core_y1 [expr {$core_x1 + ($j + 1) * $column}] $core_y2]
        if {![inside $box $column_box]} { lappend misplaced "$name outside column $j" }
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                if {![inside [box_um [$inst getBBox]] $box]} { lappend misplaced "[$inst getName] outside $name" }
            }
        }
    }
    set low  [box_um [lindex [[$block findRegion lane_0_0] getBoundaries] 0]]
    set high [box_um [lindex [[$block findRegion lane_1_0] getBoundaries] 0]]
    set slice [box_um [lindex [[$block findRegion slice_0] getBoundaries] 0]]
    if {!([lindex $slice 3] <= [lindex $low 1] + 1e-3 && [lindex $low 3] <= [lindex $high 1] + 1e-3)} {
        lappend misplaced "bands out of order"
    }
    rule lane_columns [expr {$found == 2 * $lanes_per_row && ![llength $misplaced]}] \
        "$found lanes in columns [lrange $misplaced 0 3]"

    set macros 0
    foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macros } }
    rule no_macros [expr {$macros == 0}] "$macros macros"
}

# ------------------------------------------------------------------------------
# rme_top
# ------------------------------------------------------------------------------
if {$flow_block eq "rme_top"} {
    foreach {name value target} [list die_aspect $die_aspect 1.4 tile_channel $tile_channel 12.0 \
            keep_out_size $keep_out_size 40.0 keep_out_gap $keep_out_gap 12.0 die_margin $die_margin 5.0] {
        rule setting_$name [near $value $target 1e-6] "$name $value"
    }

    set tile_master [[ord::get_db] findMaster rme_tile]
    set tile_width  [microns [$tile_master getWidth]]
    set tile_height [microns [$tile_master getHeight]]
    set planned [expr {1.5 * (20 + 12 + 3 * $tile_width + 2 * 12 + 5)}]
    rule die_width [near $die_width $planned 0.1] [format "%.2f um, 1.5 x (61 + 3 x %.2f) = %.2f" $die_width $tile_width $planned]
    set aspect [expr {$die_width / $die_height}]
    rule aspect [near $aspect 1.4 0.02] [format "%.3f (%.2f x %.2f um)" $aspect $die_width $die_height]

    # Keep-out: 40 x 40 um on the south edge centred at a third of the width,
    # blocked for cells, rows and M1 to M7, with nothing of those inside.
    set keep_out [list [expr {$die_width / 3 - 20}] 0 [expr {$die_width / 3 + 20}] 40]
    set blocked 0
    foreach blockage [$block getBlockages] {
        if {[inside $keep_out [box_um [$blockage getBBox]]]} { set blocked 1 }
    }
    set obstructed {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[inside $keep_out [box_um $box]]} { lappend obstructed [[$box getTechLayer] getName] }
    }
    set obstructed [lsort -unique $obstructed]
    rule keep_out_blockages [expr {$blocked && [llength $obstructed] == 7}] \
        "placement blockage $blocked, routing blockages on [join $obstructed ,]"

    set intruders {}
    foreach inst [$block getInsts] {
        if {[overlaps [box_um [$inst getBBox]] $keep_out]} { lappend intruders [$inst getName] }
    }
    foreach row [$block getRows] {
        if {[overlaps [box_um [$row getBBox]] $keep_out]} { lappend intruders [$row getName] }
    }
    rule keep_out_cells [expr {![llength $intruders]}] "[llength $intruders] cells or rows inside [lrange $intruders 0 3]"

    set wires {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > 7} continue
                if {[overlaps [box_um $box] $keep_out]} { lappend wires "[$net getName] [$layer getName]" }
            }
        }
        set wire [$net getWire]
        if {$supply || $wire eq "NULL"} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set box [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
            if {[overlaps $box $keep_out]} { lappend wires "[$net getName] signal" }
        }
    }
    set wires [lsort -unique $wires]
    rule keep_out_wires [expr {![llength $wires]}] "[llength $wires] nets with wires on M1 to M7 inside [lrange $wires 0 3]"

    # Tiles: north row R0 (pins south), south row MX (pins north), columns
    # aligned, 12 um channels and 12 um from the keep-out.
    set faults {}
    set keep_west [lindex $keep_out 0]
    set keep_east [lindex $keep_out 2]
    for {set column 0} {$column < 4} {incr column} {
        set north [$block findInst u_tile$column]
        set south [$block findInst u_tile[expr {$column + 4}]]
        if {[$north getOrient] ne "R0"} { lappend faults "u_tile$column [$north getOrient]" }
        if {[$south getOrient] ne "MX"} { lappend faults "u_tile[expr {$column + 4}] [$south getOrient]" }
        foreach inst [list $north $south] {
            if {[$inst getPlacementStatus] ni {LOCKED FIRM}} { lappend faults "[$inst getName] not fixed" }
        }
        set north_box [box_um [$north getBBox]]
        set south_box [box_um [$south getBBox]]
        if {![near [lindex $north_box 0] [lindex $south_box 0] 1e-3]} { lappend faults "column $column not aligned" }
        if {[lindex $south_box 1] >= [lindex $north_box 1]} { lappend faults "column $column rows swapped" }
        lappend columns_x [lindex $south_box 0]
    }
    set tile4_east [expr {[lindex $columns_x 0] + $tile_width}]
    if {![near [expr {$keep_west - $tile4_east}] 12 0.06]} { lappend faults "u_tile4 [expr {$keep_west - $tile4_east}] um from the keep-out" }
    if {![near [expr {[lindex $columns_x 1] - $keep_east}] 12 0.06]} { lappend faults "u_tile5 [expr {[lindex $columns_x 1] - $keep_east}] um from the keep-out" }
    foreach left {1 2} {
        set channel [expr {[lindex $columns_x [expr {$left + 1}]] - [lindex $columns_x $left] - $tile_width}]
        if {![near $channel 12 0.06]} { lappend faults "channel after column $left is $channel um" }
    }
    rule tiles [expr {![llength $faults]}] "8 tiles in two rows [lrange $faults 0 3]"

    # SRAMs: fixed, facing pairs with MY west and R0 east, u_ebank west of all.
    set faults {}
    set sram_x {}
    set ebank_x ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set name [string map {\\ ""} [$inst getName]]
        if {[$inst getPlacementStatus] ni {LOCKED FIRM}} { lappend faults "$name not fixed" }
        set x [microns [[$inst getBBox] xMin]]
        if {[regexp -- $sbank_pattern $name -> bank]} {
            set wanted [expr {$bank % 2 ? "R0" : "MY"}]
            if {[$inst getOrient] ne $wanted} { lappend faults "$name [$inst getOrient], $wanted wanted" }
            lappend sram_x $x
        } elseif {[regexp -- $ebank_pattern $name]} {
            set ebank_x $x
        }
    }
    if {[llength $sram_x] != 8 || $ebank_x eq "" || $ebank_x >= [tcl::mathfunc::min {*}$sram_x]} {
        lappend faults "u_ebank not at the west end"
    }
    rule srams [expr {![llength $faults]}] "[llength $sram_x] search banks and u_ebank [lrange $faults 0 3]"

    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            if {[pin_layers $bterm] ne "M9"} { lappend wrong "$name on [pin_layers $bterm]" }
            continue
        }
        set want north
        if {[string match s_feat_* $name]} { set want west }
        if {[string match m_res_* $name]} { set want east }
        if {[pin_side $bterm] ne $want || [layer_level [lindex [pin_layers $bterm] 0]] > 7} {
            lappend wrong "$name [pin_side $bterm]"
        }
    }
    rule pin_sides [expr {![llength $wrong]}] "feature west, result east, rest north, supplies on M9 [lrange $wrong 0 4]"

    set placed [block_utilization]
    rule placed_utilization [expr {$placed <= 0.80}] [format "%.3f of the free core" $placed]
}

# ------------------------------------------------------------------------------
# Threshold voltage mix
# ------------------------------------------------------------------------------
# Logic cells are the standard cells of LEF class CORE without a subclass, so
# taps, fillers, decaps, tie cells and blocks (the tiles and SRAMs of the top)
# are left out.
set logic_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { lappend logic_cells $inst }
}

# With CHECK_BREAK, half of the logic cells are first swapped for their SLVT
# twins.
if {[flow_setting CHECK_BREAK 0]} {
    set swapped 0
    foreach inst $logic_cells {
        if {2 * $swapped >= [llength $logic_cells]} break
        if {[regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
            set master [[ord::get_db] findMaster $twin]
            if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
        }
    }
}

set slvt_cells 0
foreach inst $logic_cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt_cells }
}
set slvt_share [expr {[llength $logic_cells] ? 100.0 * $slvt_cells / [llength $logic_cells] : 100.0}]
rule slvt_share [expr {[llength $logic_cells] > 0 && $slvt_share <= 28.0}] \
    [format "%d of %d logic cells SLVT, %.1f %% (28 %% at most)" $slvt_cells [llength $logic_cells] $slvt_share]

puts "check: $failures rules failed"
exit [expr {$failures ? 1 : 0}]
