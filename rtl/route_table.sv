// ----------------------------------------------------------------------
// route_table.sv
// Routing table copy for a group of four ports
// ----------------------------------------------------------------------

module route_table
  import rtr_pkg::*;
#(
  parameter int TABLE = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [3:0]              lk_valid,
  input  logic [4*8-1:0]          lk_addr,
  input  logic [4*VC_BITS-1:0]    lk_vc,
  output logic [3:0]              lk_rsp_valid,
  output logic [FIELD_BITS-1:0]   lk_rsp_field,
  output logic                    lk_flush,

  input  logic                    cc_in_valid,
  input  logic                    cc_in_write,
  input  logic                    cc_in_done,
  input  logic [15:0]             cc_in_addr,
  input  logic [31:0]             cc_in_data,
  output logic                    cc_out_valid,
  output logic                    cc_out_write,
  output logic                    cc_out_done,
  output logic [15:0]             cc_out_addr,
  output logic [31:0]             cc_out_data
);

  localparam int  WAIT_LIMIT   = 16;
  localparam bit  SERVES_READS = (TABLE == 0);

  // ----------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // The first copy performs row writes and passes them on, so the second
  // copy performs the same write and replies.
  cfg_node #(
    .BASE        (16'h1000),
    .MASK        (16'hFE00),
    .PASS_WRITES (SERVES_READS)
  ) u_cfg_node (
    .clk          (clk),
    .rst_n        (rst_n),
    .cc_in_valid  (cc_in_valid),
    .cc_in_write  (cc_in_write),
    .cc_in_done   (cc_in_done),
    .cc_in_addr   (cc_in_addr),
    .cc_in_data   (cc_in_data),
    .cc_out_valid (cc_out_valid),
    .cc_out_write (cc_out_write),
    .cc_out_done  (cc_out_done),
    .cc_out_addr  (cc_out_addr),
    .cc_out_data  (cc_out_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // Staged low half
  logic        stage_load;
  logic        stage_clk;
  logic [31:0] stage_low;

  assign stage_load = reg_req && reg_write && !reg_addr[0];

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load),
    .test_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // No reset here. A core reset during a TABLE_HI write makes the bridge
  // launch the write again, which must find the same low half.
  always_ff @(posedge stage_clk) begin
    stage_low <= reg_wdata;
  end

  // Accesses that need the SRAM
  logic       access_needed;
  logic       access_pending;
  logic [4:0] access_wait;
  logic       access_go;

  assign access_needed = reg_req && (reg_write ? reg_addr[0] : SERVES_READS);

  // ----------------------------------------------------------------------
  // Lookup choice
  // ----------------------------------------------------------------------

  logic [1:0] ignore [4];
  logic [3:0] candidate;
  logic       candidate_any;
  logic [1:0] last_port;
  logic [1:0] chosen_port;
  logic       lookup_go;
  logic [7:0] lookup_addr;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      candidate[port] = lk_valid[port] && ignore[port] == 2'd0;
    end
  end

  in_port_round_robin #(
    .WIDTH      (4),
    .INDEX_BITS (2)
  ) u_lookup_choice (
    .request (candidate),
    .last    (last_port),
    .any     (candidate_any),
    .winner  (chosen_port)
  );

  // Ports come first. An access that has waited 16 cycles takes the next
  // cycle, which delays one lookup by one cycle.
  assign access_go   = access_pending && (!candidate_any || access_wait == 5'(WAIT_LIMIT));
  assign lookup_go   = candidate_any && !access_go;
  assign lookup_addr = lk_addr[chosen_port*8 +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        ignore[port] <= '0;
      end
      last_port      <= '0;
      access_pending <= 1'b0;
      access_wait    <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (lookup_go && chosen_port == 2'(port)) begin
          ignore[port] <= 2'd2;
        end else if (ignore[port] != 2'd0) begin
          ignore[port] <= ignore[port] - 2'd1;
        end
      end
      if (lookup_go) begin
        last_port <= chosen_port;
      end
      if (access_needed) begin
        access_pending <= 1'b1;
      end else if (access_go) begin
        access_pending <= 1'b0;
      end
      if (!access_pending || access_go) begin
        access_wait <= '0;
      end else if (access_wait != 5'(WAIT_LIMIT)) begin
        access_wait <= access_wait + 5'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Table SRAM
  // ----------------------------------------------------------------------

  logic        sram_read;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [63:0] row;

  assign sram_read  = lookup_go || (SERVES_READS && access_go && !reg_write);
  assign sram_write = access_go && reg_write;
  assign sram_addr  = access_go ? reg_addr[8:1] : lookup_addr;

  sram_256x64 u_sram (
    .clk        (clk),
    .read       (sram_read),
    .write      (sram_write),
    .addr       (sram_addr),
    .write_data ({reg_wdata, stage_low}),
    .read_data  (row)
  );

  // ----------------------------------------------------------------------
  // Reply
  // ----------------------------------------------------------------------

  // The reply VC is held one-hot, so the field select after the row
  // register is a single and-or level on the way to the ports.
  logic [3:0]         lookup_hot1;
  logic [VC_BITS-1:0] lookup_vc1;
  logic [NUM_VC-1:0]  reply_vc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_hot1   <= '0;
      lookup_vc1    <= '0;
      lk_rsp_valid  <= '0;
      lk_flush      <= 1'b0;
      reply_vc      <= '0;
    end else begin
      lk_flush      <= sram_write;
      for (int port = 0; port < 4; port++) begin
        lookup_hot1[port] <= lookup_go && chosen_port == 2'(port);
      end
      lookup_vc1    <= lk_vc[chosen_port*VC_BITS +: VC_BITS];
      lk_rsp_valid  <= lookup_hot1;
      for (int v = 0; v < NUM_VC; v++) begin
        reply_vc[v] <= lookup_vc1 == VC_BITS'(v);
      end
    end
  end

  // Field select from the row register
  always_comb begin
    lk_rsp_field = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (reply_vc[v]) begin
        lk_rsp_field = lk_rsp_field | row[FIELD_BITS*v +: FIELD_BITS];
      end
    end
  end

  // Acknowledge and read data
  // Only the first copy ever sees a read, since its reply closes the access.
  // Row bits 63:60 are stored but read as 0.
  if (SERVES_READS) begin : g_reads
    logic access_read1;
    logic access_read2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        access_read1 <= 1'b0;
        access_read2 <= 1'b0;
      end else begin
        access_read1 <= access_go && !reg_write;
        access_read2 <= access_read1;
      end
    end

    assign reg_ack   = (reg_req && !access_needed) || (access_go && reg_write) || access_read2;
    assign reg_rdata = reg_addr[0] ? {4'h0, row[59:32]} : row[31:0];
  end else begin : g_no_reads
    assign reg_ack   = (reg_req && !access_needed) || (access_go && reg_write);
    assign reg_rdata = '0;
  end

endmodule
