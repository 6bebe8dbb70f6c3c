// ----------------------------------------------------------------------
// cfg_bridge.sv
// Register access crossing from ring clock to core
// ----------------------------------------------------------------------

module cfg_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        req_start,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_done,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        cc_out_valid,
  output logic        cc_out_write,
  output logic        cc_out_done,
  output logic [15:0] cc_out_addr,
  output logic [31:0] cc_out_data,
  input  logic        cc_in_valid,
  input  logic        cc_in_done,
  input  logic [31:0] cc_in_data
);

  logic        req;
  logic        pending;
  logic        ack_sync;

  logic        req_sync;
  logic        ack;
  logic        busy;
  logic        abandoned;
  logic        launch;
  logic        finish;
  logic        reply_error;
  logic [31:0] reply_data;

  // ----------------------------------------------------------------------
  // Ring side
  // ----------------------------------------------------------------------

  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // A new request is raised only once the acknowledge has fallen, because
  // after a ring reset the core side can still hold up the old one.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req      <= 1'b0;
      pending  <= 1'b0;
      rsp_done <= 1'b0;
    end else begin
      pending  <= (req_start || pending) && ack_sync;
      rsp_done <= req && ack_sync;

      if (req) begin
        req <= !ack_sync;
      end else begin
        req <= (req_start || pending) && !ack_sync;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rsp_error <= 1'b0;
      rsp_rdata <= 32'h0000_0000;
    end else if (req && ack_sync) begin
      rsp_error <= reply_error;
      rsp_rdata <= reply_data;
    end
  end

  // ----------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign launch = req_sync && !busy && !ack;
  assign finish = busy && cc_in_valid && req_sync && !abandoned;

  // An access whose request fell while it was on the chain gets no
  // acknowledge. The request that is up by then is a new one and is
  // launched afresh, so a late reply never answers it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      abandoned <= 1'b0;
      ack       <= 1'b0;
    end else begin
      if (launch) begin
        busy <= 1'b1;
      end else if (cc_in_valid) begin
        busy <= 1'b0;
      end

      if (launch) begin
        abandoned <= 1'b0;
      end else if (busy && !req_sync) begin
        abandoned <= 1'b1;
      end

      if (finish) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Chain launch
  assign cc_out_done = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cc_out_valid <= 1'b0;
      cc_out_write <= 1'b0;
      cc_out_addr  <= 16'h0000;
      cc_out_data  <= 32'h0000_0000;
    end else begin
      cc_out_valid <= launch;
      if (launch) begin
        cc_out_write <= req_write;
        cc_out_addr  <= req_addr;
        cc_out_data  <= req_write ? req_wdata : 32'h0000_0000;
      end
    end
  end

  // No reset on the reply: the ring side may be sampling it when a core
  // reset arrives, so it must hold until the next acknowledge.
  always_ff @(posedge clk) begin
    if (finish) begin
      reply_error <= !cc_in_done;
      reply_data  <= cc_in_data;
    end
  end

endmodule
