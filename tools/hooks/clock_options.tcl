# ==============================================================================
# clock_options.tcl -- laypnr's own clock tree options
# ==============================================================================
# laypnr's tree builder trades skew for slack unless bounded. The core-domain
# skew target is 100 ps across both levels, so each tree keeps to 30 ps.
lappend clock_tree_options -max_skew 30
