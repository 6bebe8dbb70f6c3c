// ----------------------------------------------------------------------
// chip_top.v
// Chip stand-in that reads the block views
// ----------------------------------------------------------------------

module chip_top (
  clk, rst_n, ring_clk, ring_rst_n, ring_in_valid, ring_in_data,
  ring_out_valid, ring_out_data, scan_en, scan_mode, scan_in, scan_out,
  p0_rx_valid, p0_rx_data, p0_rx_vc, p0_rx_bcast, p0_rx_credit,
  p0_rx_credit_vc, p0_tx_valid, p0_tx_data, p0_tx_vc, p0_tx_bcast,
  p0_tx_credit, p0_tx_credit_vc, p0_ready, p1_rx_valid, p1_rx_data,
  p1_rx_vc, p1_rx_bcast, p1_rx_credit, p1_rx_credit_vc, p1_tx_valid,
  p1_tx_data, p1_tx_vc, p1_tx_bcast, p1_tx_credit, p1_tx_credit_vc,
  p1_ready, p2_rx_valid, p2_rx_data, p2_rx_vc, p2_rx_bcast,
  p2_rx_credit, p2_rx_credit_vc, p2_tx_valid, p2_tx_data, p2_tx_vc,
  p2_tx_bcast, p2_tx_credit, p2_tx_credit_vc, p2_ready, p3_rx_valid,
  p3_rx_data, p3_rx_vc, p3_rx_bcast, p3_rx_credit, p3_rx_credit_vc,
  p3_tx_valid, p3_tx_data, p3_tx_vc, p3_tx_bcast, p3_tx_credit,
  p3_tx_credit_vc, p3_ready, p4_rx_valid, p4_rx_data, p4_rx_vc,
  p4_rx_bcast, p4_rx_credit, p4_rx_credit_vc, p4_tx_valid, p4_tx_data,
  p4_tx_vc, p4_tx_bcast, p4_tx_credit, p4_tx_credit_vc, p4_ready,
  p5_rx_valid, p5_rx_data, p5_rx_vc, p5_rx_bcast, p5_rx_credit,
  p5_rx_credit_vc, p5_tx_valid, p5_tx_data, p5_tx_vc, p5_tx_bcast,
  p5_tx_credit, p5_tx_credit_vc, p5_ready, p6_rx_valid, p6_rx_data,
  p6_rx_vc, p6_rx_bcast, p6_rx_credit, p6_rx_credit_vc, p6_tx_valid,
  p6_tx_data, p6_tx_vc, p6_tx_bcast, p6_tx_credit, p6_tx_credit_vc,
  p6_ready, p7_rx_valid, p7_rx_data, p7_rx_vc, p7_rx_bcast,
  p7_rx_credit, p7_rx_credit_vc, p7_tx_valid, p7_tx_data, p7_tx_vc,
  p7_tx_bcast, p7_tx_credit, p7_tx_credit_vc, p7_ready, lane_tx_d,
  lane_rx_q, tester_si_d, tester_so_q
);

  input  clk;
  input  rst_n;
  input  ring_clk;
  input  ring_rst_n;
  input  ring_in_valid;
  input  [15:0] ring_in_data;
  output ring_out_valid;
  output [15:0] ring_out_data;
  input  scan_en;
  input  scan_mode;
  input  [7:0] scan_in;
  output [7:0] scan_out;
  input  p0_rx_valid;
  input  [35:0] p0_rx_data;
  input  [2:0] p0_rx_vc;
  input  p0_rx_bcast;
  output p0_rx_credit;
  output [2:0] p0_rx_credit_vc;
  output p0_tx_valid;
  output [35:0] p0_tx_data;
  output [2:0] p0_tx_vc;
  output p0_tx_bcast;
  input  p0_tx_credit;
  input  [2:0] p0_tx_credit_vc;
  output p0_ready;
  input  p1_rx_valid;
  input  [35:0] p1_rx_data;
  input  [2:0] p1_rx_vc;
  input  p1_rx_bcast;
  output p1_rx_credit;
  output [2:0] p1_rx_credit_vc;
  output p1_tx_valid;
  output [35:0] p1_tx_data;
  output [2:0] p1_tx_vc;
  output p1_tx_bcast;
  input  p1_tx_credit;
  input  [2:0] p1_tx_credit_vc;
  output p1_ready;
  input  p2_rx_valid;
  input  [35:0] p2_rx_data;
  input  [2:0] p2_rx_vc;
  input  p2_rx_bcast;
  output p2_rx_credit;
  output [2:0] p2_rx_credit_vc;
  output p2_tx_valid;
  output [35:0] p2_tx_data;
  output [2:0] p2_tx_vc;
  output p2_tx_bcast;
  input  p2_tx_credit;
  input  [2:0] p2_tx_credit_vc;
  output p2_ready;
  input  p3_rx_valid;
  input  [35:0] p3_rx_data;
  input  [2:0] p3_rx_vc;
  input  p3_rx_bcast;
  output p3_rx_credit;
  output [2:0] p3_rx_credit_vc;
  output p3_tx_valid;
  output [35:0] p3_tx_data;
  output [2:0] p3_tx_vc;
  output p3_tx_bcast;
  input  p3_tx_credit;
  input  [2:0] p3_tx_credit_vc;
  output p3_ready;
  input  p4_rx_valid;
  input  [35:0] p4_rx_data;
  input  [2:0] p4_rx_vc;
  input  p4_rx_bcast;
  output p4_rx_credit;
  output [2:0] p4_rx_credit_vc;
  output p4_tx_valid;
  output [35:0] p4_tx_data;
  output [2:0] p4_tx_vc;
  output p4_tx_bcast;
  input  p4_tx_credit;
  input  [2:0] p4_tx_credit_vc;
  output p4_ready;
  input  p5_rx_valid;
  input  [35:0] p5_rx_data;
  input  [2:0] p5_rx_vc;
  input  p5_rx_bcast;
  output p5_rx_credit;
  output [2:0] p5_rx_credit_vc;
  output p5_tx_valid;
  output [35:0] p5_tx_data;
  output [2:0] p5_tx_vc;
  output p5_tx_bcast;
  input  p5_tx_credit;
  input  [2:0] p5_tx_credit_vc;
  output p5_ready;
  input  p6_rx_valid;
  input  [35:0] p6_rx_data;
  input  [2:0] p6_rx_vc;
  input  p6_rx_bcast;
  output p6_rx_credit;
  output [2:0] p6_rx_credit_vc;
  output p6_tx_valid;
  output [35:0] p6_tx_data;
  output [2:0] p6_tx_vc;
  output p6_tx_bcast;
  input  p6_tx_credit;
  input  [2:0] p6_tx_credit_vc;
  output p6_ready;
  input  p7_rx_valid;
  input  [35:0] p7_rx_data;
  input  [2:0] p7_rx_vc;
  input  p7_rx_bcast;
  output p7_rx_credit;
  output [2:0] p7_rx_credit_vc;
  output p7_tx_valid;
  output [35:0] p7_tx_data;
  output [2:0] p7_tx_vc;
  output p7_tx_bcast;
  input  p7_tx_credit;
  input  [2:0] p7_tx_credit_vc;
  output p7_ready;
  input  lane_tx_d;
  output lane_rx_q;
  input  tester_si_d;
  output tester_so_q;

  wire lane_tx_q, lane_rx_d, tester_si_q, tester_so_d;

  // lane controller registers on port 0 and port 4
  sg13g2_dfrbpq_1 lane_tx (.D(lane_tx_d), .CLK(clk), .RESET_B(rst_n), .Q(lane_tx_q));
  sg13g2_dfrbpq_1 lane_rx (.D(lane_rx_d), .CLK(clk), .RESET_B(rst_n), .Q(lane_rx_q));

  // test registers on chain 1
  sg13g2_dfrbpq_1 tester_si (.D(tester_si_d), .CLK(clk), .RESET_B(rst_n), .Q(tester_si_q));
  sg13g2_dfrbpq_1 tester_so (.D(tester_so_d), .CLK(clk), .RESET_B(rst_n), .Q(tester_so_q));

  rtr_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({scan_in[7:2], tester_si_q, scan_in[0]}),
    .scan_out({scan_out[7:2], tester_so_d, scan_out[0]}),
    .p0_rx_valid(p0_rx_valid),
    .p0_rx_data({p0_rx_data[35:1], lane_tx_q}),
    .p0_rx_vc(p0_rx_vc),
    .p0_rx_bcast(p0_rx_bcast),
    .p0_rx_credit(p0_rx_credit),
    .p0_rx_credit_vc(p0_rx_credit_vc),
    .p0_tx_valid(p0_tx_valid),
    .p0_tx_data(p0_tx_data),
    .p0_tx_vc(p0_tx_vc),
    .p0_tx_bcast(p0_tx_bcast),
    .p0_tx_credit(p0_tx_credit),
    .p0_tx_credit_vc(p0_tx_credit_vc),
    .p0_ready(p0_ready),
    .p1_rx_valid(p1_rx_valid),
    .p1_rx_data(p1_rx_data),
    .p1_rx_vc(p1_rx_vc),
    .p1_rx_bcast(p1_rx_bcast),
    .p1_rx_credit(p1_rx_credit),
    .p1_rx_credit_vc(p1_rx_credit_vc),
    .p1_tx_valid(p1_tx_valid),
    .p1_tx_data(p1_tx_data),
    .p1_tx_vc(p1_tx_vc),
    .p1_tx_bcast(p1_tx_bcast),
    .p1_tx_credit(p1_tx_credit),
    .p1_tx_credit_vc(p1_tx_credit_vc),
    .p1_ready(p1_ready),
    .p2_rx_valid(p2_rx_valid),
    .p2_rx_data(p2_rx_data),
    .p2_rx_vc(p2_rx_vc),
    .p2_rx_bcast(p2_rx_bcast),
    .p2_rx_credit(p2_rx_credit),
    .p2_rx_credit_vc(p2_rx_credit_vc),
    .p2_tx_valid(p2_tx_valid),
    .p2_tx_data(p2_tx_data),
    .p2_tx_vc(p2_tx_vc),
    .p2_tx_bcast(p2_tx_bcast),
    .p2_tx_credit(p2_tx_credit),
    .p2_tx_credit_vc(p2_tx_credit_vc),
    .p2_ready(p2_ready),
    .p3_rx_valid(p3_rx_valid),
    .p3_rx_data(p3_rx_data),
    .p3_rx_vc(p3_rx_vc),
    .p3_rx_bcast(p3_rx_bcast),
    .p3_rx_credit(p3_rx_credit),
    .p3_rx_credit_vc(p3_rx_credit_vc),
    .p3_tx_valid(p3_tx_valid),
    .p3_tx_data(p3_tx_data),
    .p3_tx_vc(p3_tx_vc),
    .p3_tx_bcast(p3_tx_bcast),
    .p3_tx_credit(p3_tx_credit),
    .p3_tx_credit_vc(p3_tx_credit_vc),
    .p3_ready(p3_ready),
    .p4_rx_valid(p4_rx_valid),
    .p4_rx_data(p4_rx_data),
    .p4_rx_vc(p4_rx_vc),
    .p4_rx_bcast(p4_rx_bcast),
    .p4_rx_credit(p4_rx_credit),
    .p4_rx_credit_vc(p4_rx_credit_vc),
    .p4_tx_valid(p4_tx_valid),
    .p4_tx_data({p4_tx_data[35:1], lane_rx_d}),
    .p4_tx_vc(p4_tx_vc),
    .p4_tx_bcast(p4_tx_bcast),
    .p4_tx_credit(p4_tx_credit),
    .p4_tx_credit_vc(p4_tx_credit_vc),
    .p4_ready(p4_ready),
    .p5_rx_valid(p5_rx_valid),
    .p5_rx_data(p5_rx_data),
    .p5_rx_vc(p5_rx_vc),
    .p5_rx_bcast(p5_rx_bcast),
    .p5_rx_credit(p5_rx_credit),
    .p5_rx_credit_vc(p5_rx_credit_vc),
    .p5_tx_valid(p5_tx_valid),
    .p5_tx_data(p5_tx_data),
    .p5_tx_vc(p5_tx_vc),
    .p5_tx_bcast(p5_tx_bcast),
    .p5_tx_credit(p5_tx_credit),
    .p5_tx_credit_vc(p5_tx_credit_vc),
    .p5_ready(p5_ready),
    .p6_rx_valid(p6_rx_valid),
    .p6_rx_data(p6_rx_data),
    .p6_rx_vc(p6_rx_vc),
    .p6_rx_bcast(p6_rx_bcast),
    .p6_rx_credit(p6_rx_credit),
    .p6_rx_credit_vc(p6_rx_credit_vc),
    .p6_tx_valid(p6_tx_valid),
    .p6_tx_data(p6_tx_data),
    .p6_tx_vc(p6_tx_vc),
    .p6_tx_bcast(p6_tx_bcast),
    .p6_tx_credit(p6_tx_credit),
    .p6_tx_credit_vc(p6_tx_credit_vc),
    .p6_ready(p6_ready),
    .p7_rx_valid(p7_rx_valid),
    .p7_rx_data(p7_rx_data),
    .p7_rx_vc(p7_rx_vc),
    .p7_rx_bcast(p7_rx_bcast),
    .p7_rx_credit(p7_rx_credit),
    .p7_rx_credit_vc(p7_rx_credit_vc),
    .p7_tx_valid(p7_tx_valid),
    .p7_tx_data(p7_tx_data),
    .p7_tx_vc(p7_tx_vc),
    .p7_tx_bcast(p7_tx_bcast),
    .p7_tx_credit(p7_tx_credit),
    .p7_tx_credit_vc(p7_tx_credit_vc),
    .p7_ready(p7_ready)
  );

endmodule
