// ----------------------------------------------------------------------
// cfg_node.sv
// Node of the core-clock register chain
// ----------------------------------------------------------------------

module cfg_node #(
  parameter logic [15:0] BASE        = 16'h0000,
  parameter logic [15:0] MASK        = 16'hFFFF,
  parameter bit          PASS_WRITES = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cc_in_valid,
  input  logic        cc_in_write,
  input  logic        cc_in_done,
  input  logic [15:0] cc_in_addr,
  input  logic [31:0] cc_in_data,

  output logic        cc_out_valid,
  output logic        cc_out_write,
  output logic        cc_out_done,
  output logic [15:0] cc_out_addr,
  output logic [31:0] cc_out_data,

  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  logic hit;
  logic busy;

  assign hit = cc_in_valid && !cc_in_done && ((cc_in_addr & MASK) == BASE);

  // Only one access is on the chain at a time, so a node that takes one
  // parks it in its own output register and serves the unit from there.
  assign reg_write = cc_out_write;
  assign reg_addr  = cc_out_addr;
  assign reg_wdata = cc_out_data;

  // ----------------------------------------------------------------------
  // Access state
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_req <= 1'b0;
      busy    <= 1'b0;
    end else begin
      reg_req <= hit && !busy;
      if (hit && !busy) begin
        busy <= 1'b1;
      end else if (reg_ack) begin
        busy <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Chain output
  // ----------------------------------------------------------------------

  // A node that passes writes on (the first table copy) replies with done
  // low, so the next copy performs the same write and closes the access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cc_out_valid <= 1'b0;
      cc_out_write <= 1'b0;
      cc_out_done  <= 1'b0;
      cc_out_addr  <= 16'h0000;
      cc_out_data  <= 32'h0000_0000;
    end else if (busy) begin
      if (reg_ack) begin
        cc_out_valid <= 1'b1;
        cc_out_done  <= !(PASS_WRITES && cc_out_write);
        if (!cc_out_write) begin
          cc_out_data <= reg_rdata;
        end
      end
    end else begin
      cc_out_valid <= cc_in_valid && !hit;
      cc_out_write <= cc_in_write;
      cc_out_done  <= cc_in_done;
      cc_out_addr  <= cc_in_addr;
      cc_out_data  <= cc_in_data;
    end
  end

endmodule
