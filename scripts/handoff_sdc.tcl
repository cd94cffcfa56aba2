# ==============================================================================
# handoff_sdc.tcl -- standalone constraints of one level and mode
# ==============================================================================

source flow/lib/kit.tcl

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "handoff-sdc: $name is not set" }
    return $default
}

set level      [setting HANDOFF_LEVEL]
set mode       [setting HANDOFF_MODE]
set database   [setting HANDOFF_ODB]
set spef_dir   [setting HANDOFF_SPEF_DIR]
set output     [setting HANDOFF_OUT]
set tile_views [setting HANDOFF_TILE_VIEWS build/rme_tile/views]
set sdc_file   constraints/$level.sdc
set corners    {slow SS typical TT fast FF}

# ------------------------------------------------------------------------------
# Final layout at three corners
# ------------------------------------------------------------------------------
set macro_libs {}
if {$level eq "rme_top"} {
    foreach {corner extraction} $corners {
        dict set macro_libs $corner [list $kit_lib_dir/fakeram7_256x256.lib $tile_views/rme_tile_$corner.lib]
    }
}
read_kit_liberty [dict keys $corners] $macro_libs
read_db $database
foreach {corner extraction} $corners {
    read_spef -corner $corner $spef_dir/$extraction.spef
}

set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
with_output_to_variable messages [list read_sdc $sdc_file]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) \w+-\d+\].*$} $messages]
if {[llength $warnings]} {
    puts "handoff-sdc: FAIL $sdc_file gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    exit 1
}

# ------------------------------------------------------------------------------
# Budget references
# ------------------------------------------------------------------------------
set channel [open $sdc_file]
set text [read $channel]
close $channel

# The helper that the committed file sources is not left in this scope by
# read_sdc, so it is sourced again here.
if {![regexp -line {^source (\S*/opt/signoff/\S+)} $text -> helper]} {
    puts "handoff-sdc: FAIL $sdc_file sources no sign-off helper"
    exit 1
}
source $helper

set references {}
foreach {match clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
    if {[dict exists $references $clock]} continue
    lassign [at_mean_arrival $clock] -> name option pin
    if {$option ne "-reference_pin" || $pin eq ""} {
        puts "handoff-sdc: FAIL at_mean_arrival $clock gave no reference pin"
        exit 1
    }
    set means {}
    foreach corner [dict keys $corners] {
        dict set means $corner [mean_clock_arrival $clock $corner]
    }
    dict set references $clock [list [get_full_name $pin] $means]
    puts [format "handoff-sdc: %s %s mean arrival %s, reference %s" $level $clock \
        [join [lmap {corner time} $means {format "%s %.1f ps" $corner $time}] ", "] [get_full_name $pin]]
}

# ------------------------------------------------------------------------------
# Copy with the mode fixed
# ------------------------------------------------------------------------------
# The file is taken command by command. The mode's selection becomes one
# setting, conditions on the mode or the built tree keep the branch that
# applies, the sign-off helper goes and each budget reference becomes its pin.
# Comments directly above a dropped command go with it.
proc choose_branch {command} {
    set words [lrange $command 1 end]
    while {[llength $words]} {
        set words [lassign $words condition body]
        if {[uplevel #0 [list expr $condition]]} { return $body }
        set keyword [lindex $words 0]
        if {$keyword eq "elseif"} {
            set words [lrange $words 1 end]
        } elseif {$keyword eq "else"} {
            return [lindex $words 1]
        }
    }
    return ""
}

proc dedent {body} {
    set lines {}
    foreach line [split [string trim $body \n] \n] {
        lappend lines [regsub {^    } $line ""]
    }
    return [join $lines \n]
}

set timing_mode $mode
set kept {}
set comments {}
set command ""
set skipping_banner 1
foreach line [split $text \n] {
    # The committed banner gives way to the generated one.
    if {$skipping_banner} {
        if {[regexp {^#} $line] && ![regexp {^# Units} $line]} continue
        set skipping_banner 0
    }
    append command $line \n
    if {![info complete $command]} continue
    set trimmed [string trim $command]
    set command ""

    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
        if {$trimmed eq ""} {
            lappend kept {*}$comments ""
            set comments {}
        } else {
            lappend comments [string trimright $trimmed]
        }
        continue
    }

    set replacement $trimmed
    if {[regexp {^if \{\[info exists ::SIGNOFF_MODE\]\}} $trimmed]} {
        set comments [lrange $comments 0 2]
        set replacement "set timing_mode $mode"
    } elseif {[regexp {^source \S*/opt/signoff/} $trimmed]} {
        lappend kept {*}$comments
        set comments {}
        continue
    } elseif {[regexp {^set (\w+)\s+\[at_mean_arrival (\w+)\]$} $trimmed -> variable clock]} {
        lassign [dict get $references $clock] pin means
        lappend comments [format "# %s mean arrival: %s" $clock \
            [join [lmap {corner time} $means {format "%s %.1f ps" $corner $time}] ", "]]
        set replacement "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    } elseif {[regexp {^if \{[^\n]*(?:timing_mode|clock_tree_built)[^\n]*\} \{} $trimmed]} {
        set replacement [dedent [choose_branch $trimmed]]
    }

    if {$replacement eq ""} {
        set comments {}
        continue
    }
    lappend kept {*}$comments $replacement
    set comments {}
}
lappend kept {*}$comments

# Runs of blank lines left by dropped commands shrink to one.
set body [regsub -all {\n{3,}} [string trim [join $kept \n]] "\n\n"]

set banner [string repeat = 78]
set file_name [file tail $output]
set channel [open $output w]
puts $channel "# $banner"
puts $channel "# $file_name -- $level timing, $mode mode, standalone"
puts $channel "# $banner"
puts $channel "# Generated by scripts/handoff_sdc.tcl from $sdc_file on the final layout"
puts $channel "# ($database), with the budget references resolved; do not edit."
puts $channel ""
puts $channel $body
close $channel

puts "handoff-sdc: wrote $output"
exit 0
