# ==============================================================================
# kit.tcl -- ASAP7 libraries, layers and wire values
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set kit_lef_dir  $platform_dir/lef
set kit_lib_dir  $platform_dir/lib/NLDM

# LVT first: it is the default flavour and names the tap, tie and fill cells.
set kit_flavours {L R SL}
set kit_corners  {slow SS fast FF typical TT}
set kit_site     asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_L

# Cells that placement and repair must leave alone: flops without a scan twin,
# asynchronous flops, scan flops and clock gates (placed only by the flow and
# the RTL), and the fractional sizes that crowd the pins of a row.
set kit_dont_use {
    DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG* DHL* DLL*
    *x1p*_ASAP7_* *xp*_ASAP7_*
}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------
proc read_kit_lef {{macro_lefs {}}} {
    global kit_lef_dir kit_flavours
    read_lef $kit_lef_dir/asap7_tech_1x_201209.lef
    foreach flavour $kit_flavours {
        read_lef $kit_lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------
# Liberty files of one corner (SS, TT or FF) in all three flavours.
proc kit_liberty_files {process} {
    global kit_lib_dir
    set files {}
    foreach flavour {LVT RVT SLVT} {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            lappend files $kit_lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$date.lib.gz
        }
        lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    }
    return $files
}

# corners: names from kit_corners (slow, fast, typical). macro_libs: a dict from
# corner to the macro views of that corner. With one corner no scenes are made.
proc read_kit_liberty {corners {macro_libs {}}} {
    global kit_corners
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set process [dict get $kit_corners $corner]
        set views [kit_liberty_files $process]
        if {[dict exists $macro_libs $corner]} {
            lappend views {*}[dict get $macro_libs $corner]
        }
        foreach view $views {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $view
            } else {
                read_liberty $view
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Wires and cells
# ------------------------------------------------------------------------------
proc set_kit_wires {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the grid's drop
    # analysis; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc set_kit_dont_use {} {
    global kit_dont_use
    set_dont_use $kit_dont_use
}

proc make_kit_tracks {} {
    global platform_dir
    source $platform_dir/openRoad/make_tracks.tcl
}
