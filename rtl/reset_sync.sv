// ----------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer, asynchronous or synchronous assertion
// ----------------------------------------------------------------------

module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  // With SYNC_ASSERT the pin reaches only the first flip-flop's D input,
  // so the domain enters reset on a clock edge as well as leaving it.
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      meta <= rst_n_in;
      sync <= meta;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        meta <= 1'b0;
        sync <= 1'b0;
      end else begin
        meta <= 1'b1;
        sync <= meta;
      end
    end
  end

  // Test mode hands the pin straight to the registers, so scan capture
  // and reset are under tester control.
  assign rst_n_out = scan_mode ? rst_n_in : sync;

endmodule
