# ==============================================================================
# picture.tcl -- layout picture of a saved stage
# ==============================================================================
# Run by openroad, which reads the stage's DEF; the router's own database is
# not readable here.

# The viewer stays open after an error, so every error ends the session here.
if {[catch {
    set platform_dir $::env(PLATFORM_DIR)
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach lef [split [string trim [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]]] {
        if {$lef ne ""} { read_lef $lef }
    }
    read_def $::env(PICTURE_DEF)

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit

    # The area is given, since a viewer that was never shown has no size.
    # PICTURE_WIDTH is the width in pixels.
    set pixels [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
    set die [[ord::get_db_block] getDieArea]
    set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}]
    set width [expr {[lindex $area 2] - [lindex $area 0]}]
    save_image -area $area -resolution [expr {$width / double($pixels)}] $::env(PICTURE)

    # A text chunk after the header names the generator and the layout.
    set channel [open $::env(PICTURE) rb]
    set png [read $channel]
    close $channel
    set def [file join [file tail [file dirname $::env(PICTURE_DEF)]] [file tail $::env(PICTURE_DEF)]]
    set text "Comment\0Drawn by flow/lib/picture.tcl from $def"
    set chunk [binary format Ia*Iu [string length $text] tEXt$text [zlib crc32 tEXt$text]]
    set channel [open $::env(PICTURE) wb]
    puts -nonewline $channel [string range $png 0 32]$chunk[string range $png 33 end]
    close $channel
} message]} {
    puts stderr "picture: $message"
    exit 1
}
exit
