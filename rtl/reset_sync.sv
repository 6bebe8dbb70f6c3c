// ----------------------------------------------------------------------
// reset_sync.sv
// Reset with asynchronous assertion and synchronized release
// ----------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Test mode hands the pin straight to the registers, so scan capture
  // and reset are under tester control.
  assign rst_n_out = scan_mode ? rst_n_in : sync;

endmodule
