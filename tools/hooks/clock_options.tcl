# ==============================================================================
# clock_options.tcl -- laypnr's own clock tree options
# ==============================================================================
# laypnr's tree builder trades skew for slack unless bounded. The core-domain
# skew target is 100 ps across both levels, so each tree keeps to 30 ps.
lappend clock_tree_options -max_skew 30

# A level that sets clock_tree_balanced gets a tree built for skew alone
# (-no_timing). Left to time the data paths, the builder hung whole gated
# branches late at the top, past the skew bound, and repair of the data paths
# behind the tree meets what the balanced tree leaves.
if {[info exists ::clock_tree_balanced] && $::clock_tree_balanced} {
    lappend clock_tree_options -no_timing
}
