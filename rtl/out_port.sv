// ----------------------------------------------------------------------
// out_port.sv
// Crossbar multiplexer and tx register of one output
// ----------------------------------------------------------------------

module out_port
  import rtr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [NUM_PORTS-1:0]           xb_valid,
  input  logic [NUM_PORTS*WORD_BITS-1:0] xb_data,
  input  logic [NUM_PORTS*VC_BITS-1:0]   xb_vc,

  input  logic [WORD_BITS-1:0]           bc_data,

  input  logic [NUM_PORTS-1:0]           mux_port,
  input  logic                           mux_bcast,
  input  logic                           mux_eep,
  input  logic [VC_BITS-1:0]             mux_vc,

  output logic                           tx_valid,
  output logic [WORD_BITS-1:0]           tx_data,
  output logic [VC_BITS-1:0]             tx_vc,
  output logic                           tx_bcast
);

  // ----------------------------------------------------------------------
  // Broadcast word
  // ----------------------------------------------------------------------

  // The broadcast bus is held for at least two cycles after this output's
  // bc_ack, which covers the three-cycle path from grant to tx register.
  logic [WORD_BITS-1:0] bc_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_word <= '0;
    end else begin
      bc_word <= bc_data;
    end
  end

  // ----------------------------------------------------------------------
  // Multiplexer
  // ----------------------------------------------------------------------

  logic                 next_valid;
  logic [WORD_BITS-1:0] next_data;
  logic [VC_BITS-1:0]   next_vc;

  always_comb begin
    next_valid = mux_bcast || mux_eep;
    next_data  = mux_bcast ? bc_word : '0;
    next_vc    = mux_eep ? mux_vc : '0;

    if (mux_eep) begin
      next_data = EEP_WORD;
    end

    for (int p = 0; p < NUM_PORTS; p++) begin
      if (mux_port[p]) begin
        next_valid = next_valid | xb_valid[p];
        next_data  = next_data | xb_data[p*WORD_BITS +: WORD_BITS];
        next_vc    = next_vc | xb_vc[p*VC_BITS +: VC_BITS];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Tx register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data  <= '0;
      tx_vc    <= '0;
      tx_bcast <= 1'b0;
    end else begin
      tx_valid <= next_valid;
      tx_data  <= next_data;
      tx_vc    <= next_vc;
      tx_bcast <= mux_bcast;
    end
  end

endmodule
