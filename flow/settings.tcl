# Layout settings of morioka_irt, by stage

# floorplan
set core_size 1990
# the core ring takes 50 um of this: offset, VDD, gap, VSS
set core_to_pads 70
set bondpad_depth 70
set sealring_space 70
set row_site CoreSite
set grid_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set macro_halo 10
set channel_height 100
# between SRAM strips back to back, past sign-off's 3 um reach into a black box
set strip_gap 10
set passage_min 100
set passage_density 50
# Port regions: release 1.0 placed 82,000 um2 of cells a port, 1.19 times the port's netlist
# before scan, and its band held about 55% logic.
set port_area_growth 1.19
set port_region_density 0.55

# pad order, west and east from south to north, north and south from west to east
set pads_west {
  port2_txd[1] port2_txd[0] port2_tx_en port2_rx_er port2_crs_dv port2_rxd[1] port2_rxd[0]
  @iovss @vss @vdd @iovdd
  port1_rxd[0] port1_rxd[1] port1_crs_dv port1_rx_er port1_tx_en port1_txd[0] port1_txd[1]
}
set pads_east {
  port4_txd[1] port4_txd[0] port4_tx_en port4_rx_er port4_crs_dv port4_rxd[1] port4_rxd[0]
  @iovss @vss @vdd @iovdd
  port3_rxd[0] port3_rxd[1] port3_crs_dv port3_rx_er port3_tx_en port3_txd[0] port3_txd[1]
}
set pads_north {
  test_mode scan_en @vdd @vss ring_in ring_frame ring_out @iovdd clk_core @iovss
  clk_ring clk_rmii rst_n @vss @vdd cycle_start_in sync_out
}
set pads_south {
  scan_in[0] scan_out[0] scan_in[2] scan_out[2] scan_in[4] scan_out[4] scan_in[6] scan_out[6]
  @iovdd @vdd @vss @iovss
  scan_in[1] scan_out[1] scan_in[3] scan_out[3] scan_in[5] scan_out[5] scan_in[7] scan_out[7]
}

# power grid
set ring_width 20
set ring_spacing 5
set ring_offset 5
set strap_width 6
set strap_pitch 60
set rail_width 0.44
set sram_strap_width 2
set sram_strap_pitch 20
# narrowest and widest strap from a supply pad to its ring, and its gap to other grid shapes
set pad_strap_widths {4 20}
set pad_strap_spacing 5

# timing: every mode is timed, and results are reported for the first
set modes {func bist capture shift}

# placement
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set place_density 0.62
set utilization_max 56

# spare cells
# Half a percent of release 1.2's 1,183,125 um2 of cells is about 5,900 um2. A 4 x 3 grid over the
# middle band and two groups along each slice channel leave no logic more than 300 um from a group,
# and 16 groups of 22 gates with their 6 tie cells (356 um2 a group) give 5,690 um2.
set spare_prefix spare_
set spare_band_grid {4 3}
set spare_channel_groups 2
set spare_cells {
  sg13g2_inv_1 2 sg13g2_inv_4 2
  sg13g2_nand2_1 2 sg13g2_nand2_2 2
  sg13g2_nor2_1 2 sg13g2_nor2_2 2
  sg13g2_a21oi_1 2 sg13g2_o21ai_1 2
  sg13g2_mux2_1 2 sg13g2_buf_4 2
  sg13g2_dfrbp_1 2
}
set spare_tie_cell sg13g2_tielo
# Liberty's default fanout limit
set spare_tie_fanout 8

# clock tree: IHP's fanout limit of 8 binds the leaves too
set cts_cluster_size 8
# At 6.0 ns, leaves of 60 um held 3 or 4 registers where most held 6 or 7 at 7.5 ns, for 590 more
# buffers and 4,000 um2. Behind the functional gates, leaves of 90 um held 4.8 registers on average
# and leaves of 160 um hold 5.9. The tree then has 3,888 cells instead of 4,410 and insertion falls
# from 3.33 to 3.02 ns, but its cells are larger, of the same area, and draw as much power.
set cts_cluster_diameter 160
set cts_buffer_distance 160
set cts_max_skew 0.25
# The core tree takes buffers and inverters of size 4 and up, and size 2 at its leaves. With the
# whole list its latest flops were reached through runs of size 1 and 2 cells, at 0.1 to 0.23 ns a
# stage against 0.04 to 0.1 ns for sizes 4 to 16.
set cts_buffer_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set cts_leaf_cells {sg13g2_inv_2 sg13g2_buf_2 sg13g2_inv_4 sg13g2_buf_4}
# clk_rmii came out shortest and most even at 400 to 700 um between its buffers
set rmii_buffer_distance 700
set sram_clock_pins {A_CLK A_BIST_CLK}
set sram_clock_lead 1.0

# clock taps: a buffer fed from a chosen point of a standing tree
set tap_buffer sg13g2_buf_8
set tap_reach 1200
set tap_tolerance 0.08
# first guesses of a tap buffer's delay and of its wire per um, corrected by measurement
set tap_buffer_delay 0.15
set tap_wire_delay 0.0004

# repair behind the tree
set setup_margin 0.05
set hold_margin 0.0
# Setup is repaired again at global route up to this slack. Release 1.0 read 1.06 ns there and
# 0.607 ns at sign-off, whose extraction of the routed wires is slower than the estimate.
set groute_setup_margin 1.2
# Setup margin of the ECO on the routed chip, whose parasitics are scaled as sign-off's
set eco_setup_margin 0.05
# Hold margin of the ECO on the routed chip, whose parasitics are extracted. Only the ends under it
# are repaired. With the fast corner's capacitance scaled as sign-off's, sign-off read +0.144 ns
# where this stage read +0.15 ns.
set eco_hold_margin 0.1
# wire capacitance of the routed chip by corner, as sign-off scales it
set spef_capacitance_scale {slow 1.12 fast 0.88}

# routing: signals on Metal1 to Metal5, with part of each layer's capacity kept for pin access
set route_layers Metal1-Metal5
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# scan
set scan_groups 4
set chains_per_group 2
set lockup_cell sg13g2_dllrq_1
set group_gate_cell sg13g2_lgcp_1
set scan_cells {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
