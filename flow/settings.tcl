# ============================================================================
# settings.tcl    Kit views and settings by flow stage
# ============================================================================

set design_top             rld_top
set core_period            9.2477

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set kit_dir                $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef               $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set stdcell_lef            $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# The standard-cell timing views are the ones that the sign-off run reads:
# the flow's IHP SG13G2 platform copies, which are the kit's cells without
# the pin-capacitance ranges. With the kit's own files the flow read setup
# 0.13 to 0.20 ns worse than sign-off (run 015). The SRAM views are the
# kit's, as in sign-off.
set stdcell_lib(slow)      $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_lib(fast)      $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

set harq_master            RM_IHPSG13_1P_1024x64_c2_bm_bist
set window_master          RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_masters           [list $harq_master $window_master]
foreach macro $sram_masters {
    set sram_lef($macro)       $kit_dir/sg13g2_sram/lef/$macro.lef
    set sram_lib($macro,slow)  $kit_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    set sram_lib($macro,fast)  $kit_dir/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Scan flops, clock gates and hold delay cells are kept for the later stages.
set synth_dont_use {
    sg13g2_sdf*       sg13g2_lgcp_1     sg13g2_slgcp_1    sg13g2_sighold
    sg13g2_dfrbp_*    sg13g2_dl*        sg13g2_antennanp
    sg13g2_ebufn_*    sg13g2_einvn_*    sg13g2_fill_*     sg13g2_decap_*
}

# ----------------------------------------------------------------------------
# Floorplan (um)
# ----------------------------------------------------------------------------
set site_name              CoreSite

# Margins are whole sites and rows, so the core edges sit on both track grids.
set core_margin_x          20.16
set core_margin_y          18.90
set core_width             1997.76
set core_height            3224.34

set die_width              [expr {$core_width + 2 * $core_margin_x}]
set die_height             [expr {$core_height + 2 * $core_margin_y}]
set core_llx               $core_margin_x
set core_lly               $core_margin_y
set core_urx               [expr {$core_llx + $core_width}]
set core_ury               [expr {$core_lly + $core_height}]

# H-ARQ strip along the east edge, three pairs facing pin channels
set harq_channel           80.0
set harq_pair_gap          20.0
set harq_channel_density   30

# Window pair at the west edge, centred on the core height
set window_channel         60.0
set window_channel_density 40

# Row cut around every macro
set macro_halo_x           10.0
set macro_halo_y           4.0

# Routing layers and tracks
set min_signal_layer       Metal2
set max_signal_layer       TopMetal1
set pin_layer_hor          Metal3
set pin_layer_ver          Metal4
set track_layers           {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x          0.48
set track_pitch_y          0.42
set top_track_offset       1.64
set top_track_pitch        3.28
# Global-route capacity adjustments are in routing.tcl, which only the
# routing stages depend on

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_core_chains       7
set scan_ring_chain        7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width             0.44
set top_strap_width        4.0
set top_strap_spacing      4.0
set top_strap_pitch        75.6
set top_strap_offset       20.0
set sram_strap_width       2.0
set sram_strap_pitch       20.0
set sram_strap_offset      6.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density          0.55
set harq_region_width      250.0
set harq_region_gap        30.0
set lane_region_height     600.0
set place_dont_use {
    sg13g2_lgcp_1     sg13g2_slgcp_1    sg13g2_sighold    sg13g2_dfrbp_2
    sg13g2_sdfbbp_1   sg13g2_antennanp  sg13g2_ebufn_*    sg13g2_einvn_*
    sg13g2_dlygate*   sg13g2_dl*
}
set max_fanout             8
# Fences of the pass-through stages: depth from the core edge, and margin
# above and below the pins of the stage (um). The pins stand 20.16 um outside
# the core edge, so a register in the fence lies at most 95 um across from
# its pin's edge. A fence of 60 x 241 um (57% filled by the stage) made
# global placement diverge (GPL-0305).
set pass_stage_depth       75.0
set pass_stage_margin      60.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# core_clk is built by clock_tree.tcl (see there). Leaf drivers take at most
# 8 registers within tree_cluster_span (half perimeter, um), Liberty's fanout
# limit of 8 binding clocks as well: sg13g2_buf_4 over ungated registers, and
# a clock gate or one of its clones over at most tree_gate_cluster_size of
# its registers within tree_gate_cluster_span, since the gate (one size
# only) is weaker than the buffer. Run 016's second trial gave the gates up
# to 5 registers within 150 um: once extracted, 3,817 register clock pins
# behind gates read 0.155 to 0.222 ns at the slow corner (the ECO's limit is
# 0.150 there), and the ECO put 794 buffers below the gates. The wire of
# such a net outweighs its five clock pins, so the span shrinks with the
# count.
# Bottom buffers take at most 8 leaf drivers within tree_bottom_span; above
# them the bottom buffers are cut into compact parts, up to 8 a level, and
# no link of a level runs further than tree_max_wire without repeaters, the
# same number on every link of the level.
set cts_sink_buffer        sg13g2_buf_4
set cts_cluster_size       8
set tree_cluster_span      150
set tree_gate_cluster_size 3
set tree_gate_cluster_span 80
set tree_bottom_span       250
set tree_max_wire          700
set tree_high_buffer       sg13g2_buf_16
set tree_low_buffer        sg13g2_buf_8
set tree_repeater          sg13g2_buf_16

# ring_clk's registers sit together in the ring node; the tree builder
# clocks them.
set cts_root_buffer        sg13g2_buf_16
set cts_buffers            {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_diameter   60
set cts_buffer_distance    100

# SRAM clock pins arrive ahead of the register mean at the slow corner by
# sram_clock_early to sram_clock_early + sram_clock_tolerance (specification,
# section 11.2), on branches of their own from the root
set sram_clock_pins        {A_CLK B_CLK}
set sram_clock_early       0.9
set sram_clock_tolerance   0.15
set sram_clock_early_min   0.84
set sram_group_span        200
set sram_branch_driver     sg13g2_buf_8
set sram_branch_pad        sg13g2_buf_4
set sram_trunk_pad         sg13g2_buf_8

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Run 005 repaired hold to 0.05 ns in the flow's own timing, and sign-off
# still found -0.016 ns at the fast corner on two decoder paths
set hold_margin            0.08
set hold_cells             {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set antenna_cell           sg13g2_antennanp
set antenna_iterations     3
set antenna_margin         10
set antenna_drt_rounds     3
set grt_setup_floor        -0.6
set drt_end_iteration      64

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
set filler_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules              $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# Wire capacitance of the extraction at each corner: the kit's rules raised
# at the slow corner and lowered at the fast one
set extraction_cap_scale   {slow 1.12 fast 0.88}

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------
# Layer resistance and capacitance for the estimates ahead of extraction,
# from the flow's IHP SG13G2 platform, which fits them to the same extraction
# rules. The technology LEF's own values (Metal3 0.52 ohm/um, 0.09 fF/um)
# are a third of the fitted resistance and half the capacitance, and with
# them the routed design read 4.9 ns worse at extraction than at global
# route.
set wire_rc_script         $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The estimates carry the extraction's corner scale (extraction_cap_scale),
# so that the repairs ahead of routing see the loads that sign-off's corners
# give. In run 009 the read decode's long nets came out 1.2 to 1.6 times
# their global-route load, 1.12 of that being the slow corner's scale, and
# the repairs at global route never sized their drivers.
set estimate_cap_scale     $extraction_cap_scale

# Slew limit of the flow's repairs at the slow corner (ns), well inside the
# Liberty limits (2.5 ns on the small cells): a small driver on a long net is
# sized or buffered at placement, not left to the ECO. In run 009, 1,034 of
# 85,455 nets were over 1.0 ns once extracted, among them each stage of the
# read decode (1.3 to 2.3 ns). Flow stages only; the hand-off constraints
# carry no such limit.
set flow_max_transition    1.0
