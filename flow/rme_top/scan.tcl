# ==============================================================================
# scan.tcl -- rme_top scan chains
# ==============================================================================
# Chain k (0 to 7) runs from scan_in[k] through the two chains of u_tile<k>,
# which the RTL joins, and then through a segment of the top's clk flops to
# scan_out[k]. The segment follows the tile, so every tile pin keeps the net
# that the RTL gives it, which the equivalence check compares. The clk flops
# are divided by place, one segment beside each tile. Chain 8 holds the pclk
# flops, from scan_in[8] to scan_out[8].

set domains {}
foreach inst [scan_flops] {
    dict lappend domains [clock_source $inst] $inst
}
foreach clock {clk pclk} {
    if {![dict exists $domains $clock]} { error "scan: no flops on $clock" }
}
if {[dict size $domains] != 2} {
    error "scan: flops on clocks [dict keys $domains], expected clk and pclk"
}

# Segments by column (west first), then north for u_tile<c> and south for
# u_tile<c+4>. Each starts at its tile's last scan output.
set column 0
foreach column_flops [split_by_place [dict get $domains clk] 4 x] {
    lassign [split_by_place $column_flops 2 y] south north
    foreach tile [list $column [expr {$column + 4}]] flops [list $north $south] {
        set start [term_location pin u_tile$tile {scan_out[1]}]
        set source [[[[ord::get_db_block] findInst u_tile$tile] findITerm {scan_out[1]}] getNet]
        stitch_chain $tile $source [serpentine $flops $scan_strip_um $start] \
            [list port "scan_out\[$tile\]"] $sync_first_stage
    }
    incr column
}

# The pclk domain.
set start [term_location port {scan_in[8]}]
stitch_chain 8 [port_net {scan_in[8]}] [serpentine [dict get $domains pclk] $scan_strip_um $start] \
    [list port {scan_out[8]}] $sync_first_stage
