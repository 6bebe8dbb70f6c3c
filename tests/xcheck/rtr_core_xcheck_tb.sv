// ----------------------------------------------------------------------
// rtr_core_xcheck_tb.sv
// Four-state reset check of the switch core
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module rtr_core_xcheck_tb;

  // ----------------------------------------------------------------------
  // Timing
  // ----------------------------------------------------------------------

  localparam int  PORTS             = 8;
  localparam real CLK_PERIOD        = 7.14;
  localparam real RING_PERIOD       = 50.0;
  localparam int  RESET_CYCLES      = 4;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  IDLE_CYCLES       = 400;

  // ----------------------------------------------------------------------
  // Design signals
  // ----------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  logic        ring_clk      = 1'b0;
  logic        ring_rst_n    = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data  = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  logic [PORTS-1:0]       rx_valid     = '0;
  logic [PORTS-1:0][35:0] rx_data      = '0;
  logic [PORTS-1:0][2:0]  rx_vc        = '0;
  logic [PORTS-1:0]       rx_bcast     = '0;
  logic [PORTS-1:0]       rx_credit;
  logic [PORTS-1:0][2:0]  rx_credit_vc;
  logic [PORTS-1:0]       tx_valid;
  logic [PORTS-1:0][35:0] tx_data;
  logic [PORTS-1:0][2:0]  tx_vc;
  logic [PORTS-1:0]       tx_bcast;
  logic [PORTS-1:0]       tx_credit    = '0;
  logic [PORTS-1:0][2:0]  tx_credit_vc = '0;
  logic [PORTS-1:0]       ready;

