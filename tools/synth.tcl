# ==============================================================================
# synth.tcl -- gatesyn synthesis of one level
# ==============================================================================
# Run as: gatesyn tools/synth.tcl, with the settings below in the environment.
#   DESIGN        top module (rme_tile, rme_top)
#   RTL_FILES     Verilog sources
#   SDC_FILE      constraints of the level
#   RESULTS       output folder
#   KEEP_MODULES  modules kept as blocks of their own (may be empty)
#   MACRO_LIBS    Liberty views of macros and hardened blocks (may be empty)
#   THREADS       thread count
#   PLATFORM_DIR  the ASAP7 platform of the flow scripts
#   SLVT_LIMIT    largest share of SLVT cells (0.28)

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set design  [setting DESIGN]
set results [setting RESULTS]
set lib_dir [file join [setting PLATFORM_DIR] lib NLDM]
file mkdir $results

# ------------------------------------------------------------------------------
# Libraries (slow corner)
# ------------------------------------------------------------------------------
# LVT is read first, so it sets the units and is the default flavour; RVT and
# SLVT are offered beside it. Macro views come last because they are in ns.
foreach flavour {LVT RVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_$date.lib.gz
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
foreach view [setting MACRO_LIBS] {
    read_liberty $view
}

# DFFHQx4 and DFFLQx4 have no scan twin, and asynchronous flops none at all.
# Scan flops come from the layout's swap, and the smallest fractional cells
# crowd the pins of ASAP7's rows. Clock gates are instantiated by the RTL only,
# since no clock gating is inferred here.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL*
    *x1p*_ASAP7_* *xp*_ASAP7_*
}

set_thread_count [setting THREADS 8]

# ------------------------------------------------------------------------------
# Registers and hierarchy
# ------------------------------------------------------------------------------
# Registers keep their names and are never joined, so replicated spine copies
# and the depth-3 hold copies stay apart; each stores its own value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module [setting KEEP_MODULES] {
    set_keep_hierarchy -in_place $module
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------
read_rtl -top $design -ignore_assertions {*}[setting RTL_FILES]
link_design $design

read_sdc -read_dir /opt/signoff [setting SDC_FILE]

# Instantiated clock gates (u_icg in rme_clock_gate) stay as placed, also where
# an enable is constant.
set clock_gates [get_cells -hierarchical -quiet *u_icg]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ------------------------------------------------------------------------------
# Layout margin
# ------------------------------------------------------------------------------
# gatesyn spends every picosecond left over on area, which at the full period
# gives slow carry chains that repair after placement cannot speed up. Both
# levels aim at 0.83 of the period, keeping about 150 ps at 889 ps for what the
# layout adds beyond the estimate: the scan flops swapped in after the
# floorplan (13 ps of setup and clock-to-output), the top's long wires (about
# 50 ps), the clock trees with their hold repair (15 to 30 ps) and the routing
# still to come.
set_layout_estimate -figures {aim 0.83}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -effort [setting SYNTH_EFFORT medium]

report_results                    > $results/synth_results.txt
report_cell_usage                 > $results/synth_cells.txt
report_cell_usage -flat           > $results/synth_cells_flat.txt
report_estimate -path_count 4     > $results/synth_estimate.txt
report_checks -path_count 20      > $results/synth_paths.txt
write_register_record -flat         $results/synth_registers.tsv

# ------------------------------------------------------------------------------
# Threshold mix
# ------------------------------------------------------------------------------
# SLVT may make up at most 28 % of the level's standard cells; macros and
# hardened blocks are not counted. Over the limit no netlist is written.
set slvt_limit [setting SLVT_LIMIT 0.28]
set counts [open $results/synth_cells_flat.txt]
set cells 0
set slvt_cells 0
foreach line [split [read $counts] \n] {
    if {[regexp {^\s*(\d+)\s+[0-9.]+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count flavour]} {
        incr cells $count
        if {$flavour eq "SL"} { incr slvt_cells $count }
    }
}
close $counts
if {$cells == 0} {
    error "synth: no kit cells found in $results/synth_cells_flat.txt"
}
set slvt_share [expr {double($slvt_cells) / $cells}]
puts [format "synth: SLVT %d of %d cells (%.1f %%, limit %.1f %%)" $slvt_cells $cells \
    [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
if {$slvt_share > $slvt_limit} {
    error [format "synth: SLVT share %.1f %% is over the limit of %.1f %%" \
        [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}

write_netlist -flat -paths $results/synth.v
