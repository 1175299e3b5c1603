// Morioka-IRT chip top: the pad ring around irt_core

module morioka_irt #(
  parameter int THREADS = 12
) (
  input  wire clk_core,
  input  wire clk_rmii,
  input  wire clk_ring,
  input  wire rst_n,
  input  wire [1:0] port1_rxd,
  input  wire port1_crs_dv,
  input  wire port1_rx_er,
  output wire [1:0] port1_txd,
  output wire port1_tx_en,
  input  wire [1:0] port2_rxd,
  input  wire port2_crs_dv,
  input  wire port2_rx_er,
  output wire [1:0] port2_txd,
  output wire port2_tx_en,
  input  wire [1:0] port3_rxd,
  input  wire port3_crs_dv,
  input  wire port3_rx_er,
  output wire [1:0] port3_txd,
  output wire port3_tx_en,
  input  wire [1:0] port4_rxd,
  input  wire port4_crs_dv,
  input  wire port4_rx_er,
  output wire [1:0] port4_txd,
  output wire port4_tx_en,
  input  wire ring_in,
  input  wire ring_frame,
  output wire ring_out,
  input  wire cycle_start_in,
  output wire sync_out,
  input  wire test_mode,
  input  wire scan_en,
  input  wire [7:0] scan_in,
  output wire [7:0] scan_out
);

  // core side of the pads
  wire clk_core_p2c;
  wire clk_rmii_p2c;
  wire clk_ring_p2c;
  wire rst_n_p2c;
  wire [1:0] port1_rxd_p2c;
  wire port1_crs_dv_p2c;
  wire port1_rx_er_p2c;
  wire [1:0] port1_txd_c2p;
  wire port1_tx_en_c2p;
  wire [1:0] port2_rxd_p2c;
  wire port2_crs_dv_p2c;
  wire port2_rx_er_p2c;
  wire [1:0] port2_txd_c2p;
  wire port2_tx_en_c2p;
  wire [1:0] port3_rxd_p2c;
  wire port3_crs_dv_p2c;
  wire port3_rx_er_p2c;
  wire [1:0] port3_txd_c2p;
  wire port3_tx_en_c2p;
  wire [1:0] port4_rxd_p2c;
  wire port4_crs_dv_p2c;
  wire port4_rx_er_p2c;
  wire [1:0] port4_txd_c2p;
  wire port4_tx_en_c2p;
  wire ring_in_p2c;
  wire ring_frame_p2c;
  wire ring_out_c2p;
  wire cycle_start_in_p2c;
  wire sync_out_c2p;
  wire test_mode_p2c;
  wire scan_en_p2c;
  wire [7:0] scan_in_p2c;
  wire [7:0] scan_out_c2p;

  // west side: ports 1 and 2
  sg13g2_IOPadIn u_pad_port1_rxd0 (.pad(port1_rxd[0]), .p2c(port1_rxd_p2c[0]));
  sg13g2_IOPadIn u_pad_port1_rxd1 (.pad(port1_rxd[1]), .p2c(port1_rxd_p2c[1]));
  sg13g2_IOPadIn u_pad_port1_crs_dv (.pad(port1_crs_dv), .p2c(port1_crs_dv_p2c));
  sg13g2_IOPadIn u_pad_port1_rx_er (.pad(port1_rx_er), .p2c(port1_rx_er_p2c));
  sg13g2_IOPadOut30mA u_pad_port1_txd0 (.pad(port1_txd[0]), .c2p(port1_txd_c2p[0]));
  sg13g2_IOPadOut30mA u_pad_port1_txd1 (.pad(port1_txd[1]), .c2p(port1_txd_c2p[1]));
  sg13g2_IOPadOut30mA u_pad_port1_tx_en (.pad(port1_tx_en), .c2p(port1_tx_en_c2p));
  sg13g2_IOPadIn u_pad_port2_rxd0 (.pad(port2_rxd[0]), .p2c(port2_rxd_p2c[0]));
  sg13g2_IOPadIn u_pad_port2_rxd1 (.pad(port2_rxd[1]), .p2c(port2_rxd_p2c[1]));
  sg13g2_IOPadIn u_pad_port2_crs_dv (.pad(port2_crs_dv), .p2c(port2_crs_dv_p2c));
  sg13g2_IOPadIn u_pad_port2_rx_er (.pad(port2_rx_er), .p2c(port2_rx_er_p2c));
  sg13g2_IOPadOut30mA u_pad_port2_txd0 (.pad(port2_txd[0]), .c2p(port2_txd_c2p[0]));
  sg13g2_IOPadOut30mA u_pad_port2_txd1 (.pad(port2_txd[1]), .c2p(port2_txd_c2p[1]));
  sg13g2_IOPadOut30mA u_pad_port2_tx_en (.pad(port2_tx_en), .c2p(port2_tx_en_c2p));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west0 ();

  // east side: ports 3 and 4
  sg13g2_IOPadIn u_pad_port3_rxd0 (.pad(port3_rxd[0]), .p2c(port3_rxd_p2c[0]));
  sg13g2_IOPadIn u_pad_port3_rxd1 (.pad(port3_rxd[1]), .p2c(port3_rxd_p2c[1]));
  sg13g2_IOPadIn u_pad_port3_crs_dv (.pad(port3_crs_dv), .p2c(port3_crs_dv_p2c));
  sg13g2_IOPadIn u_pad_port3_rx_er (.pad(port3_rx_er), .p2c(port3_rx_er_p2c));
  sg13g2_IOPadOut30mA u_pad_port3_txd0 (.pad(port3_txd[0]), .c2p(port3_txd_c2p[0]));
  sg13g2_IOPadOut30mA u_pad_port3_txd1 (.pad(port3_txd[1]), .c2p(port3_txd_c2p[1]));
  sg13g2_IOPadOut30mA u_pad_port3_tx_en (.pad(port3_tx_en), .c2p(port3_tx_en_c2p));
  sg13g2_IOPadIn u_pad_port4_rxd0 (.pad(port4_rxd[0]), .p2c(port4_rxd_p2c[0]));
  sg13g2_IOPadIn u_pad_port4_rxd1 (.pad(port4_rxd[1]), .p2c(port4_rxd_p2c[1]));
  sg13g2_IOPadIn u_pad_port4_crs_dv (.pad(port4_crs_dv), .p2c(port4_crs_dv_p2c));
  sg13g2_IOPadIn u_pad_port4_rx_er (.pad(port4_rx_er), .p2c(port4_rx_er_p2c));
  sg13g2_IOPadOut30mA u_pad_port4_txd0 (.pad(port4_txd[0]), .c2p(port4_txd_c2p[0]));
  sg13g2_IOPadOut30mA u_pad_port4_txd1 (.pad(port4_txd[1]), .c2p(port4_txd_c2p[1]));
  sg13g2_IOPadOut30mA u_pad_port4_tx_en (.pad(port4_tx_en), .c2p(port4_tx_en_c2p));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();

  // north side: clocks, reset, ring, cycle and test
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_p2c));
  sg13g2_IOPadIn u_pad_clk_rmii (.pad(clk_rmii), .p2c(clk_rmii_p2c));
  sg13g2_IOPadIn u_pad_clk_ring (.pad(clk_ring), .p2c(clk_ring_p2c));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_p2c));
  sg13g2_IOPadIn u_pad_ring_in (.pad(ring_in), .p2c(ring_in_p2c));
  sg13g2_IOPadIn u_pad_ring_frame (.pad(ring_frame), .p2c(ring_frame_p2c));
  // The 10 pF outputs take 16 mA pads: the 4 mA pad's tables end at 10 pF, with a 14 ns edge there.
  sg13g2_IOPadOut16mA u_pad_ring_out (.pad(ring_out), .c2p(ring_out_c2p));
  sg13g2_IOPadIn u_pad_cycle_start_in (.pad(cycle_start_in), .p2c(cycle_start_in_p2c));
  sg13g2_IOPadOut16mA u_pad_sync_out (.pad(sync_out), .c2p(sync_out_c2p));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_p2c));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();

  // south side: scan chains
  sg13g2_IOPadIn u_pad_scan_in0 (.pad(scan_in[0]), .p2c(scan_in_p2c[0]));
  sg13g2_IOPadIn u_pad_scan_in1 (.pad(scan_in[1]), .p2c(scan_in_p2c[1]));
  sg13g2_IOPadIn u_pad_scan_in2 (.pad(scan_in[2]), .p2c(scan_in_p2c[2]));
  sg13g2_IOPadIn u_pad_scan_in3 (.pad(scan_in[3]), .p2c(scan_in_p2c[3]));
  sg13g2_IOPadIn u_pad_scan_in4 (.pad(scan_in[4]), .p2c(scan_in_p2c[4]));
  sg13g2_IOPadIn u_pad_scan_in5 (.pad(scan_in[5]), .p2c(scan_in_p2c[5]));
  sg13g2_IOPadIn u_pad_scan_in6 (.pad(scan_in[6]), .p2c(scan_in_p2c[6]));
  sg13g2_IOPadIn u_pad_scan_in7 (.pad(scan_in[7]), .p2c(scan_in_p2c[7]));
  sg13g2_IOPadOut16mA u_pad_scan_out0 (.pad(scan_out[0]), .c2p(scan_out_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out1 (.pad(scan_out[1]), .c2p(scan_out_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out2 (.pad(scan_out[2]), .c2p(scan_out_c2p[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out3 (.pad(scan_out[3]), .c2p(scan_out_c2p[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out4 (.pad(scan_out[4]), .c2p(scan_out_c2p[4]));
  sg13g2_IOPadOut16mA u_pad_scan_out5 (.pad(scan_out[5]), .c2p(scan_out_c2p[5]));
  sg13g2_IOPadOut16mA u_pad_scan_out6 (.pad(scan_out[6]), .c2p(scan_out_c2p[6]));
  sg13g2_IOPadOut16mA u_pad_scan_out7 (.pad(scan_out[7]), .c2p(scan_out_c2p[7]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();

  irt_core #(
    .THREADS(THREADS)
  ) u_core (
    .clk_core(clk_core_p2c),
    .clk_rmii(clk_rmii_p2c),
    .clk_ring(clk_ring_p2c),
    .rst_n(rst_n_p2c),
    .port1_rxd(port1_rxd_p2c),
    .port1_crs_dv(port1_crs_dv_p2c),
    .port1_rx_er(port1_rx_er_p2c),
    .port1_txd(port1_txd_c2p),
    .port1_tx_en(port1_tx_en_c2p),
    .port2_rxd(port2_rxd_p2c),
    .port2_crs_dv(port2_crs_dv_p2c),
    .port2_rx_er(port2_rx_er_p2c),
    .port2_txd(port2_txd_c2p),
    .port2_tx_en(port2_tx_en_c2p),
    .port3_rxd(port3_rxd_p2c),
    .port3_crs_dv(port3_crs_dv_p2c),
    .port3_rx_er(port3_rx_er_p2c),
    .port3_txd(port3_txd_c2p),
    .port3_tx_en(port3_tx_en_c2p),
    .port4_rxd(port4_rxd_p2c),
    .port4_crs_dv(port4_crs_dv_p2c),
    .port4_rx_er(port4_rx_er_p2c),
    .port4_txd(port4_txd_c2p),
    .port4_tx_en(port4_tx_en_c2p),
    .ring_in(ring_in_p2c),
    .ring_frame(ring_frame_p2c),
    .ring_out(ring_out_c2p),
    .cycle_start_in(cycle_start_in_p2c),
    .sync_out(sync_out_c2p),
    .test_mode(test_mode_p2c),
    .scan_en(scan_en_p2c),
    .scan_in(scan_in_p2c),
    .scan_out(scan_out_c2p)
  );

endmodule
