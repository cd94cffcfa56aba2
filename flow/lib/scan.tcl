# ==============================================================================
# scan.tcl -- scan flop swap and chain stitching by placement
# ==============================================================================
# ASAP7's scan flops (SDFH, SDFL) have only an inverted output, so every chain
# inverts at each flop. None has an asynchronous reset.

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_$pin"]
        $iterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same size and flavour,
# with SE on the enable port. odb cannot swap masters with other pins, so each
# flop is made anew under its own name.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge size flavour]} continue
        set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

proc scan_flops {{pattern .*}} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [regexp -- $pattern [plain_name $inst]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# ------------------------------------------------------------------------------
# Order by placement
# ------------------------------------------------------------------------------
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine through vertical strips of about strip_um: up the first strip,
# down the next, and so on, so that an even number of strips ends at the edge
# where the chain began. start: {x y} in database units, the end to begin at.
proc serpentine {flops strip_um start} {
    if {[llength $flops] < 2} { return $flops }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set placed {}
    foreach inst $flops {
        lappend placed [list $inst {*}[inst_centre $inst]]
    }
    set xs [lmap entry $placed {lindex $entry 1}]
    set ys [lmap entry $placed {lindex $entry 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set strips [expr {max(2, 2 * int(round(($x_high - $x_low) / ($strip_um * $dbu) / 2.0)))}]
    set width [expr {max(1.0, double($x_high - $x_low + 1) / $strips)}]
    lassign $start start_x start_y
    set from_east [expr {abs($start_x - $x_high) < abs($start_x - $x_low)}]
    set from_north [expr {abs($start_y - $y_high) < abs($start_y - $y_low)}]
    set keyed {}
    foreach entry $placed {
        lassign $entry inst x y
        set strip [expr {min($strips - 1, int(($x - $x_low) / $width))}]
        if {$from_east} { set strip [expr {$strips - 1 - $strip}] }
        set upward [expr {($strip % 2 == 0) != $from_north}]
        set along [expr {$upward ? $y : -$y}]
        lappend keyed [list $strip $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lindex $entry 2
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# Connects source -> flops in order -> sink. source: a net. sink: {port NAME} or
# {pin INST PIN}; the sink is taken off its present net (a tie or the scan input
# that the RTL wired straight through). A chain never ends on a synchronizer's
# first stage (last_pattern), which would make the scan output a crossing.
proc stitch_chain {label source flops sink {last_pattern ""}} {
    set block [ord::get_db_block]
    if {$last_pattern ne "" && [llength $flops] > 1 &&
        [regexp -- $last_pattern [plain_name [lindex $flops end]]]} {
        set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
    }
    set net $source
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $net
        set net [output_net $inst QN]
    }
    lassign $sink kind name pin
    if {$kind eq "port"} {
        set term [$block findBTerm $name]
    } else {
        set term [[$block findInst $name] findITerm $pin]
    }
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        # A net that keeps the name of the port it no longer reaches would
        # merge with the port's own net in a written netlist.
        if {$kind eq "port" && [$old getName] eq $name} {
            $old rename "scan_link_$label"
        }
        remove_dead_driver $old
    }
    $term connect $net
    puts "scan: chain $label, [llength $flops] flops, ends at [lrange $sink 1 end]"
}

# A tie cell left driving nothing goes with its net.
proc remove_dead_driver {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} return
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}

# Splits flops into count groups of equal size along x (west first) or y
# (south first).
proc split_by_place {flops count {axis x}} {
    set index [expr {$axis eq "x" ? 0 : 1}]
    set keyed [lsort -integer -index 0 [lmap inst $flops {list [lindex [inst_centre $inst] $index] $inst}]]
    set size [expr {double([llength $keyed]) / $count}]
    set groups {}
    for {set group 0} {$group < $count} {incr group} {
        set first [expr {int(round($group * $size))}]
        set last [expr {int(round(($group + 1) * $size)) - 1}]
        lappend groups [lmap entry [lrange $keyed $first $last] {lindex $entry 1}]
    }
    return $groups
}

proc term_location {kind name {pin ""}} {
    set block [ord::get_db_block]
    if {$kind eq "port"} {
        set box [[$block findBTerm $name] getBBox]
    } else {
        set box [[[$block findInst $name] findITerm $pin] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan cells whose SI is still open, for the floorplan and scan check.
proc open_scan_inputs {} {
    set open 0
    foreach inst [scan_flops] {
        if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open }
    }
    return $open
}

# The clock port that reaches a flop, through buffers, inverters and clock gates.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input ""
        foreach iterm [$driver getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isOutputSignal] && $pin in {A CLK}} { set input $iterm }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    return ""
}
