# ==============================================================================
# scan.tcl -- rme_tile scan chains
# ==============================================================================
# Two chains of equal length, one on each half of the tile. Each starts at its
# scan_in pin, winds through its half in strips and ends at its scan_out pin.

set halves [split_by_place [scan_flops] 2 x]
set west_first [expr {[lindex [term_location port {scan_in[0]}] 0] <=
                      [lindex [term_location port {scan_in[1]}] 0]}]

foreach chain {0 1} {
    set half [lindex $halves [expr {$west_first ? $chain : 1 - $chain}]]
    set start [term_location port "scan_in\[$chain\]"]
    stitch_chain $chain [port_net "scan_in\[$chain\]"] \
        [serpentine $half $scan_strip_um $start] [list port "scan_out\[$chain\]"]
}
