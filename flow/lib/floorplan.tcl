# ==============================================================================
# floorplan.tcl -- common floorplan procedures
# ==============================================================================

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {int(round($microns * [[ord::get_db_block] getDbUnitsPerMicron]))}
}

# Snaps a length in microns down to a whole number of steps.
proc snap {length step} {
    expr {floor($length / $step + 1e-9) * $step}
}

# Standard-cell area of the netlist in square microns, macros left out.
proc netlist_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc site_size {site_name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $site_name]
        if {$site ne "NULL"} {
            return [list [microns [$site getWidth]] [microns [$site getHeight]]]
        }
    }
    error "no site $site_name"
}

# ------------------------------------------------------------------------------
# Instances by name
# ------------------------------------------------------------------------------
# Instances whose name (backslashes removed) matches a regular expression.
proc insts_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp -- $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

proc insts_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# An inclusive region: its members stay inside the box, and other cells (repair
# and clock buffers above all) may still be placed there. box: microns.
proc make_region {name box insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    return $region
}

# A further box of a region, in microns.
proc add_region_box {region box} {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# ------------------------------------------------------------------------------
# Blockages
# ------------------------------------------------------------------------------
# A keep-out: no cells, and no wires on the layers given. box: microns.
proc make_keep_out {box layers} {
    create_blockage -region $box
    foreach layer $layers {
        create_obstruction -region $box -layer $layer
    }
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------
# Cuts every row that crosses a box (microns), keeping the pieces beside it, so
# that no rail or tap lands inside.
proc cut_rows_at {box} {
    set block [ord::get_db_block]
    lassign [lmap value $box {dbu $value}] x1 y1 x2 y2
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $y1 || [$bounds yMin] >= $y2 ||
            [$bounds xMax] <= $x1 || [$bounds xMin] >= $x2} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set left [$bounds xMin]
        set right [$bounds xMax]
        set y [$bounds yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($x1 - $left) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $left $y $orient $direction $west_sites $step
        }
        set east_start [expr {$left + (($x2 - $left + $step - 1) / $step) * $step}]
        set east_sites [expr {($right - $east_start) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $y $orient $direction $east_sites $step
        }
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Places a macro by the lower left corner of its outline as oriented, in
# microns, and fixes it (LOCKED, written to DEF as FIXED). place_macro moves it
# by up to a track pitch so that its pins lie on the routing tracks, without
# which the router finds no access to them.
proc place_block {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    list [microns [$master getWidth]] [microns [$master getHeight]]
}
