// ----------------------------------------------------------------------
// ring_node.sv
// Register ring node with pass-through and reply
// ----------------------------------------------------------------------

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        req_start,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_done,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  logic [1:0]  word_count;
  logic        in_valid;
  logic [15:0] in_data;
  logic [1:0]  in_index;

  logic        head_match;
  logic        take_frame;
  logic        taking;

  logic        busy;
  logic        reply_ready;
  logic        sending;
  logic [1:0]  send_index;
  logic [15:0] reply_word;

  // ----------------------------------------------------------------------
  // Input stage
  // ----------------------------------------------------------------------

  // The word count restarts on every idle cycle, which realigns framing
  // after a cut frame.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      word_count <= 2'd0;
      in_valid   <= 1'b0;
      in_data    <= 16'h0000;
      in_index   <= 2'd0;
    end else begin
      word_count <= ring_in_valid ? word_count + 2'd1 : 2'd0;
      in_valid   <= ring_in_valid;
      in_data    <= ring_in_data;
      in_index   <= word_count;
    end
  end

  // ----------------------------------------------------------------------
  // Frame decode
  // ----------------------------------------------------------------------

  // A request that arrives while one is still open is forwarded untouched.
  assign head_match = in_valid && (in_index == 2'd0) && !busy &&
                      ((in_data[15:12] == rtr_pkg::RING_READ) || (in_data[15:12] == rtr_pkg::RING_WRITE)) &&
                      (in_data[7:0] == rtr_pkg::RING_NODE);

  assign taking = (in_index == 2'd0) ? head_match : (in_valid && take_frame);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      take_frame <= 1'b0;
    end else if (in_valid && (in_index == 2'd0)) begin
      take_frame <= head_match;
    end
  end

  // ----------------------------------------------------------------------
  // Request fields
  // ----------------------------------------------------------------------

  // No reset here: the core side may still sample these fields just after
  // a ring reset has dropped the request, so they must not change then.
  always_ff @(posedge ring_clk) begin
    if (taking) begin
      case (in_index)
        2'd0:    req_write         <= (in_data[15:12] == rtr_pkg::RING_WRITE);
        2'd1:    req_addr          <= in_data;
        2'd2:    req_wdata[31:16]  <= in_data;
        default: req_wdata[15:0]   <= in_data;
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Access control
  // ----------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req_start   <= 1'b0;
      busy        <= 1'b0;
      reply_ready <= 1'b0;
      sending     <= 1'b0;
      send_index  <= 2'd0;
    end else begin
      req_start <= taking && (in_index == 2'd3);

      if (taking && (in_index == 2'd3)) begin
        busy <= 1'b1;
      end else if (sending && (send_index == 2'd3)) begin
        busy <= 1'b0;
      end

      // The reply starts only in a gap to avoid landing inside a frame
      // that is passing through.
      if (rsp_done) begin
        reply_ready <= 1'b1;
      end else if (!ring_in_valid && !in_valid) begin
        reply_ready <= 1'b0;
      end

      if (reply_ready && !ring_in_valid && !in_valid) begin
        sending <= 1'b1;
      end else if (send_index == 2'd3) begin
        sending <= 1'b0;
      end

      send_index <= sending ? send_index + 2'd1 : 2'd0;
    end
  end

  // ----------------------------------------------------------------------
  // Reply frame
  // ----------------------------------------------------------------------

  always_comb begin
    case (send_index)
      2'd0:    reply_word = {req_write ? rtr_pkg::RING_WRITE_REPLY : rtr_pkg::RING_READ_REPLY,
                             3'b000, rsp_error, rtr_pkg::RING_NODE};
      2'd1:    reply_word = req_addr;
      2'd2:    reply_word = rsp_rdata[31:16];
      default: reply_word = rsp_rdata[15:0];
    endcase
  end

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 16'h0000;
    end else begin
      ring_out_valid <= sending || (in_valid && !taking);
      ring_out_data  <= sending ? reply_word : in_data;
    end
  end

endmodule