`define XCHECK_PORT(n) \
    .p``n``_rx_valid     (rx_valid[n]),     \
    .p``n``_rx_data      (rx_data[n]),      \
    .p``n``_rx_vc        (rx_vc[n]),        \
    .p``n``_rx_bcast     (rx_bcast[n]),     \
    .p``n``_rx_credit    (rx_credit[n]),    \
    .p``n``_rx_credit_vc (rx_credit_vc[n]), \
    .p``n``_tx_valid     (tx_valid[n]),     \
    .p``n``_tx_data      (tx_data[n]),      \
    .p``n``_tx_vc        (tx_vc[n]),        \
    .p``n``_tx_bcast     (tx_bcast[n]),     \
    .p``n``_tx_credit    (tx_credit[n]),    \
    .p``n``_tx_credit_vc (tx_credit_vc[n]), \
    .p``n``_ready        (ready[n]),

  rtr_core dut (
    `XCHECK_PORT(0)
    `XCHECK_PORT(1)
    `XCHECK_PORT(2)
    `XCHECK_PORT(3)
    `XCHECK_PORT(4)
    `XCHECK_PORT(5)
    `XCHECK_PORT(6)
    `XCHECK_PORT(7)
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

`undef XCHECK_PORT

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  always #(CLK_PERIOD / 2.0) clk = !clk;
  always #(RING_PERIOD / 2.0) ring_clk = !ring_clk;

  // ----------------------------------------------------------------------
  // Planted faults
  // ----------------------------------------------------------------------

  // A plusarg +plant=NAME spoils one input, so the check can be seen to
  // fail. Plain runs leave every input known. An unknown tx_credit stays
  // in the credit counters while no word waits, so that plant passes and
  // marks the limit of an idle run.
  string plant = "";
  bit    reset_planted_off = 1'b0;

  initial begin
    if ($value$plusargs("plant=%s", plant)) begin
      if (plant == "no_reset")
        reset_planted_off = 1'b1;
      else if (plant == "rx_valid")
        rx_valid[0] = 1'bx;
      else if (plant == "tx_credit")
        tx_credit[0] = 1'bx;
      else
        $fatal(1, "XCHECK FAIL: unknown plant '%s'", plant);
      $display("XCHECK note: planted fault '%s'", plant);
    end
  end

  // ----------------------------------------------------------------------
  // Waveforms
  // ----------------------------------------------------------------------

  string vcd_file;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, rtr_core_xcheck_tb);
    end
  end

  // ----------------------------------------------------------------------
  // Misses
  // ----------------------------------------------------------------------

  localparam int PORT_OUTPUTS = 7;
  localparam int OUTPUTS      = PORTS * PORT_OUTPUTS + 2;
  localparam int RING_VALID   = PORTS * PORT_OUTPUTS;
  localparam int RING_DATA    = PORTS * PORT_OUTPUTS + 1;

  string port_output [PORT_OUTPUTS] = '{"ready", "tx_valid", "rx_credit", "tx_data", "tx_vc",
                                        "tx_bcast", "rx_credit_vc"};
  string output_name [OUTPUTS];
  int    miss_count  [OUTPUTS];
  int    misses      = 0;

  initial begin
    for (int n = 0; n < PORTS; n++) begin
      for (int k = 0; k < PORT_OUTPUTS; k++) begin
        output_name[n * PORT_OUTPUTS + k] = $sformatf("p%0d_%s", n, port_output[k]);
      end
    end
    output_name[RING_VALID] = "ring_out_valid";
    output_name[RING_DATA]  = "ring_out_data";
    for (int i = 0; i < OUTPUTS; i++) begin
      miss_count[i] = 0;
    end
  end

  task automatic miss(input int index, input string value);
    misses++;
    miss_count[index]++;
    if (miss_count[index] == 1) begin
      $display("XCHECK miss: %s = %s at %0.2f ns", output_name[index], value, $realtime);
    end
  endtask

  // ----------------------------------------------------------------------
  // Core-clock outputs
  // ----------------------------------------------------------------------

  // Outputs are sampled mid-cycle on the falling edge, from the third
  // rising clk edge after reset assertion, by which the synchronized core
  // reset has taken effect. Data is judged only where its valid is
  // high. scan_out is left out because it only carries chain data in
  // test mode and no block samples it in functional operation.
  bit core_watch = 1'b0;
  int core_samples = 0;

  always @(negedge clk) begin
    if (core_watch) begin
      core_samples++;
      for (int n = 0; n < PORTS; n++) begin
        if ($isunknown(ready[n]))
          miss(n * PORT_OUTPUTS + 0, $sformatf("%b", ready[n]));
        if ($isunknown(tx_valid[n]))
          miss(n * PORT_OUTPUTS + 1, $sformatf("%b", tx_valid[n]));
        if ($isunknown(rx_credit[n]))
          miss(n * PORT_OUTPUTS + 2, $sformatf("%b", rx_credit[n]));

        if (tx_valid[n] === 1'b1) begin
          if ($isunknown(tx_data[n]))
            miss(n * PORT_OUTPUTS + 3, $sformatf("%h", tx_data[n]));
          if ($isunknown(tx_vc[n]))
            miss(n * PORT_OUTPUTS + 4, $sformatf("%b", tx_vc[n]));
          if ($isunknown(tx_bcast[n]))
            miss(n * PORT_OUTPUTS + 5, $sformatf("%b", tx_bcast[n]));
        end

        if (rx_credit[n] === 1'b1 && $isunknown(rx_credit_vc[n]))
          miss(n * PORT_OUTPUTS + 6, $sformatf("%b", rx_credit_vc[n]));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Ring-clock outputs
  // ----------------------------------------------------------------------

  bit ring_watch = 1'b0;
  int ring_samples = 0;

  always @(negedge ring_clk) begin
    if (ring_watch) begin
      ring_samples++;
      if ($isunknown(ring_out_valid))
        miss(RING_VALID, $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        miss(RING_DATA, $sformatf("%h", ring_out_data));
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  // Both resets fall together on a falling clk edge and are held for
  // exactly their minimum length, so the core leaves reset first. With
  // +ring_first the core reset is held until 4 clk cycles after the ring
  // reset rises. The falling edge, rather than a low level from time
  // zero, is what starts the asynchronous resets in simulation.
  bit ring_first = 1'b0;

  initial begin
    int ready_count;
    int missed_outputs;

    ring_first = $test$plusargs("ring_first");
    $display("XCHECK note: %s leaves reset first", ring_first ? "ring" : "core");

    @(negedge clk);
    if (!reset_planted_off) begin
      rst_n      = 1'b0;
      ring_rst_n = 1'b0;
    end

    fork
      begin
        repeat (3) @(posedge clk);
        core_watch = 1'b1;
      end
      begin
        @(posedge ring_clk);
        ring_watch = 1'b1;
      end
      begin
        #(RING_RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
      end
      begin
        if (ring_first)
          wait (ring_rst_n === 1'b1);
        #(RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
      end
    join

    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);

    ready_count = 0;
    for (int n = 0; n < PORTS; n++) begin
      if (ready[n] === 1'b1)
        ready_count++;
    end

    $display("XCHECK note: %0d core samples, %0d ring samples, %0d of %0d ports ready at the end",
             core_samples, ring_samples, ready_count, PORTS);
    missed_outputs = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (miss_count[i] != 0) begin
        missed_outputs++;
        $display("XCHECK miss count: %s %0d", output_name[i], miss_count[i]);
      end
    end

    if (misses == 0 && core_samples > 0 && ring_samples > 0) begin
      $display("XCHECK PASS: no unknown control output after reset");
      $finish;
    end else begin
      $display("XCHECK FAIL: %0d unknown samples on %0d outputs", misses, missed_outputs);
      $fatal(1);
    end
  end

endmodule
