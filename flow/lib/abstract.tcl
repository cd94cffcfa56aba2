# ==============================================================================
# abstract.tcl -- block LEF and one corner's Liberty view
# ==============================================================================
# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.

source flow/$::env(BLOCK)/setup.tcl
set view_corner [flow_setting VIEW_CORNER slow]
set view_stage  [flow_setting VIEW_STAGE 4_place]
set views       $flow_build/views
file mkdir $views

# The constraints leave out set_driving_cell, whose delay would enter every arc.
set ::block_view 1
if {![string is integer -strict [string index $view_stage 0]] || [string index $view_stage 0] >= 5} {
    set ::clock_tree_built 1
}
open_block $view_corner $flow_build/$view_stage.odb

# A routed block's view reads its extracted parasitics.
set view_spef $flow_build/$view_stage.spef
if {[file exists $view_spef]} {
    read_spef $view_spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${flow_block}_$view_corner $views/${flow_block}_$view_corner.lib
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$flow_block.lef
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# The abstract covers every occupied layer over the whole block. A keep-out
# holds none of the block's cells or wires below the grid, so its box is cut
# out of the obstruction of each layer that the floorplan obstructs there, and
# out of the implant layers where placement is blocked. The SoC can then place
# and route into it.
proc box_minus {rect cut} {
    lassign $rect x1 y1 x2 y2
    lassign $cut cx1 cy1 cx2 cy2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} { return [list $rect] }
    set pieces {}
    if {$cy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $cy1] }
    if {$cy2 < $y2} { lappend pieces [list $x1 $cy2 $x2 $y2] }
    set low  [expr {max($y1, $cy1)}]
    set high [expr {min($y2, $cy2)}]
    if {$cx1 > $x1} { lappend pieces [list $x1 $low $cx1 $high] }
    if {$cx2 < $x2} { lappend pieces [list $cx2 $low $x2 $high] }
    return $pieces
}

if {$view_corner eq "slow"} {
    set block [ord::get_db_block]
    set cuts {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        dict lappend cuts [[$box getTechLayer] getName] \
            [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
    set placement_cuts [lmap blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
    }]

    if {[dict size $cuts] || [llength $placement_cuts]} {
        set channel [open $views/$flow_block.lef]
        set lines [split [read $channel] \n]
        close $channel
        set result {}
        set in_obstruction 0
        set layer ""
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
            if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
            if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                lappend result $line
                continue
            }
            if {!$in_obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
                lappend result $line
                continue
            }
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            if {[dict exists $cuts $layer]} {
                set layer_cuts [dict get $cuts $layer]
            } elseif {$tech_layer ne "NULL" && [$tech_layer getType] eq "IMPLANT"} {
                set layer_cuts $placement_cuts
            } else {
                set layer_cuts {}
            }
            set pieces [list [list $x1 $y1 $x2 $y2]]
            foreach cut $layer_cuts {
                set pieces [concat {*}[lmap piece $pieces {box_minus $piece $cut}]]
            }
            if {$pieces eq [list [list $x1 $y1 $x2 $y2]]} {
                lappend result $line
                continue
            }
            foreach piece $pieces {
                lappend result "${indent}RECT  [join [lmap value $piece {format %.3f $value}] { }] ;"
            }
        }
        set channel [open $views/$flow_block.lef w]
        puts -nonewline $channel [join $result \n]
        close $channel
        puts "abstract: [dict size $cuts] layers and [llength $placement_cuts] placement blockages cut out of the obstructions"
    }
}
