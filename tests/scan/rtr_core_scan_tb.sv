// ----------------------------------------------------------------------
// rtr_core_scan_tb.sv
// Scan shift through every chain of the netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module rtr_core_scan_tb;

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  localparam int  PORTS        = 8;
  localparam int  CHAINS       = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  MARGIN       = 256;
  localparam int  MIN_OVERLAP  = 128;
  localparam int  MAX_CYCLES   = 4096;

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

`define SCAN_PORT(n) \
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
    `SCAN_PORT(0)
    `SCAN_PORT(1)
    `SCAN_PORT(2)
    `SCAN_PORT(3)
    `SCAN_PORT(4)
    `SCAN_PORT(5)
    `SCAN_PORT(6)
    `SCAN_PORT(7)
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

`undef SCAN_PORT

  // ----------------------------------------------------------------------
  // Expected lengths
  // ----------------------------------------------------------------------

  int    expected [CHAINS];
  string domain   [CHAINS];
  int    cycles;

  task automatic read_lengths();
    string path;
    string clock_name;
    int    file;
    int    chain;
    int    length;
    int    count;

    if (!$value$plusargs("lengths=%s", path)) begin
      $display("SCAN FAIL: no +lengths file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $finish;
    end

    foreach (expected[k])
      expected[k] = -1;
    count = 0;
    while ($fscanf(file, "chain %d %s %d\n", chain, clock_name, length) == 3) begin
      if (chain < 0 || chain >= CHAINS || expected[chain] >= 0 || length < 1) begin
        $display("SCAN FAIL: bad line for chain %0d in %s", chain, path);
        $finish;
      end
      expected[chain] = length;
      domain[chain]   = clock_name;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $display("SCAN FAIL: %s lists %0d chains, not %0d", path, count, CHAINS);
      $finish;
    end

    cycles = MARGIN;
    foreach (expected[k])
      if (expected[k] + MARGIN > cycles)
        cycles = expected[k] + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d shift cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end
  endtask

  // ----------------------------------------------------------------------
  // Shift and record
  // ----------------------------------------------------------------------

  // Bit k of each entry belongs to chain k. The output is sampled before
  // each edge, so a chain of L flops returns entry t at entry t + L.
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  task automatic shift(input int count);
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int t = 0; t < count; t++) begin
      seen[t] = scan_out;
      sent[t] = CHAINS'($urandom);
      scan_in = sent[t];
      #(SHIFT_PERIOD / 4.0);
      clk      = 1'b1;
      ring_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk      = 1'b0;
      ring_clk = 1'b0;
      #(SHIFT_PERIOD / 4.0);
    end
  endtask

  // Smallest delay at which the output repeats the input exactly, with
  // at least MIN_OVERLAP bits compared, or -1
  function automatic int measure(input int chain, input int count);
    for (int delay = 0; delay <= count - MIN_OVERLAP; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < count && match; t++)
        if (seen[t][chain] !== sent[t - delay][chain])
          match = 1'b0;
      if (match)
        return delay;
    end
    return -1;
  endfunction

  // ----------------------------------------------------------------------
  // Test
  // ----------------------------------------------------------------------

  initial begin
    int passed;
    int failed;
    int length;

    read_lengths();

    // Resets stay inactive, because in test mode they reach every flop
    // directly and would clear the chains.
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    #(SHIFT_PERIOD);

    shift(cycles);

    passed = 0;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length = measure(k, cycles);
      if (length == expected[k]) begin
        $display("SCAN chain %0d %s length %0d expected %0d PASS", k, domain[k], length, expected[k]);
        passed++;
      end else if (length < 0) begin
        $display("SCAN chain %0d %s length none expected %0d FAIL (pattern not returned in %0d cycles)",
                 k, domain[k], expected[k], cycles);
        failed++;
      end else begin
        $display("SCAN chain %0d %s length %0d expected %0d FAIL", k, domain[k], length, expected[k]);
        failed++;
      end
    end

    $display("SCAN %s: %0d chains passed, %0d failed, %0d shift cycles",
             failed == 0 ? "PASS" : "FAIL", passed, failed, cycles);
    $finish;
  end

  // ----------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------

  initial begin
    #(SHIFT_PERIOD * (MAX_CYCLES + 16));
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
