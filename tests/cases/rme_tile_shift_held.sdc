# ==============================================================================
# rme_tile_shift_held.sdc -- tile shift constraints with scan_en held at 1
# ==============================================================================
# With the test enable of every clock gate held at 1, the timer passes no clock
# through the gates, so the registers behind them are unclocked. Read in shift
# mode, every flow stage must stop on it.

source constraints/rme_tile.sdc

set_case_analysis 1 [get_ports scan_en]
