# ==============================================================================
# setup.tcl -- rme_top settings by flow stage
# ==============================================================================

foreach library {kit stage floorplan scan} {
    source flow/lib/$library.tcl
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set tile_views       [flow_setting BUILD_ROOT build]/rme_tile/views
set block_netlist    [flow_setting NETLIST $flow_build/synth/synth.v]
set block_sdc        constraints/rme_top.sdc
set block_macro_lefs [list $kit_lef_dir/fakeram7_256x256.lef $tile_views/rme_tile.lef]
set block_macro_libs {}
foreach corner {slow fast typical} {
    dict set block_macro_libs $corner [list $kit_lib_dir/fakeram7_256x256.lib $tile_views/rme_tile_$corner.lib]
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set die_aspect      1.4
set tile_channel    12.0
set keep_out_size   40.0
set keep_out_gap    12.0
set die_margin      5.0
set core_margin     1.08
set signal_layers   M2-M7
set tap_distance    25

# Bank block: search SRAMs in facing pairs with the feeders between their pin
# edges, and u_ebank with the exemplar reader at the west end.
set sram_master     fakeram7_256x256
set feeder_channel  15.0
# The gap between the two search pairs holds the loader and stage A. Its
# corners with the row gap stayed over capacity at 15 um (run R3).
set pair_gap        20.0
# The gap between the two SRAM rows holds stage B of the middle columns and the
# bank block's east-west wires. At 10 um its M2, M4 and M6 overflowed on 31
# gcell edges at global route, so it is 20 um.
set bank_row_gap    20.0
set sram_halo       2.0

# SRAMs by instance name (backslashes removed): the exemplar bank and search
# bank k.
set ebank_pattern   {^u_ebank\.}
set sbank_pattern   {^u_sbank(\d)\.}

# Units by instance name, and the density that sizes their regions.
set loader_pattern    {^u_loader\.}
set bridge_pattern    {^u_apb_bridge\.}
set sequencer_pattern {^u_sequencer\.}
set regfile_pattern   {^u_regfile\.}
set postproc_pattern  {^u_postproc\.}
set ereader_pattern   {^u_ereader\.}
set feeder_pattern    {^u_feeder(\d)\.}
set stage_a_pattern   {^u_spine\.(?:op_a|ctl_a|adv3_stage_a|adv1_bank|adv2_bank)\y}
set stage_b_pattern   {^u_spine\.(?:g_pair\[(\d)\]\.|adv2_pair\[(\d)\]|adv3_pair\[(\d)\])}
set region_density    0.5

# Pins by edge. Ports not named here go north.
set west_ports      {s_feat_*}
set east_ports      {m_res_*}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density 0.60

# Setup is repaired to 30 ps beyond the clock, the skew that each clock tree is
# allowed, so that the tree and its hold repair do not start from a miss.
set place_setup_margin 30

set block_units [list \
    tiles          {^u_tile\d$} \
    srams          {^u_[es]bank} \
    loader         {^u_loader\.} \
    sequencer      {^u_sequencer\.} \
    exemplar_read  {^u_ereader\.} \
    feeders        {^u_feeder\d\.} \
    rotation       {^u_rotate\.} \
    spine          {^u_spine\.} \
    postproc       {^u_postproc\.} \
    register_file  {^u_regfile\.} \
    apb_bridge     {^u_apb_bridge\.} \
    reset_sync     {^u_rst_sync\.} \
    repair_buffers {^(?:rebuffer|remap|load_slew|hold|split|wire|place)\d} \
    clock_tree     {^(?:clkbuf|clkload|cts)} \
    taps_endcaps   {^(?:TAP_|PHY_)} \
]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_enable      scan_en
set scan_strip_um    20.0
set sync_first_stage {\.meta\$}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set clock_buffers  {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_gate_cell   ICGx1_ASAP7_75t_L
set clock_gate_strong ICGx4_ASAP7_75t_L

# The tree is balanced for skew alone. Built to time the data paths on the
# placement of run R4, it put three feeders' gated branches and two leaves 80
# to 120 ps behind the rest (registers 571 to 730 ps at SS), which the early
# leaves' delay cells below then had to make up on 816 leaves. Balanced alone,
# the same placement gave 541 to 605 ps.
set clock_tree_balanced 1

# Leaves drive at most 24 registers within 20 um, as in the tile: leaves of 43
# gave up to 102 ps of slew at SS at the registers, 24 gave 67 ps.
set clock_cluster_size     24
set clock_cluster_diameter 20

# Mean clock latency of the tile's registers behind its clock pin at SS, from
# the tile's final database with extracted parasitics (186.0 to 235.6 ps, the
# flat clock skew check of run P2). The upper-half gates added about 20 ps.
set tile_clock_latency   207.6
set tile_clock_cell      BUFx2_ASAP7_75t_L
set tile_clock_step      12.0
set tile_clock_max_cells 4

# Registers of the top's own tree are kept within this of the latest one, which
# leaves 20 ps of the 100 ps core-domain skew to routing and the tiles' pins.
# With 90 ps the routed top's own registers spread over 94 ps (run P2).
set clock_skew_aim    80.0
set leaf_delay_rounds 3
