# Layout settings for waitara_sps, by stage

# design and kit
# The views are the platform's copies of the kit, which sign-off reads too.
set design waitara_sps
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set data_sram RM_IHPSG13_1P_2048x64_c2_bm_bist
set desc_sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_masters [list $data_sram $desc_sram]

# timing corners and modes
set corner_libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set corner_libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend corner_libs(slow) $platform_dir/lib/${master}_slow_1p08V_125C.lib
    lappend corner_libs(typ) $platform_dir/lib/${master}_typ_1p20V_25C.lib
    lappend corner_libs(fast) $platform_dir/lib/${master}_fast_1p32V_m55C.lib
}
set place_corners {slow}
set tree_corners {slow fast}
set modes {func constraints/func.sdc shift constraints/shift.sdc}

# RC corners of routed timing
# The extraction rules are nominal only. As in sign-off, the slow corner takes maximum RC
# and the fast corner minimum RC, the nominal capacitance times 1.12 and 0.88.
set rc_corner(slow) {max 1.12}
set rc_corner(typ) {nominal 1.0}
set rc_corner(fast) {min 0.88}
set extraction_command {openroad -no_splash -threads 1 -exit}

# Repair may not add clock gates, latches, bus keepers, three-state or antenna cells, and
# fill cells come only with the filler step.
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
}

# floorplan: outline
# The outline is an L: the upper right quarter of a 1.6:1 box is left to the MAC and PCS pair.
set utilization 0.52
set aspect_ratio 1.6
set site CoreSite
set core_margin_x 10.08
set core_margin_y 11.34

# floorplan: SRAMs
# The 2x2 data blocks need a channel between their rows of at least 180 um.
set macro_halo 20.0
set macro_column_gap 20.0
set min_channel 180.0
set data_orient(bottom) MX
set data_orient(top) R0
set desc_orient MX

# floorplan: pins and tracks
set pin_order_file flow/pin_order.txt
set pin_layer(horizontal_edge) Metal2
set pin_layer(vertical_edge) Metal3
set pin_size(Metal2) {0.2 1.0}
set pin_size(Metal3) {1.0 0.2}
set pin_corner_clearance 30.0
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}

# scan flops: plain master, scan twin
set scan_swap {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set scan_mode_port scan_mode
set scan_in_port scan_in
set scan_out_port scan_out
set scan_domains {clk_core 6 clk_rx_a 1 clk_rx_b 1}
set scan_gate_cell sg13g2_and2_1

# power grid
# Metal1 rails, Metal5 straps along the rows and TopMetal1 straps across them, and Metal5
# stripes over the SRAMs that cross their Metal4 supply pins. TopMetal2 is the chip's and
# stays empty.
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6

# Each Metal5 strap lies midway between two rails, nine rows from the strap of the other
# net. Over a rail it would need vias along its whole length, and next to a rail it would
# block that rail's via stack to TopMetal1.
set core_m5_width 1.8
set core_m5_pitch 75.6
set core_m5_offset 20.79
set core_m5_spacing 32.22
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 10.0

# floorplan
set tie_cells {{sg13g2_tiehi L_HI} {sg13g2_tielo L_LO}}
set tie_separation 1

# placement
set place_density 0.45
set place_seed 1
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# spare cells
# About 1% of the standard-cell area after placement goes to spare clusters in the units
# that a functional fix is most likely to touch, shared out by their cells. Every cell of
# the mix survives the kit update. The flops are clocked by the core clock and join its
# scan chains.
set spare_share 0.01
set spare_units {u_merge u_mgmt u_flow_table u_counters u_parse_a u_parse_b u_egress}
set spare_cluster {
    sg13g2_sdfrbpq_1 4
    sg13g2_nand2_1   4
    sg13g2_nor2_1    4
    sg13g2_inv_1     4
    sg13g2_mux2_1    6
    sg13g2_a21o_1    2
    sg13g2_xor2_1    1
    sg13g2_buf_4     3
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_clock clk_core
set spare_prefix spare

# repair at placement
# A single-drive buffer on 1.2 mm of wire read 2.85 ns of slew at the slow corner once
# extracted (limit 2.51 ns), where the placement estimate had passed it.
set max_wire_length 800
set slew_margin 10
set cap_margin 10
set setup_margin 0.1

# clock tree
# No limit on the distance between tree buffers: at 160 um the core clock's root became a
# chain of 21 single buffers to the middle of the die and the tree 65 levels deep.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_max_skew 0.2
# a buffer for each clock net's loads in an SRAM channel, this far outside the channel's mouth
set clock_gate_cell sg13g2_slgcp_1
set channel_feed_buffer sg13g2_buf_8
set channel_feed_offset 10.0
# a buffer in front of each SRAM clock pin, after the tree
set sram_clock_buffer sg13g2_buf_4
set sram_clock_pin A_CLK
set hold_margin 0.1

# global route
# Repair on routed wires aims a little past zero, since setup reads better once extracted.
# Slew and load keep a wider margin than at placement: extraction of the routed block read
# up to a third over the limit on long nets that the estimates had passed.
set route_setup_margin 0.05
set route_slew_margin 25
set route_cap_margin 25
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# detailed route
# Routed timing is reported at each of sign-off's three corners.
set route_iterations 64
set route_corners {slow typ fast}

# repair on routed wires
# Hold is repaired once more on the extracted wires. The estimates before routing read the
# SRAM input paths up to 0.3 ns slower than the extraction, so global route's hold repair
# left those pins near 0.04 ns. The margin is the hold margin plus 10 ps for the
# difference between this extraction and sign-off's. New cells are legalized around
# locked neighbours (displacement in um).
set route_hold_margin 0.11
set legalize_displacement {200 40}

# finish
# Plain fill only: the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
