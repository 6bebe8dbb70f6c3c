// ----------------------------------------------------------------------
// in_port.sv
// Input port of the routing switch core
// ----------------------------------------------------------------------

module in_port
  import rtr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  rx_valid,
  input  logic [WORD_BITS-1:0]                  rx_data,
  input  logic [VC_BITS-1:0]                    rx_vc,
  input  logic                                  rx_bcast,
  output logic                                  rx_credit,
  output logic [VC_BITS-1:0]                    rx_credit_vc,
  output logic                                  ready,

  output logic                                  lk_valid,
  output logic [7:0]                            lk_addr,
  output logic [VC_BITS-1:0]                    lk_vc,
  input  logic                                  lk_rsp_valid,
  input  logic [FIELD_BITS-1:0]                 lk_rsp_field,
  input  logic                                  lk_flush,

  output logic                                  req_valid,
  output logic [PORT_BITS-1:0]                  req_target,
  output logic [2*NUM_VC-1:0]                   req_count,
  output logic [2*NUM_VC-1:0]                   req_end,
  output logic [2*NUM_VC-1:0]                   req_first,
  output logic [NUM_VC-1:0]                     req_tail,
  output logic                                  req_next_valid,
  output logic [PORT_BITS-1:0]                  req_next_target,
  output logic [VC_BITS-1:0]                    req_next_vc,
  output logic                                  req_next_end,
  output logic                                  req_next_tail,

  input  logic [NUM_PORTS-1:0]                  gnt_valid,
  input  logic [NUM_PORTS*PORT_BITS-1:0]        gnt_port,
  input  logic [NUM_PORTS*VC_BITS-1:0]          gnt_vc,
  input  logic [NUM_PORTS-1:0]                  gnt_commit,

  input  logic [NUM_PORTS*NUM_VC-1:0]           st_credit,
  input  logic [NUM_PORTS*NUM_VC-1:0]           st_sched,
  input  logic [NUM_PORTS*NUM_VC-1:0]           st_locked,
  input  logic [NUM_PORTS*NUM_VC*PORT_BITS-1:0] st_owner,
  input  logic [NUM_PORTS-1:0]                  st_enable,

  output logic                                  xb_valid,
  output logic [WORD_BITS-1:0]                  xb_data,
  output logic [VC_BITS-1:0]                    xb_vc,

  output logic                                  bf_valid,
  output logic [2*WORD_BITS-1:0]                bf_data,
  input  logic                                  bf_pop,

  input  logic                                  cc_in_valid,
  input  logic                                  cc_in_write,
  input  logic                                  cc_in_done,
  input  logic [15:0]                           cc_in_addr,
  input  logic [31:0]                           cc_in_data,
  output logic                                  cc_out_valid,
  output logic                                  cc_out_write,
  output logic                                  cc_out_done,
  output logic [15:0]                           cc_out_addr,
  output logic [31:0]                           cc_out_data
);

  localparam int HEAD_BITS     = $clog2(HEAD_DEPTH);
  localparam int COUNT_BITS    = $clog2(HEAD_DEPTH + 1);
  localparam int PENDING_BITS  = $clog2(VC_DEPTH + 1);
  localparam int UNQUEUED_BITS = $clog2(VC_DEPTH + 1);
  localparam int QUEUE_DEPTH   = 4;
  localparam int WAIT_LIMIT    = 16;

  // A word goes to the SRAM once four words of its VC wait, as the error
  // injection of the register map counts on. The head buffer holds one
  // word more, which only SRAM reads fill.
  localparam int BYPASS_WORDS  = 4;

  localparam logic [PORT_BITS-1:0] PORT_ID  = PORT_BITS'(PORT);
  localparam logic [15:0]          REG_BASE = 16'h0100 + 16'(16 * PORT);

  // Register offsets
  localparam logic [3:0] REG_ECC_CORR   = 4'd0;
  localparam logic [3:0] REG_ECC_UNCORR = 4'd1;
  localparam logic [3:0] REG_UNROUTABLE = 4'd2;
  localparam logic [3:0] REG_BAD_VC     = 4'd3;
  localparam logic [3:0] REG_BCAST_DROP = 4'd4;
  localparam logic [3:0] REG_INJECT_LO  = 4'd5;
  localparam logic [3:0] REG_INJECT_HI  = 4'd6;

  typedef enum logic [1:0] {
    ROUTE_IDLE    = 2'd0,
    ROUTE_WAIT    = 2'd1,
    ROUTE_SEND    = 2'd2,
    ROUTE_DISCARD = 2'd3
  } route_state_t;

  // Head buffer entry a given number of places after a pointer
  function automatic logic [HEAD_BITS-1:0] head_place(input logic [HEAD_BITS-1:0] pointer,
                                                      input logic [HEAD_BITS-1:0] places);
    logic [HEAD_BITS:0] sum;
    sum       = pointer + places;
    head_place = sum >= (HEAD_BITS+1)'(HEAD_DEPTH) ? HEAD_BITS'(sum - (HEAD_BITS+1)'(HEAD_DEPTH)) : HEAD_BITS'(sum);
  endfunction

  function automatic logic [7:0] region_next(input logic [7:0] pointer, input int vc);
    logic [7:0] first;
    logic [7:0] last;
    first       = 8'(vc * VC_DEPTH);
    last        = 8'(vc * VC_DEPTH + VC_DEPTH - 1);
    region_next = (pointer == last) ? first : pointer + 8'd1;
  endfunction

  // ----------------------------------------------------------------------
  // Receive register
  // ----------------------------------------------------------------------

  logic                 rx_valid_q;
  logic [WORD_BITS-1:0] rx_data_q;
  logic [VC_BITS-1:0]   rx_vc_q;
  logic                 rx_bcast_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      rx_valid_q <= 1'b0;
      rx_data_q  <= '0;
      rx_vc_q    <= '0;
      rx_bcast_q <= 1'b0;
    end else begin
      ready      <= 1'b1;
      rx_valid_q <= rx_valid && ready;
      rx_data_q  <= rx_data;
      rx_vc_q    <= rx_vc;
      rx_bcast_q <= rx_bcast;
    end
  end

  // Word classification
  logic              rx_word;
  logic              rx_bad_vc;
  logic              rx_frame_word;
  logic              rx_end;
  logic [NUM_VC-1:0] rx_vc_hot;

  assign rx_word       = rx_valid_q && !rx_bcast_q && (rx_vc_q < VC_BITS'(NUM_VC));
  assign rx_bad_vc     = rx_valid_q && !rx_bcast_q && (rx_vc_q >= VC_BITS'(NUM_VC));
  assign rx_frame_word = rx_valid_q && rx_bcast_q;
  assign rx_end        = |rx_data_q[WORD_BITS-1:32];

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      rx_vc_hot[v] = rx_word && (rx_vc_q == VC_BITS'(v));
    end
  end

  // ----------------------------------------------------------------------
  // Status and grants from the outputs
  // ----------------------------------------------------------------------

  // Both are reduced to what this port uses before they are registered,
  // so only two bits per output VC and the own grant cross into the
  // port's logic. An open output VC is scheduled, holds credit and is
  // enabled, and a usable one is also free or locked to this port.
  logic [NUM_VC-1:0]    open_in   [NUM_PORTS];
  logic [NUM_VC-1:0]    usable_in [NUM_PORTS];
  logic [NUM_PORTS-1:0] grant_hit;
  logic [VC_BITS-1:0]   grant_vc_in;
  logic [PORT_BITS-1:0] grant_from_in;
  logic [NUM_VC-1:0]    grant_pop_in;
  logic                 grant_commit_in;
  logic [NUM_VC-1:0]    promised_in;
  logic [NUM_VC-1:0]    promised_end_in;
  logic [NUM_VC-1:0]    committed;
  logic [NUM_VC-1:0]    offered_in;
  logic [NUM_VC-1:0]    offered_end_in;
  logic [NUM_VC-1:0]    spent_in;

  always_comb begin
    grant_vc_in   = '0;
    grant_from_in = '0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        open_in[o][v]   = st_sched[o*NUM_VC + v] && st_credit[o*NUM_VC + v] && st_enable[o];
        usable_in[o][v] = open_in[o][v]
                          && (!st_locked[o*NUM_VC + v]
                              || st_owner[(o*NUM_VC + v)*PORT_BITS +: PORT_BITS] == PORT_ID);
      end
      grant_hit[o] = gnt_valid[o] && gnt_port[o*PORT_BITS +: PORT_BITS] == PORT_ID;
      if (grant_hit[o]) begin
        grant_vc_in   = grant_vc_in | gnt_vc[o*VC_BITS +: VC_BITS];
        grant_from_in = grant_from_in | PORT_BITS'(o);
      end
    end
    grant_commit_in = (grant_hit & gnt_commit) != '0;
    for (int v = 0; v < NUM_VC; v++) begin
      grant_pop_in[v] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (grant_hit[o] && gnt_vc[o*VC_BITS +: VC_BITS] == VC_BITS'(v)) begin
          grant_pop_in[v] = 1'b1;
        end
      end
    end

    // The arbiter keeps a commitment only while the request it sees in that
    // slot, this port's request register of now, holds the word, so the
    // input knows with the grant which word the slot takes. That request
    // already skips a committed word, so a commitment made with a committed
    // grant is to its word 0.
    for (int v = 0; v < NUM_VC; v++) begin
      promised_in[v]     = grant_pop_in[v] && grant_commit_in && req_valid && req_target == grant_from_in
                           && (committed[v] ? req_count[2*v] : req_count[2*v+1]);
      promised_end_in[v] = promised_in[v] && (committed[v] ? req_end[2*v] : req_end[2*v+1]);
      offered_in[v]      = grant_pop_in[v] && !grant_commit_in && req_valid && req_target == grant_from_in
                           && (committed[v] ? req_count[2*v] : req_count[2*v+1]);
      offered_end_in[v]  = offered_in[v] && (committed[v] ? req_end[2*v] : req_end[2*v+1]);
      spent_in[v]        = grant_pop_in[v] && !grant_commit_in && !offered_in[v];
    end
  end

  logic [NUM_VC-1:0]    open_q [NUM_PORTS];
  logic [NUM_VC-1:0]    usable [NUM_PORTS];
  logic [NUM_PORTS-1:0] st_enable_q;
  logic                 grant;
  logic [VC_BITS-1:0]   grant_vc;
  logic [PORT_BITS-1:0] grant_from;
  logic [NUM_VC-1:0]    grant_pop;
  logic [NUM_VC-1:0]    promised_now;
  logic [NUM_VC-1:0]    promised_end_now;
  logic [NUM_VC-1:0]    offered;
  logic [NUM_VC-1:0]    offered_end;
  logic [NUM_VC-1:0]    spent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        open_q[o] <= '0;
        usable[o] <= '0;
      end
      st_enable_q      <= '0;
      grant            <= 1'b0;
      grant_vc         <= '0;
      grant_from       <= '0;
      grant_pop        <= '0;
      promised_now     <= '0;
      promised_end_now <= '0;
      offered          <= '0;
      offered_end      <= '0;
      spent            <= '0;
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        open_q[o] <= open_in[o];
        usable[o] <= usable_in[o];
      end
      st_enable_q      <= st_enable;
      grant            <= |grant_hit;
      grant_vc         <= grant_vc_in;
      grant_from       <= grant_from_in;
      grant_pop        <= grant_pop_in;
      promised_now     <= promised_in;
      promised_end_now <= promised_end_in;
      offered          <= offered_in;
      offered_end      <= offered_end_in;
      spent            <= spent_in;
    end
  end

  // ----------------------------------------------------------------------
  // VC store
  // ----------------------------------------------------------------------

  logic [7:0]            sram_rd_ptr [NUM_VC];
  logic [7:0]            sram_wr_ptr [NUM_VC];
  logic [COUNT_BITS-1:0] head_count  [NUM_VC];
  logic [HEAD_BITS-1:0]  head_rd_ptr [NUM_VC];
  logic [HEAD_BITS-1:0]  head_wr_ptr [NUM_VC];
  logic [NUM_VC-1:0]     write_first;

  logic                  read1_valid;
  logic [VC_BITS-1:0]    read1_vc;
  logic                  read2_valid;
  logic [VC_BITS-1:0]    read2_vc;

  // Bypass or SRAM
  // A read may start for the place of a word granted now, and of a
  // committed word, whose grant arrives two cycles after the commitment
  // is learned and so no later than the read's data. A VC that the SRAM
  // refills as fast as it drains then holds its next words early enough
  // for the end word of a short packet to be seen before its
  // predecessor's grant.
  logic [NUM_VC-1:0] sram_empty;
  logic [NUM_VC-1:0] in_flight;
  logic [NUM_VC-1:0] bypass_open;
  logic [NUM_VC-1:0] read_want;
  logic [COUNT_BITS-1:0] read_taken [NUM_VC];
  logic [NUM_VC-1:0] push_bypass;
  logic [NUM_VC-1:0] push_sram;
  logic              rx_to_sram;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      sram_empty[v]  = sram_wr_ptr[v] == sram_rd_ptr[v];
      in_flight[v]   = (read1_valid && read1_vc == VC_BITS'(v)) || (read2_valid && read2_vc == VC_BITS'(v));
      bypass_open[v] = sram_empty[v] && !in_flight[v] && head_count[v] < COUNT_BITS'(BYPASS_WORDS);
      read_taken[v]  = grant_pop[v] ? COUNT_BITS'(1) + COUNT_BITS'(promised_now[v]) : COUNT_BITS'(committed[v]);
      read_want[v]   = !sram_empty[v]
                       && (head_count[v] + COUNT_BITS'(in_flight[v]) - read_taken[v]) < COUNT_BITS'(HEAD_DEPTH);
      push_bypass[v] = rx_vc_hot[v] && bypass_open[v];
      push_sram[v]   = rx_vc_hot[v] && !bypass_open[v];
    end
  end

  assign rx_to_sram = |push_sram;

  // Encoding and error injection
  logic [31:0]          inject_low;
  logic [15:0]          inject_high;
  logic                 inject_arm;
  logic [CODE_BITS-1:0] rx_code_clean;
  logic [CODE_BITS-1:0] rx_code;

  secded_enc u_encoder (
    .data ({rx_vc_q, |(write_first & rx_vc_hot), rx_end, rx_data_q}),
    .code (rx_code_clean)
  );

  assign rx_code = inject_arm ? rx_code_clean ^ {inject_high, inject_low} : rx_code_clean;

  // Read choice
  logic               read_any;
  logic [VC_BITS-1:0] read_vc;
  logic [VC_BITS-1:0] read_last;
  logic               read_go;

  in_port_round_robin #(
    .WIDTH      (NUM_VC),
    .INDEX_BITS (VC_BITS)
  ) u_read_choice (
    .request (read_want),
    .last    (read_last),
    .any     (read_any),
    .winner  (read_vc)
  );

  // One read every second cycle leaves the next cycle for a held write.
  assign read_go = read_any && !read1_valid;

  // SRAM port
  logic                 hold_valid;
  logic [7:0]           hold_addr;
  logic [CODE_BITS-1:0] hold_code;
  logic [7:0]           read_addr;
  logic [7:0]           write_addr;
  logic                 sram_read;
  logic                 sram_write;
  logic [7:0]           sram_addr;
  logic [CODE_BITS-1:0] sram_write_data;
  logic [CODE_BITS-1:0] sram_read_data;

  always_comb begin
    read_addr  = '0;
    write_addr = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (read_vc == VC_BITS'(v)) begin
        read_addr = sram_rd_ptr[v];
      end
      if (rx_vc_hot[v]) begin
        write_addr = sram_wr_ptr[v];
      end
    end
  end

  assign sram_read       = read_go;
  assign sram_write      = !read_go && (hold_valid || rx_to_sram);
  assign sram_addr       = read_go ? read_addr : (hold_valid ? hold_addr : write_addr);
  assign sram_write_data = hold_valid ? hold_code : rx_code;

  sram_256x48 u_sram (
    .clk        (clk),
    .read       (sram_read),
    .write      (sram_write),
    .addr       (sram_addr),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // Store pointers and read pipeline
  // The held write is used only in the cycle after it is taken, so its
  // address and code load in every cycle and need no enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int v = 0; v < NUM_VC; v++) begin
        sram_rd_ptr[v] <= 8'(v * VC_DEPTH);
        sram_wr_ptr[v] <= 8'(v * VC_DEPTH);
      end
      write_first <= '1;
      read_last   <= '0;
      read1_valid <= 1'b0;
      read1_vc    <= '0;
      read2_valid <= 1'b0;
      read2_vc    <= '0;
      hold_valid  <= 1'b0;
      hold_addr   <= '0;
      hold_code   <= '0;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        if (push_sram[v]) begin
          sram_wr_ptr[v] <= region_next(sram_wr_ptr[v], v);
        end
        if (read_go && read_vc == VC_BITS'(v)) begin
          sram_rd_ptr[v] <= region_next(sram_rd_ptr[v], v);
        end
        if (rx_vc_hot[v]) begin
          write_first[v] <= rx_end;
        end
      end
      if (read_go) begin
        read_last <= read_vc;
      end
      read1_valid <= read_go;
      read1_vc    <= read_vc;
      read2_valid <= read1_valid;
      read2_vc    <= read1_vc;
      hold_valid  <= read_go && rx_to_sram;
      hold_addr   <= write_addr;
      hold_code   <= rx_code;
    end
  end

  // Correction
  logic [40:0]          read_fixed;
  logic                 read_corrected;
  logic                 read_uncorrectable;
  logic [WORD_BITS-1:0] read_word;
  logic [NUM_VC-1:0]    append;

  secded_dec u_decoder (
    .code          (sram_read_data),
    .data          (read_fixed),
    .corrected     (read_corrected),
    .uncorrectable (read_uncorrectable)
  );

  assign read_word = read_fixed[WORD_BITS-1:0];

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      append[v] = read2_valid && read2_vc == VC_BITS'(v);
    end
  end

  // ----------------------------------------------------------------------
  // Head buffers
  // ----------------------------------------------------------------------

  // Entry bit WORD_BITS is the end mark, taken from the byte flags.
  logic [WORD_BITS:0] head_entry [NUM_VC][HEAD_DEPTH];
  logic [WORD_BITS:0] entry_data [NUM_VC];
  logic [WORD_BITS:0] head_word  [NUM_VC];
  logic [NUM_VC-1:0]  head_end;
  logic [NUM_VC-1:0]  head_busy;
  logic [NUM_VC-1:0]  push;
  logic [NUM_VC-1:0]  pop;

  // End marks of the head words in age order, kept beside the entries so
  // that the request logic reads them without the read pointer's select
  logic [HEAD_DEPTH-1:0] head_ends [NUM_VC];

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      push[v]       = push_bypass[v] || append[v];
      entry_data[v] = append[v] ? {|read_word[WORD_BITS-1:32], read_word} : {rx_end, rx_data_q};
      head_word[v]  = head_entry[v][head_rd_ptr[v]];
      head_end[v]   = head_ends[v][0];
      head_busy[v]  = head_count[v] != '0;
    end
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : g_head
    for (genvar e = 0; e < HEAD_DEPTH; e++) begin : g_entry
      logic               entry_clk;
      logic [WORD_BITS:0] entry;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (push[v] && head_wr_ptr[v] == HEAD_BITS'(e)),
        .test_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= entry_data[v];
        end
      end

      assign head_entry[v][e] = entry;
    end
  end

  // A pop can follow from the route result late in the cycle, so both
  // counts are formed from registers and the pop only selects.
  logic [COUNT_BITS-1:0] count_kept   [NUM_VC];
  logic [COUNT_BITS-1:0] count_popped [NUM_VC];

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      count_kept[v]   = head_count[v] + COUNT_BITS'(push[v]);
      count_popped[v] = head_count[v] - COUNT_BITS'(!push[v]);
    end
  end

  logic [HEAD_DEPTH-1:0] ends_kept   [NUM_VC];
  logic [HEAD_DEPTH-1:0] ends_popped [NUM_VC];

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      ends_kept[v]   = head_ends[v];
      ends_popped[v] = head_ends[v] >> 1;
      if (push[v]) begin
        ends_kept[v][head_count[v][HEAD_BITS-1:0]] = entry_data[v][WORD_BITS];
        ends_popped[v][head_count[v][HEAD_BITS-1:0] - HEAD_BITS'(1)] = entry_data[v][WORD_BITS];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int v = 0; v < NUM_VC; v++) begin
        head_ends[v]   <= '0;
        head_count[v]  <= '0;
        head_rd_ptr[v] <= '0;
        head_wr_ptr[v] <= '0;
      end
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        head_count[v] <= pop[v] ? count_popped[v] : count_kept[v];
        head_ends[v]  <= pop[v] ? ends_popped[v] : ends_kept[v];
        if (push[v]) begin
          head_wr_ptr[v] <= head_place(head_wr_ptr[v], HEAD_BITS'(1));
        end
        if (pop[v]) begin
          head_rd_ptr[v] <= head_place(head_rd_ptr[v], HEAD_BITS'(1));
        end
      end
    end
  end

  // Oldest words
  logic [HEAD_DEPTH-1:0] valid_at [NUM_VC];
  logic [HEAD_DEPTH-1:0] end_at   [NUM_VC];

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      for (int k = 0; k < HEAD_DEPTH; k++) begin
        valid_at[v][k] = head_count[v] > COUNT_BITS'(k);
        end_at[v][k]   = head_ends[v][k];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Route lookup
  // ----------------------------------------------------------------------

  route_state_t         route_state  [NUM_VC];
  logic [PORT_BITS-1:0] route_target [NUM_VC];

  // Kept route of the last table reply of each VC
  logic [NUM_VC-1:0]    kept_valid;
  logic [7:0]           kept_address [NUM_VC];
  logic [PORT_BITS-1:0] kept_target  [NUM_VC];
  logic                 table_written;

  // Route queue, entry 0 oldest. The head packet's entry is removed when
  // its route is applied, so entry 0 belongs to the next packet to start.
  logic [QUEUE_DEPTH-1:0]                entry_valid    [NUM_VC];
  logic [QUEUE_DEPTH-1:0]                entry_filled   [NUM_VC];
  logic [QUEUE_DEPTH-1:0]                entry_routable [NUM_VC];
  logic [QUEUE_DEPTH-1:0]                entry_delete   [NUM_VC];
  logic [QUEUE_DEPTH-1:0][PORT_BITS-1:0] entry_target   [NUM_VC];
  logic [UNQUEUED_BITS-1:0]              unqueued       [NUM_VC];

  // Lookups deferred for the slot
  logic [1:0]         deferred_count;
  logic [VC_BITS-1:0] deferred_vc      [2];
  logic [7:0]         deferred_address [2];

  // Headers in the rx register
  // A header takes an entry only behind packets that all have one, so the
  // store holds the head packet, then the packets with entries, then the
  // packets counted in unqueued. A header that repeats the kept address
  // fills its entry at once, but only behind a packet of its own VC, so a
  // header at an idle VC keeps the latency of a lookup.
  logic [NUM_VC-1:0] vc_active;
  logic [NUM_VC-1:0] rx_header;
  logic [NUM_VC-1:0] rx_copy;
  logic [NUM_VC-1:0] rx_fits;
  logic [NUM_VC-1:0] rx_queued;
  logic              rx_first;
  logic              rx_lookup;
  logic              deferred_room;
  logic              slot_free;
  logic              head_any;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      vc_active[v] = route_state[v] != ROUTE_IDLE || head_busy[v] || !sram_empty[v] || in_flight[v];
      rx_header[v] = rx_vc_hot[v] && write_first[v];
      rx_copy[v]   = vc_active[v] && kept_valid[v] && !table_written && rx_data_q[7:0] == kept_address[v]
                     && st_enable_q[kept_target[v]];
      rx_fits[v]   = rx_header[v] && unqueued[v] == '0 && !entry_valid[v][QUEUE_DEPTH-1];
    end
  end

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      rx_queued[v] = rx_fits[v] && (rx_copy[v] || deferred_room || (rx_first && rx_vc_q == VC_BITS'(v)));
    end
  end

  assign rx_lookup = (rx_queued & ~rx_copy) != '0;

  // Head lookups, for packets without an entry
  // A VC at its header looks it up when no entry is queued for it. While
  // the head packet has its route, the oldest packet without an entry
  // takes the next entry as soon as its header is in the head buffer. A
  // path address of an enabled output fills the entry at once from the
  // header, because a result from the delay line would come too late for
  // one-word packets to keep half rate in a VC that their source refills
  // as fast as it drains. Any other address is looked up, so unroutable
  // packets are still counted at their result. The header is found in the
  // head buffer one cycle ahead, from registers, and the start checks the
  // VC's state of its own cycle. With the head packet routed in both
  // cycles, the packet found stays the oldest without an entry until such
  // a start, so a VC that has just started one waits a cycle for the next.
  // A VC at its header counts its own entry among the queued ones, so none
  // is found there.
  logic [NUM_VC-1:0]  route_needed;
  logic [NUM_VC-1:0]  next_found;
  logic [NUM_VC-1:0]  next_found_q;
  logic [NUM_VC-1:0]  next_needed;
  logic [7:0]         next_header  [NUM_VC];
  logic [7:0]         next_address [NUM_VC];
  logic [NUM_VC-1:0]  next_started_q;
  logic [VC_BITS-1:0] head_vc;
  logic [VC_BITS-1:0] lookup_last;
  logic [NUM_VC-1:0]  deferred_of;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      logic [2:0]            queued;
      logic [2:0]            ends;
      logic [HEAD_BITS-1:0]  index;
      logic                  found;

      queued = '0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        queued = queued + 3'(entry_valid[v][e]);
      end
      deferred_of[v] = (deferred_count != 2'd0 && deferred_vc[0] == VC_BITS'(v))
                       || (deferred_count == 2'd2 && deferred_vc[1] == VC_BITS'(v));

      // Word k heads the packet after the head packet and the queued ones
      ends  = '0;
      found = 1'b0;
      index = '0;
      for (int k = 1; k < HEAD_DEPTH; k++) begin
        ends = ends + 3'(end_at[v][k-1]);
        if (!found && valid_at[v][k] && end_at[v][k-1] && ends == queued + 3'd1) begin
          found = 1'b1;
          index = HEAD_BITS'(k);
        end
      end
      next_header[v] = head_entry[v][head_place(head_rd_ptr[v], index)][7:0];
      next_found[v]  = found && (route_state[v] == ROUTE_SEND || route_state[v] == ROUTE_DISCARD);

      route_needed[v] = route_state[v] == ROUTE_IDLE && head_busy[v] && !entry_valid[v][0] && unqueued[v] != '0;
      next_needed[v]  = next_found_q[v] && !next_started_q[v]
                        && (route_state[v] == ROUTE_SEND || route_state[v] == ROUTE_DISCARD)
                        && unqueued[v] != '0 && !entry_valid[v][QUEUE_DEPTH-1] && !deferred_of[v];
    end
  end

  in_port_round_robin #(
    .WIDTH      (NUM_VC),
    .INDEX_BITS (VC_BITS)
  ) u_lookup_choice (
    .request (route_needed),
    .last    (lookup_last),
    .any     (head_any),
    .winner  (head_vc)
  );

  // Lookup start
  // A table lookup holds the slot until its reply. Path and unused
  // addresses take the delay line below, which matches the table's round
  // trip, and may start while the slot holds a lookup of the other VC. A
  // lookup can pass a waiting lookup of the other VC, never one of its own,
  // so the results of each VC keep packet order.
  logic               lookup_start;
  logic               start_head;
  logic               start_next;
  logic               start_first;
  logic               start_second;
  logic               start_deferred;
  logic               start_rx;
  logic               deferred_push;
  logic [VC_BITS-1:0] lookup_vc;
  logic [7:0]         lookup_address;
  logic               lookup_logical;
  logic               lookup_path;
  logic               line_start;

  // Slot reply and path delay line
  logic                 lk_head;
  logic [2:0]           path_valid;
  logic [2:0]           path_hit;
  logic [2:0]           path_head;
  logic [PORT_BITS-1:0] path_port [3];
  logic [VC_BITS-1:0]   path_vc   [3];
  logic                 table_reply;
  logic                 path_stall;
  logic                 path_result;

  // A table reply takes the result cycle from the line, since its field
  // arrives late and cannot be held cheaply. The line then stands for a
  // cycle and takes no new path lookup.
  assign table_reply = lk_valid && lk_rsp_valid;
  assign path_stall  = path_valid[2] && table_reply;
  assign path_result = path_valid[2] && !table_reply;

  // Start rules per VC
  // A table lookup started while the line stands can reply in the cycle in
  // which the result held in stage 0 leaves the line, and would go first.
  // It waits a cycle when that result is of its own VC.
  logic [NUM_VC-1:0] path_open;
  logic [NUM_VC-1:0] table_open;

  assign slot_free = !lk_valid || lk_rsp_valid;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      path_open[v]  = !path_stall && (slot_free || lk_vc != VC_BITS'(v));
      table_open[v] = slot_free && !(path_stall && path_valid[0] && path_vc[0] == VC_BITS'(v));
    end
  end

  // Candidates
  // A path or unused address in the rx register comes first, since it
  // needs no table cycle and a path header must not wait for the port's
  // table lookups. Then come the head lookup, the deferred lookups, oldest
  // first, a logical rx header, and last a lookup of a header behind the
  // head packet, so that none delays a lone header of the other VC.
  logic [7:0]         head_address;
  logic [2:0]         candidate;
  logic [VC_BITS-1:0] candidate_vc      [3];
  logic [7:0]         candidate_address [3];
  logic [2:0]         candidate_go;
  logic               rx_behind;
  logic               rx_go;
  logic               next_go;
  logic [VC_BITS-1:0] next_vc;
  logic [NUM_VC-1:0]  next_direct;
  logic [NUM_VC-1:0]  next_fill;

  // Path headers behind the head packet that need no lookup
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      next_direct[v] = next_address[v] >= 8'd1 && next_address[v] <= 8'd8
                       && st_enable_q[PORT_BITS'(next_address[v] - 8'd1)];
      next_fill[v]   = start_next && next_vc == VC_BITS'(v) && next_direct[v];
    end
  end

  always_comb begin
    head_address = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (head_vc == VC_BITS'(v)) begin
        head_address = head_word[v][7:0];
      end
    end
    next_go = 1'b0;
    next_vc = '0;
    for (int v = NUM_VC - 1; v >= 0; v--) begin
      if (next_needed[v] && (next_address[v] >= 8'd32 ? table_open[v] : next_direct[v] || path_open[v])) begin
        next_go = 1'b1;
        next_vc = VC_BITS'(v);
      end
    end
  end

  assign candidate         = {deferred_count == 2'd2, deferred_count != 2'd0, head_any};
  assign candidate_vc      = '{head_vc, deferred_vc[0], deferred_vc[1]};
  assign candidate_address = '{head_address, deferred_address[0], deferred_address[1]};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      candidate_go[k] = 1'b0;
      for (int v = 0; v < NUM_VC; v++) begin
        if (candidate_vc[k] == VC_BITS'(v)) begin
          candidate_go[k] = candidate[k] && (candidate_address[k] >= 8'd32 ? table_open[v] : path_open[v]);
        end
      end
    end
    if (deferred_vc[1] == deferred_vc[0]) begin
      candidate_go[2] = 1'b0;
    end
  end

  assign rx_behind = (deferred_count != 2'd0 && deferred_vc[0] == rx_vc_q)
                     || (deferred_count == 2'd2 && deferred_vc[1] == rx_vc_q);

  // A path header that starts first needs no deferred place, so rx_first
  // is formed without the queue decision, which depends on the deferred
  // starts.
  always_comb begin
    rx_first = 1'b0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (rx_vc_q == VC_BITS'(v)) begin
        rx_first = rx_fits[v] && !rx_copy[v] && !rx_behind && rx_data_q[7:0] < 8'd32 && path_open[v];
      end
    end
  end

  always_comb begin
    rx_go = 1'b0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (rx_vc_q == VC_BITS'(v)) begin
        rx_go = rx_lookup && !rx_behind && (rx_data_q[7:0] >= 8'd32 ? table_open[v] : path_open[v]);
      end
    end
  end

  // One start a cycle, by precedence
  assign start_head     = !rx_first && candidate_go[0];
  assign start_first    = !rx_first && !candidate_go[0] && candidate_go[1];
  assign start_second   = !rx_first && !candidate_go[0] && !candidate_go[1] && candidate_go[2];
  assign start_deferred = start_first || start_second;
  assign start_rx       = rx_go && (rx_first || candidate_go == '0);
  assign start_next     = candidate_go == '0 && !rx_go && next_go;
  assign lookup_start   = start_head || start_deferred || start_rx || start_next;
  assign deferred_push  = rx_lookup && !start_rx;
  assign deferred_room  = deferred_count != 2'd2 || start_deferred;

  always_comb begin
    lookup_vc      = rx_vc_q;
    lookup_address = rx_data_q[7:0];
    if (start_head) begin
      lookup_vc      = head_vc;
      lookup_address = head_address;
    end else if (start_first) begin
      lookup_vc      = deferred_vc[0];
      lookup_address = deferred_address[0];
    end else if (start_second) begin
      lookup_vc      = deferred_vc[1];
      lookup_address = deferred_address[1];
    end else if (start_next) begin
      lookup_vc      = next_vc;
      lookup_address = next_address[next_vc];
    end
  end

  // Header found behind the head packet, for the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_found_q   <= '0;
      next_started_q <= '0;
      for (int v = 0; v < NUM_VC; v++) begin
        next_address[v] <= '0;
      end
    end else begin
      next_found_q <= next_found;
      for (int v = 0; v < NUM_VC; v++) begin
        next_address[v]   <= next_header[v];
        next_started_q[v] <= start_next && next_vc == VC_BITS'(v);
      end
    end
  end

  assign lookup_logical = lookup_address >= 8'd32;
  assign lookup_path    = lookup_address >= 8'd1 && lookup_address <= 8'd8;
  assign line_start     = lookup_start && !lookup_logical && next_fill == '0;

  // Slot, deferred lookups and the path delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_valid       <= 1'b0;
      lk_addr        <= '0;
      lk_vc          <= '0;
      lk_head        <= 1'b0;
      lookup_last    <= '0;
      deferred_count <= '0;
      for (int slot = 0; slot < 2; slot++) begin
        deferred_vc[slot]      <= '0;
        deferred_address[slot] <= '0;
      end
      path_valid <= '0;
      path_hit   <= '0;
      path_head  <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        path_port[stage] <= '0;
        path_vc[stage]   <= '0;
      end
    end else begin
      if (lookup_start && lookup_logical) begin
        lk_valid <= 1'b1;
        lk_addr  <= lookup_address;
        lk_vc    <= lookup_vc;
        lk_head  <= start_head;
      end else if (lk_rsp_valid) begin
        lk_valid <= 1'b0;
      end
      if (start_head) begin
        lookup_last <= lookup_vc;
      end

      if (start_first) begin
        deferred_vc[0]      <= deferred_vc[1];
        deferred_address[0] <= deferred_address[1];
      end
      if (deferred_push && deferred_count - 2'(start_deferred) == 2'd0) begin
        deferred_vc[0]      <= rx_vc_q;
        deferred_address[0] <= rx_data_q[7:0];
      end else if (deferred_push) begin
        deferred_vc[1]      <= rx_vc_q;
        deferred_address[1] <= rx_data_q[7:0];
      end
      deferred_count <= deferred_count + 2'(deferred_push) - 2'(start_deferred);

      if (!path_stall) begin
        path_valid[0] <= line_start;
        path_hit[0]   <= lookup_path;
        path_head[0]  <= start_head;
        path_port[0]  <= PORT_BITS'(lookup_address - 8'd1);
        path_vc[0]    <= lookup_vc;
        for (int stage = 1; stage < 3; stage++) begin
          path_valid[stage] <= path_valid[stage-1];
          path_hit[stage]   <= path_hit[stage-1];
          path_head[stage]  <= path_head[stage-1];
          path_port[stage]  <= path_port[stage-1];
          path_vc[stage]    <= path_vc[stage-1];
        end
      end
    end
  end

  // Route result
  logic                 result_valid;
  logic                 result_head;
  logic [VC_BITS-1:0]   result_vc;
  logic [NUM_PORTS-1:0] result_mask;
  logic                 result_delete;
  logic [NUM_PORTS-1:0] result_hot;
  logic [PORT_BITS-1:0] result_port;
  logic                 result_routable;
  logic [NUM_VC-1:0]    result_vc_hot;
  logic [NUM_PORTS-1:0] result_usable_at;
  logic                 result_takeable;
  logic                 reply_fill;
  logic [VC_BITS-1:0]   reply_vc;

  // The table field arrives late in the cycle. Only the lowest-bit search
  // and a few gates lie between it and the route and request registers.
  assign result_valid  = path_valid[2] || (lk_valid && lk_rsp_valid);
  assign result_head   = path_result ? path_head[2] : lk_head;
  assign result_vc     = path_result ? path_vc[2] : lk_vc;
  assign result_mask   = path_result ? (NUM_PORTS'(path_hit[2]) << path_port[2]) : lk_rsp_field[7:0];
  assign result_delete = path_result || lk_rsp_field[8];

  always_comb begin
    logic found;
    found       = 1'b0;
    result_hot  = '0;
    result_port = '0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (result_mask[o] && !found) begin
        result_hot[o] = 1'b1;
        result_port   = PORT_BITS'(o);
        found         = 1'b1;
      end
    end
  end

  // A result is applied at once to a head lookup, and to the oldest entry
  // of a VC that waits at its header with that entry still empty. Any
  // other result goes to the reply register and fills its entry from there.
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      result_usable_at[o] = 1'b0;
      for (int v = 0; v < NUM_VC; v++) begin
        if (path_result ? path_vc[2] == VC_BITS'(v) : lk_vc == VC_BITS'(v)) begin
          result_usable_at[o] = usable[o][v];
        end
      end
    end
    for (int v = 0; v < NUM_VC; v++) begin
      logic waiting;
      waiting          = route_state[v] == ROUTE_IDLE && head_busy[v] && entry_valid[v][0] && !entry_filled[v][0]
                         && !(reply_fill && reply_vc == VC_BITS'(v));
      result_vc_hot[v] = result_valid && result_vc == VC_BITS'(v) && (result_head || waiting);
    end
  end

  assign result_routable = |(result_hot & st_enable_q);
  assign result_takeable = |(result_hot & st_enable_q & result_usable_at);

  // Reply register
  logic                 reply_valid;
  logic [NUM_PORTS-1:0] reply_mask;
  logic                 reply_routable;
  logic                 reply_delete;
  logic                 reply_plain;
  logic [7:0]           reply_address;
  logic [PORT_BITS-1:0] reply_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid    <= 1'b0;
      reply_fill     <= 1'b0;
      reply_vc       <= '0;
      reply_mask     <= '0;
      reply_routable <= 1'b0;
      reply_delete   <= 1'b0;
      reply_plain    <= 1'b0;
      reply_address  <= '0;
    end else begin
      reply_valid    <= result_valid;
      reply_fill     <= result_valid && result_vc_hot == '0;
      reply_vc       <= result_vc;
      reply_mask     <= result_mask;
      reply_routable <= result_routable;
      reply_delete   <= result_delete;
      reply_plain    <= !result_delete && !lk_rsp_field[9];
      reply_address  <= lk_addr;
    end
  end

  always_comb begin
    reply_port = '0;
    for (int o = NUM_PORTS - 1; o >= 0; o--) begin
      if (reply_mask[o]) begin
        reply_port = PORT_BITS'(o);
      end
    end
  end

  // Kept route
  // A table row write clears the kept routes of the ports that the table
  // serves. The clear comes two cycles after the SRAM write and wins over
  // the reply register of the last lookup that read the old row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid    <= '0;
      table_written <= 1'b0;
      for (int v = 0; v < NUM_VC; v++) begin
        kept_address[v] <= '0;
        kept_target[v]  <= '0;
      end
    end else begin
      table_written <= lk_flush;
      for (int v = 0; v < NUM_VC; v++) begin
        if (table_written) begin
          kept_valid[v] <= 1'b0;
        end else if (reply_valid && reply_vc == VC_BITS'(v)) begin
          kept_valid[v] <= reply_plain && reply_mask != '0;
        end
        if (reply_valid && reply_vc == VC_BITS'(v)) begin
          kept_address[v] <= reply_address;
          kept_target[v]  <= reply_port;
        end
      end
    end
  end

  // Start from the queue
  // An entry's route is judged with the output enables of the cycle in
  // which it is applied, not those of its lookup. entry_on is the status
  // vector's enable of the oldest entry's output, registered here from
  // the entry's next value, so that it is this port's own register; the
  // eight ports' copies of st_enable_q are one register after synthesis.
  logic [NUM_VC-1:0]    entry_apply;
  logic [NUM_VC-1:0]    entry_live;
  logic [NUM_VC-1:0]    entry_on;
  logic [1:0]           entry_plain [NUM_VC];

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      entry_apply[v] = route_state[v] == ROUTE_IDLE && head_busy[v] && entry_valid[v][0] && entry_filled[v][0];
      entry_live[v]  = entry_routable[v][0] && entry_on[v];
      for (int e = 0; e < 2; e++) begin
        entry_plain[v][e] = entry_valid[v][e] && entry_filled[v][e] && entry_routable[v][e];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Removal from the head buffers
  // ----------------------------------------------------------------------

  logic [NUM_VC-1:0] delete_pop;
  logic [NUM_VC-1:0] discard_pop;
  logic [NUM_VC-1:0] pop_end;
  logic [NUM_VC-1:0] sent_any;
  logic [NUM_VC-1:0] delete_due;
  logic [NUM_VC-1:0] drop_now;

  // A discard waits while a grant of the same VC is being served, so the
  // granted word leaves before the rest of the packet is dropped. A header
  // with the deletion bit is removed when its route is applied even if the
  // packet turns out unroutable, since the discard would remove it next,
  // so the late port search stays out of the pop.
  // A packet that continues behind an end word with the deletion bit has
  // its header removed once it is at the head (delete_due).
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      drop_now[v]    = delete_due[v] && head_busy[v] && !head_end[v];
      delete_pop[v]  = ((result_vc_hot[v] && result_delete) || (entry_apply[v] && entry_delete[v][0])) && !head_end[v]
                       || drop_now[v];
      discard_pop[v] = route_state[v] == ROUTE_DISCARD && head_busy[v] && !grant_pop[v];
      pop[v]         = grant_pop[v] || discard_pop[v] || delete_pop[v];
      pop_end[v]     = pop[v] && head_end[v];
    end
  end

  // Route state
  // When the end word of a packet is granted, the next packet continues
  // at once if its entry is filled with a route that is not a discard and
  // its output is enabled, whichever output that is, or if its header is
  // already in a request. A word granted by commitment (committed, and
  // committed_end when it ends the packet) counts as granted, and the
  // packet is not discarded before that grant arrives if its output is
  // disabled meanwhile. Any other packet starts from its entry or a head
  // lookup.
  logic [1:0]        entry_same    [NUM_VC];
  logic [1:0]        entry_follows [NUM_VC];
  logic [NUM_VC-1:0] next_ok;
  logic [NUM_VC-1:0] continue_now;
  logic [NUM_VC-1:0] next_taken;
  logic [NUM_VC-1:0] next_asked;
  logic [NUM_VC-1:0] next_held;
  logic [NUM_VC-1:0] committed_end;
  logic [NUM_VC-1:0] fresh;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      entry_same[v][0]    = entry_plain[v][0] && entry_target[v][0] == route_target[v];
      entry_same[v][1]    = entry_plain[v][1] && entry_target[v][1] == entry_target[v][0];
      entry_follows[v][0] = entry_same[v][0] && !entry_delete[v][0];
      entry_follows[v][1] = entry_same[v][1] && !entry_delete[v][1];
      next_ok[v]          = entry_plain[v][0] && entry_on[v];
      next_held[v]        = next_taken[v] || next_asked[v];
      continue_now[v]     = route_state[v] == ROUTE_SEND && (next_held[v] || next_ok[v]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int v = 0; v < NUM_VC; v++) begin
        route_state[v]  <= ROUTE_IDLE;
        route_target[v] <= '0;
      end
      sent_any      <= '0;
      fresh         <= '0;
      committed     <= '0;
      committed_end <= '0;
      delete_due    <= '0;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        if (pop_end[v]) begin
          route_state[v] <= continue_now[v] ? ROUTE_SEND : ROUTE_IDLE;
          if (continue_now[v]) begin
            route_target[v] <= entry_target[v][0];
          end
        end else if (result_vc_hot[v]) begin
          route_state[v]  <= result_routable ? ROUTE_SEND : ROUTE_DISCARD;
          route_target[v] <= result_port;
        end else if (entry_apply[v]) begin
          route_state[v]  <= entry_live[v] ? ROUTE_SEND : ROUTE_DISCARD;
          route_target[v] <= entry_target[v][0];
        end else if (route_state[v] == ROUTE_SEND && !st_enable_q[route_target[v]] && !committed[v]) begin
          route_state[v] <= ROUTE_DISCARD;
        end else if (start_head && lookup_vc == VC_BITS'(v)) begin
          route_state[v] <= ROUTE_WAIT;
        end
        if (pop_end[v]) begin
          sent_any[v] <= 1'b0;
        end else if (grant_pop[v]) begin
          sent_any[v] <= 1'b1;
        end

        // A packet that starts at an idle VC, from a result or its entry
        if (pop_end[v] || grant_pop[v]) begin
          fresh[v] <= 1'b0;
        end else if (result_vc_hot[v] || entry_apply[v]) begin
          fresh[v] <= 1'b1;
        end
        if (grant_pop[v]) begin
          committed[v]     <= promised_now[v];
          committed_end[v] <= promised_end_now[v];
        end
        if (pop_end[v]) begin
          delete_due[v] <= continue_now[v] && entry_delete[v][0];
        end else if (head_busy[v]) begin
          delete_due[v] <= 1'b0;
        end
      end
    end
  end

  // Route queue update
  logic [NUM_VC-1:0]                     entry_pop;
  logic [QUEUE_DEPTH-1:0]                fill_at             [NUM_VC];
  logic [QUEUE_DEPTH-1:0]                entry_valid_next    [NUM_VC];
  logic [QUEUE_DEPTH-1:0]                entry_filled_next   [NUM_VC];
  logic [QUEUE_DEPTH-1:0]                entry_routable_next [NUM_VC];
  logic [QUEUE_DEPTH-1:0]                entry_delete_next   [NUM_VC];
  logic [QUEUE_DEPTH-1:0][PORT_BITS-1:0] entry_target_next   [NUM_VC];

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      logic                                  found;
      logic [QUEUE_DEPTH-1:0]                valid_moved;
      logic [QUEUE_DEPTH-1:0]                filled_moved;
      logic [QUEUE_DEPTH-1:0]                routable_moved;
      logic [QUEUE_DEPTH-1:0]                delete_moved;
      logic [QUEUE_DEPTH-1:0][PORT_BITS-1:0] target_moved;
      logic [QUEUE_DEPTH-1:0]                fill_moved;
      logic [QUEUE_DEPTH-1:0]                take_at;
      logic                                  next_take;
      logic                                  take_filled;
      logic [PORT_BITS-1:0]                  take_target;

      entry_pop[v] = entry_apply[v] || (result_vc_hot[v] && !result_head) || (pop_end[v] && continue_now[v]);

      found = 1'b0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        fill_at[v][e] = reply_fill && reply_vc == VC_BITS'(v) && entry_valid[v][e] && !entry_filled[v][e] && !found;
        found         = found || (entry_valid[v][e] && !entry_filled[v][e]);
      end

      valid_moved    = entry_pop[v] ? entry_valid[v] >> 1 : entry_valid[v];
      filled_moved   = entry_pop[v] ? entry_filled[v] >> 1 : entry_filled[v];
      routable_moved = entry_pop[v] ? entry_routable[v] >> 1 : entry_routable[v];
      delete_moved   = entry_pop[v] ? entry_delete[v] >> 1 : entry_delete[v];
      target_moved   = entry_pop[v] ? entry_target[v] >> PORT_BITS : entry_target[v];
      fill_moved     = entry_pop[v] ? fill_at[v] >> 1 : fill_at[v];
      next_take      = start_next && next_vc == VC_BITS'(v);
      take_at        = rx_queued[v] || next_take ? ~valid_moved & {valid_moved[QUEUE_DEPTH-2:0], 1'b1} : '0;
      take_filled    = (rx_queued[v] && rx_copy[v]) || next_fill[v];
      take_target    = next_fill[v] ? PORT_BITS'(next_address[v] - 8'd1) : kept_target[v];

      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        entry_valid_next[v][e]    = valid_moved[e] || take_at[e];
        entry_filled_next[v][e]   = take_at[e] ? take_filled : filled_moved[e] || fill_moved[e];
        entry_routable_next[v][e] = take_at[e] || (fill_moved[e] ? reply_routable : routable_moved[e]);
        entry_delete_next[v][e]   = take_at[e] ? next_fill[v] : (fill_moved[e] ? reply_delete : delete_moved[e]);
        entry_target_next[v][e]   = take_at[e] ? take_target : (fill_moved[e] ? reply_port : target_moved[e]);
      end
    end
  end

  // The header's queue decision and the head lookup start come late in
  // the cycle, through the status of other columns, so both counts are
  // formed from the register and the late terms only select.
  logic [UNQUEUED_BITS-1:0] unqueued_next [NUM_VC];

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      logic counted;
      logic started;
      counted = rx_header[v] && !rx_queued[v];
      started = (start_head && head_vc == VC_BITS'(v)) || (start_next && next_vc == VC_BITS'(v));
      if (counted && !started) begin
        unqueued_next[v] = unqueued[v] + 1'b1;
      end else if (started && !counted) begin
        unqueued_next[v] = unqueued[v] - 1'b1;
      end else begin
        unqueued_next[v] = unqueued[v];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int v = 0; v < NUM_VC; v++) begin
        entry_valid[v]    <= '0;
        entry_filled[v]   <= '0;
        entry_routable[v] <= '0;
        entry_delete[v]   <= '0;
        entry_target[v]   <= '0;
        entry_on[v]       <= 1'b0;
        unqueued[v]       <= '0;
      end
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        entry_valid[v]    <= entry_valid_next[v];
        entry_filled[v]   <= entry_filled_next[v];
        entry_routable[v] <= entry_routable_next[v];
        entry_delete[v]   <= entry_delete_next[v];
        entry_target[v]   <= entry_target_next[v];
        entry_on[v]       <= st_enable[entry_target_next[v][0]];
        unqueued[v]       <= unqueued_next[v];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Target choice and request
  // ----------------------------------------------------------------------

  // The request covers the next two words of each VC that are not yet
  // granted (word 0 and word 1), and whether the word after them ends the
  // packet (tail). Granted words are this cycle's grant and a word
  // granted ahead by commitment, and a deleted header removed now is
  // skipped as well. Once the end of the head packet is granted, word 0
  // belongs to the next packet and names its output, past its header if
  // the header is deleted. Word 1 may be the header of the next packet
  // when that packet continues on the same output and the port has
  // nothing for another output.
  logic [NUM_VC-1:0]    cur_end;
  logic [NUM_VC-1:0]    word_ok;
  logic [NUM_VC-1:0]    word_end;
  logic [NUM_VC-1:0]    word_first;
  logic [NUM_VC-1:0]    second_here;
  logic [NUM_VC-1:0]    second_end;
  logic [NUM_VC-1:0]    tail_end;
  logic [NUM_VC-1:0]    next_same;
  logic [NUM_VC-1:0]    channel_ready;
  logic [NUM_VC-1:0]    channel_wait;
  logic [NUM_VC-1:0]    channel_kept;
  logic [NUM_VC-1:0]    channel_full;
  logic [NUM_VC-1:0]    channel_fresh;
  logic [NUM_VC-1:0]    others_busy;
  logic [1:0]           count_left  [NUM_VC];
  logic [1:0]           end_left    [NUM_VC];
  logic [1:0]           first_left  [NUM_VC];
  logic [NUM_VC-1:0]    tail_left;

  function automatic logic word_at(input logic [HEAD_DEPTH-1:0] words, input logic [2:0] index);
    word_at = index < 3'(HEAD_DEPTH) && words[index];
  endfunction

  // A channel whose packet end is granted and whose next header is not yet
  // requested keeps no target (channel_kept), so the port chooses its next
  // target by round robin at every packet boundary. Both outputs that a
  // VC can name are looked at in parallel from registers, and the head
  // words with and without a deleted header are read side by side, so
  // the packet end only selects.
  logic [PORT_BITS-1:0] channel_target [NUM_VC];
  logic [NUM_VC-1:0]    same_target    [NUM_VC];
  logic [NUM_VC-1:0]    end_promised;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      logic                 promised_end;
      logic                 own_send;
      logic                 skip_header;
      logic [2:0]           first;
      logic [3:0]           valid_from;
      logic [3:0]           end_from;
      logic                 usable_here;
      logic                 open_here;
      logic                 enabled_here;
      logic [1:0]           same_entry;

      promised_end   = grant_pop[v] ? promised_end_now[v] : committed_end[v];
      end_promised[v] = promised_end;
      first          = {1'b0, promised_now[v], (grant_pop[v] && !promised_now[v]) || (committed[v] && !grant_pop[v]) || drop_now[v]};
      for (int k = 0; k < 4; k++) begin
        valid_from[k] = word_at(valid_at[v], first + 3'(k));
        end_from[k]   = word_at(end_at[v], first + 3'(k));
      end
      cur_end[v]     = (grant_pop[v] && head_end[v]) || promised_end;
      channel_target[v] = cur_end[v] ? entry_target[v][0] : route_target[v];
      usable_here    = cur_end[v] ? usable[entry_target[v][0]][v] : usable[route_target[v]][v];
      open_here      = cur_end[v] ? open_q[entry_target[v][0]][v] : open_q[route_target[v]][v];
      enabled_here   = cur_end[v] ? entry_on[v] : st_enable_q[route_target[v]];
      own_send       = route_state[v] == ROUTE_SEND && (!cur_end[v] || next_held[v] || next_ok[v]);
      skip_header    = cur_end[v] && entry_delete[v][0] && valid_from[0] && !end_from[0];

      word_ok[v]     = own_send && (skip_header ? valid_from[1] : valid_from[0]);
      word_end[v]    = skip_header ? end_from[1] : end_from[0];
      second_here[v] = skip_header ? valid_from[2] : valid_from[1];
      second_end[v]  = skip_header ? end_from[2] : end_from[1];
      tail_end[v]    = skip_header ? valid_from[3] && end_from[3] : valid_from[2] && end_from[2];
      word_first[v]  = cur_end[v] || (!grant_pop[v] && !sent_any[v]);
      // A one-word packet keeps its header, whatever its entry's deletion bit.
      same_entry     = cur_end[v] ? {entry_same[v][1], entry_follows[v][1]} : {entry_same[v][0], entry_follows[v][0]};
      next_same[v]   = (same_entry[0] || (same_entry[1] && second_end[v])) && enabled_here;

      channel_ready[v] = word_ok[v] && usable_here;
      channel_wait[v]  = word_ok[v] && word_first[v] && open_here && !usable_here;
      channel_full[v]  = channel_ready[v] && second_here[v] && !word_end[v];
      channel_fresh[v] = channel_ready[v] && fresh[v] && !cur_end[v];
    end

    for (int v = 0; v < NUM_VC; v++) begin
      for (int w = 0; w < NUM_VC; w++) begin
        same_target[v][w] = channel_target[v] == channel_target[w];
      end
    end

    // A word that the arbiter sees in its next slot without a commitment
    // (offered) and that is the channel's last one in the head buffer or
    // ends its packet keeps no target, so the port can move to another
    // output without an idle slot. Unless the arbiter grants it there,
    // the word is requested again later. A grant that leaves the next
    // slot with no word of the channel (spent) keeps no target either,
    // since a channel fed slower than its output would otherwise hold it
    // while another output has a backlog. At a packet end the channel
    // keeps the target for its next packet on the same output when it
    // holds two words and no channel for another output does (full), so
    // the port does not move to a channel that can fill only every second
    // slot.
    for (int v = 0; v < NUM_VC; v++) begin
      logic others_full;
      others_full     = (channel_full & ~same_target[v]) != '0;
      channel_kept[v] = channel_ready[v] && (!cur_end[v] || next_held[v] || (channel_full[v] && !others_full))
                        && !spent[v] && !(offered[v] && (offered_end[v] || !second_here[v]));
    end

    for (int v = 0; v < NUM_VC; v++) begin
      logic second_ok;
      others_busy[v] = ((channel_full | channel_wait) & ~same_target[v]) != '0;
      second_ok      = word_ok[v] && second_here[v] && (!word_end[v] || (next_same[v] && !others_busy[v]));
      count_left[v]  = {second_ok, word_ok[v]};
      end_left[v]    = {second_ok && second_end[v], word_ok[v] && word_end[v]};
      first_left[v]  = {second_ok && word_end[v], word_ok[v] && word_first[v]};
      tail_left[v]   = second_ok && !second_end[v] && tail_end[v];
    end
  end

  // A VC whose route is decided now has no grant in flight, so for the
  // fast request only the table's deletion bit shifts its words. The late
  // table field passes through few gates here.
  logic [1:0]        count_routed [NUM_VC];
  logic [1:0]        end_routed   [NUM_VC];
  logic [NUM_VC-1:0] routed_words;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      logic deleted;
      logic here;
      logic ends;
      logic second;

      deleted         = result_delete && !head_end[v];
      here            = deleted ? valid_at[v][1] : valid_at[v][0];
      ends            = deleted ? end_at[v][1] : end_at[v][0];
      second          = here && !ends && (deleted ? valid_at[v][2] : valid_at[v][1]);
      count_routed[v] = {second, here};
      end_routed[v]   = {second && (deleted ? end_at[v][2] : end_at[v][1]), here && ends};
      routed_words[v] = result_vc_hot[v] && here;
    end
  end

  logic                 target_valid;
  logic [PORT_BITS-1:0] target;
  logic [PORT_BITS-1:0] target_last;
  logic [4:0]           target_wait;
  logic [NUM_VC-1:0]    choice_pool;
  logic [NUM_VC-1:0]    choice_win;
  logic                 choice_any;
  logic [PORT_BITS-1:0] choice;
  logic [NUM_VC-1:0]    at_target;
  logic                 target_keep;
  logic                 early_valid;
  logic [PORT_BITS-1:0] early_target;
  logic                 others_pending;
  logic                 fresh_other;
  logic                 fast_take;
  logic                 took_fast;
  logic                 next_valid;
  logic [PORT_BITS-1:0] next_target;

  // Outputs where a first word waits behind another input's lock are
  // chosen like ready ones, so the arbiter sees the waiting word, but such
  // a target is left as soon as any output has a ready channel.
  assign choice_pool = fresh_other ? channel_fresh : channel_ready | channel_wait;
  assign choice_any  = choice_pool != '0;

  // Round robin over the outputs after target_last, worked per VC. The
  // order of the VCs' targets comes from registers, so the late channel
  // state only gates it, and a VC whose target another VC shares matches
  // the winner without a decode of the chosen output.
  always_comb begin
    choice = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      choice_win[v] = choice_pool[v];
      for (int w = 0; w < NUM_VC; w++) begin
        logic v_upper;
        logic w_upper;
        logic ahead;

        v_upper = channel_target[v] > target_last;
        w_upper = channel_target[w] > target_last;
        ahead   = v_upper != w_upper ? v_upper : channel_target[v] < channel_target[w];
        if (w != v && choice_pool[w] && !ahead && !(same_target[v][w] && v < w)) begin
          choice_win[v] = 1'b0;
        end
      end
      if (choice_win[v]) begin
        choice = choice | channel_target[v];
      end
    end
  end

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      at_target[v] = channel_target[v] == target;
    end
  end

  // A new target is requested in the cycle the old one is dropped. The old
  // target's last grant reaches grant_pop three cycles after that cycle at
  // the latest, and the new target's first grant four cycles after at the
  // earliest, so the two never meet, and a committed slot of the old
  // target lapses when the request has moved two cycles before it. A
  // route that arrives now is requested at once, alone, over a kept
  // target too, so a lone header does not wait behind the other VC's
  // packet. For the same reason a packet that started at an idle VC
  // (fresh) takes the target from any other output as soon as its first
  // word is ready, when that word came after its route. A kept target
  // gives way after 16 cycles in which another output has had a ready or
  // waiting channel, grants or not, so a first word that waits behind
  // another input's lock reaches that arbiter and claims the output VC.
  // The table field arrives late, so a route taken at once restarts the
  // wait count and the round robin in the next cycle, from the target
  // register.
  assign others_pending = ((channel_ready | channel_wait) & ~at_target) != '0;
  assign fresh_other  = target_valid && (channel_fresh & at_target) == '0 && (channel_fresh & ~at_target) != '0;
  assign target_keep  = target_valid && !fresh_other
                        && (((channel_kept & at_target) != '0 && !(target_wait == 5'(WAIT_LIMIT) && others_pending))
                            || ((channel_wait & at_target) != '0 && channel_ready == '0));
  assign early_valid  = target_keep || choice_any;
  assign early_target = target_keep ? target : choice;
  assign fast_take    = result_valid && result_takeable && routed_words != '0;
  assign next_valid   = early_valid || fast_take;
  assign next_target  = fast_take ? result_port : (early_valid ? early_target : target);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target       <= '0;
      target_last  <= '0;
      target_wait  <= '0;
      took_fast    <= 1'b0;
    end else begin
      target_valid <= next_valid;
      target       <= next_target;
      took_fast <= fast_take;
      if (took_fast) begin
        target_last <= target;
      end else if (next_valid && !target_keep) begin
        target_last <= next_target;
      end
      if (took_fast || !target_keep || !others_pending) begin
        target_wait <= '0;
      end else if (target_wait != 5'(WAIT_LIMIT)) begin
        target_wait <= target_wait + 5'd1;
      end
    end
  end

  // Request register
  logic [NUM_VC-1:0] bound;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      bound[v] = word_ok[v] && (target_keep ? at_target[v] : (choice_win & same_target[v]) != '0);
    end
  end

  // Next packet on another output
  // When the request holds only one VC and its word 0 ends the packet, the
  // header behind it is also requested from its own output (next_here),
  // which may grant it only two or three cycles after another output has
  // granted this VC. The grant of a one-word packet commits no slot, so
  // the input would otherwise learn of it too late to request the next
  // output in time. No word ahead may be committed, because the
  // other output's grant must be the grant of word 0.
  logic [NUM_VC-1:0]    next_here;
  logic [PORT_BITS-1:0] next_port [NUM_VC];

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      logic entry_ok;
      logic clear;
      logic alone;

      entry_ok = cur_end[v] ? entry_plain[v][1] && (!entry_delete[v][1] || second_end[v])
                            : entry_plain[v][0] && (!entry_delete[v][0] || second_end[v]);
      next_port[v] = cur_end[v] ? entry_target[v][1] : entry_target[v][0];
      clear        = !(grant_pop[v] ? promised_now[v] : committed[v]);
      alone        = (bound & ~(NUM_VC'(1) << v)) == '0;
      next_here[v] = !fast_take && bound[v] && alone && clear && word_end[v] && second_here[v] && !count_left[v][1]
                     && entry_ok && next_port[v] != channel_target[v] && st_enable_q[next_port[v]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid  <= 1'b0;
      req_target <= '0;
      req_count  <= '0;
      req_end    <= '0;
      req_first  <= '0;
      req_tail   <= '0;
      next_taken <= '0;
      next_asked <= '0;
      req_next_valid  <= 1'b0;
      req_next_target <= '0;
      req_next_vc     <= '0;
      req_next_end    <= 1'b0;
      req_next_tail   <= 1'b0;
    end else begin
      req_valid  <= next_valid;
      req_target <= next_target;
      req_next_valid <= next_here != '0;
      for (int v = 0; v < NUM_VC; v++) begin
        if (next_here[v]) begin
          req_next_target <= next_port[v];
          req_next_vc     <= VC_BITS'(v);
          req_next_end    <= second_end[v];
          req_next_tail   <= !second_end[v] && tail_end[v];
        end
      end
      for (int v = 0; v < NUM_VC; v++) begin
        if (fast_take) begin
          req_count[2*v +: 2] <= result_vc_hot[v] ? count_routed[v] : 2'd0;
          req_end[2*v +: 2]   <= result_vc_hot[v] ? end_routed[v] : 2'd0;
          req_first[2*v +: 2] <= {1'b0, routed_words[v]};
          req_tail[v]         <= 1'b0;
        end else begin
          req_count[2*v +: 2] <= bound[v] ? count_left[v] : 2'd0;
          req_end[2*v +: 2]   <= bound[v] ? end_left[v] : 2'd0;
          req_first[2*v +: 2] <= bound[v] ? first_left[v] : 2'd0;
          req_tail[v]         <= bound[v] && tail_left[v];
        end

        // The header of the packet behind the head packet is in a request
        // (next_held): next_asked is this cycle's request of it, which
        // next_taken holds until the head packet ends. Outside a packet
        // end, word 0 is that header only behind a committed end word.
        next_asked[v] <= !fast_take && bound[v] && (first_left[v][1] || (end_promised[v] && first_left[v][0]) || next_here[v]);
        next_taken[v] <= !pop_end[v] && next_held[v];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Crossbar launch
  // ----------------------------------------------------------------------

  logic [WORD_BITS-1:0] grant_word;

  always_comb begin
    grant_word = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (grant_pop[v]) begin
        grant_word = head_word[v][WORD_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xb_valid <= 1'b0;
      xb_data  <= '0;
      xb_vc    <= '0;
    end else begin
      xb_valid <= grant;
      if (grant) begin
        xb_data <= grant_word;
        xb_vc   <= grant_vc;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Credit return
  // ----------------------------------------------------------------------

  // A pop can follow from the table field late in the cycle, so freed
  // words are counted one cycle later, from a register.
  logic [NUM_VC-1:0]       freed;
  logic [PENDING_BITS-1:0] credit_pending [NUM_VC];
  logic [NUM_VC-1:0]       credit_want;
  logic                    credit_any;
  logic [VC_BITS-1:0]      credit_vc;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      credit_want[v] = credit_pending[v] != '0;
    end
  end

  in_port_round_robin #(
    .WIDTH      (NUM_VC),
    .INDEX_BITS (VC_BITS)
  ) u_credit_choice (
    .request (credit_want),
    .last    (rx_credit_vc),
    .any     (credit_any),
    .winner  (credit_vc)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed <= '0;
      for (int v = 0; v < NUM_VC; v++) begin
        credit_pending[v] <= '0;
      end
      rx_credit    <= 1'b0;
      rx_credit_vc <= '0;
    end else begin
      freed <= pop;
      for (int v = 0; v < NUM_VC; v++) begin
        credit_pending[v] <= credit_pending[v] + PENDING_BITS'(freed[v])
                             - PENDING_BITS'(credit_any && credit_vc == VC_BITS'(v));
      end
      rx_credit <= credit_any;
      if (credit_any) begin
        rx_credit_vc <= credit_vc;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Broadcast frames
  // ----------------------------------------------------------------------

  // Slot 0 drives bf_data directly. A pop moves slot 1 down, together with
  // a frame that is half written there.
  logic                   pop_frame;
  logic [2*WORD_BITS-1:0] frame_data [2];
  logic [1:0]             frame_done;
  logic                   frame_open;
  logic                   frame_keep;
  logic                   frame_slot;

  logic [2*WORD_BITS-1:0] frame_data_next [2];
  logic [1:0]             frame_done_next;
  logic                   frame_first;
  logic                   frame_second;
  logic                   frame_accept;
  logic                   open_slot;
  logic                   new_slot;
  logic                   frame_drop;

  assign frame_first  = rx_frame_word && !frame_open;
  assign frame_second = rx_frame_word && frame_open;
  assign open_slot    = frame_slot && !pop_frame;

  always_comb begin
    frame_data_next[0] = pop_frame ? frame_data[1] : frame_data[0];
    frame_data_next[1] = frame_data[1];
    frame_done_next[0] = pop_frame ? frame_done[1] : frame_done[0];
    frame_done_next[1] = pop_frame ? 1'b0 : frame_done[1];
    frame_accept       = !frame_done_next[1];
    new_slot           = frame_done_next[0];
    if (frame_first && frame_accept) begin
      frame_data_next[new_slot][WORD_BITS-1:0] = rx_data_q;
    end
    if (frame_second && frame_keep) begin
      frame_data_next[open_slot][2*WORD_BITS-1:WORD_BITS] = rx_data_q;
      frame_done_next[open_slot]                          = 1'b1;
    end
  end

  assign frame_drop = frame_first && !frame_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_frame     <= 1'b0;
      frame_data[0] <= '0;
      frame_data[1] <= '0;
      frame_done    <= '0;
      frame_open    <= 1'b0;
      frame_keep    <= 1'b0;
      frame_slot    <= 1'b0;
    end else begin
      pop_frame     <= bf_pop;
      frame_data[0] <= frame_data_next[0];
      frame_data[1] <= frame_data_next[1];
      frame_done    <= frame_done_next;
      if (frame_first) begin
        frame_open <= 1'b1;
        frame_keep <= frame_accept;
        frame_slot <= new_slot;
      end else begin
        frame_open <= frame_open && !frame_second;
        frame_slot <= open_slot;
      end
    end
  end

  assign bf_valid = frame_done[0];
  assign bf_data  = frame_data[0];

  // ----------------------------------------------------------------------
  // Registers and counters
  // ----------------------------------------------------------------------

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  cfg_node #(
    .BASE        (REG_BASE),
    .MASK        (16'hFFF0),
    .PASS_WRITES (1'b0)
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
    .reg_ack      (reg_req),
    .reg_rdata    (reg_rdata)
  );

  // Error counters, in register order
  logic [4:0]  count_event;
  logic [15:0] counter [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_event <= '0;
      for (int index = 0; index < 5; index++) begin
        counter[index] <= '0;
      end
    end else begin
      count_event <= {frame_drop,
                      rx_bad_vc,
                      result_valid && !result_routable,
                      read2_valid && read_uncorrectable,
                      read2_valid && read_corrected};
      for (int index = 0; index < 5; index++) begin
        if (reg_req && reg_write && reg_addr[3:0] == 4'(index)) begin
          counter[index] <= '0;
        end else if (count_event[index] && counter[index] != 16'hFFFF) begin
          counter[index] <= counter[index] + 16'd1;
        end
      end
    end
  end

  // Injection masks
  logic inject_low_clk;
  logic inject_high_clk;
  logic inject_low_load;
  logic inject_high_load;

  assign inject_low_load  = reg_req && reg_write && reg_addr[3:0] == REG_INJECT_LO;
  assign inject_high_load = reg_req && reg_write && reg_addr[3:0] == REG_INJECT_HI;

  clock_gate u_inject_low_gate (
    .clk       (clk),
    .enable    (inject_low_load),
    .test_en   (scan_en),
    .gated_clk (inject_low_clk)
  );

  clock_gate u_inject_high_gate (
    .clk       (clk),
    .enable    (inject_high_load),
    .test_en   (scan_en),
    .gated_clk (inject_high_clk)
  );

  // The masks have no reset, so an INJECT_HI write that the bridge
  // launches again after a core reset arms the same mask. Only the arm
  // bit is cleared.
  always_ff @(posedge inject_low_clk) begin
    inject_low <= reg_wdata;
  end

  always_ff @(posedge inject_high_clk) begin
    inject_high <= reg_wdata[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_arm <= 1'b0;
    end else if (inject_high_load) begin
      inject_arm <= reg_wdata[16];
    end else if (rx_to_sram) begin
      inject_arm <= 1'b0;
    end
  end

  // Read data
  always_comb begin
    case (reg_addr[3:0])
      REG_ECC_CORR:   reg_rdata = {16'h0000, counter[0]};
      REG_ECC_UNCORR: reg_rdata = {16'h0000, counter[1]};
      REG_UNROUTABLE: reg_rdata = {16'h0000, counter[2]};
      REG_BAD_VC:     reg_rdata = {16'h0000, counter[3]};
      REG_BCAST_DROP: reg_rdata = {16'h0000, counter[4]};
      REG_INJECT_LO:  reg_rdata = inject_low;
      REG_INJECT_HI:  reg_rdata = {15'h0000, inject_arm, inject_high};
      default:        reg_rdata = '0;
    endcase
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // Words arrive at most every second cycle once ready is high.
  rx_spacing : assert property (@(posedge clk) disable iff (!rst_n) !(rx_valid && rx_valid_q));

  one_grant : assert property (@(posedge clk) disable iff (!rst_n) (grant_hit & (grant_hit - 1'b1)) == '0);

  grant_has_word : assert property (@(posedge clk) disable iff (!rst_n) !grant || (grant_pop & head_busy) != '0);

  route_without_grant : assert property (@(posedge clk) disable iff (!rst_n) (result_vc_hot & grant_pop) == '0);

  // A grant finds its VC routed to send, a continued header included.
  logic [NUM_VC-1:0] sending;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      sending[v] = route_state[v] == ROUTE_SEND;
    end
  end

  grant_sends : assert property (@(posedge clk) disable iff (!rst_n) (grant_pop & ~sending) == '0);

  // A grant that outlives its packet's route would send the next packet's
  // words to the wrong output, so every later grant of a packet must come
  // from the output of its first.
  for (genvar v = 0; v < NUM_VC; v++) begin : g_one_output
    one_output : assert property (@(posedge clk) disable iff (!rst_n)
                                  !grant_pop[v] || !sent_any[v] || grant_from == route_target[v]);
  end

  // A committed word commits only an end word that follows it, and no
  // deleted header is removed in the cycle of a grant.
  commit_single : assert property (@(posedge clk) disable iff (!rst_n)
                                   (grant_pop & committed & promised_now & ~promised_end_now) == '0);

  for (genvar v = 0; v < NUM_VC; v++) begin : g_head_ends
    head_ends_match : assert property (@(posedge clk) disable iff (!rst_n)
                                       !head_busy[v] || head_ends[v][0] == head_word[v][WORD_BITS]);
  end

  drop_alone : assert property (@(posedge clk) disable iff (!rst_n) (grant_pop & drop_now) == '0);

  hold_alone : assert property (@(posedge clk) disable iff (!rst_n) !hold_valid || (!read_go && !rx_to_sram));

  // Route queue
  logic [NUM_VC-1:0] queue_empty;
  logic [NUM_VC-1:0] queue_full;
  logic [NUM_VC-1:0] oldest_filled;
  logic [NUM_VC-1:0] oldest_unfilled;
  logic [NUM_VC-1:0] entry_waits;
  logic [NUM_VC-1:0] reply_here;
  logic [NUM_VC-1:0] head_started;
  logic [NUM_VC-1:0] next_started;
  logic [NUM_VC-1:0] unqueued_zero;
  logic [NUM_VC-1:0] unqueued_full;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      queue_empty[v]     = !entry_valid[v][0];
      queue_full[v]      = entry_valid[v][QUEUE_DEPTH-1];
      oldest_filled[v]   = entry_valid[v][0] && entry_filled[v][0];
      oldest_unfilled[v] = entry_valid[v][0] && !entry_filled[v][0];
      entry_waits[v]     = (entry_valid[v] & ~entry_filled[v]) != '0;
      reply_here[v]      = reply_fill && reply_vc == VC_BITS'(v);
      head_started[v]    = start_head && lookup_vc == VC_BITS'(v);
      next_started[v]    = start_next && lookup_vc == VC_BITS'(v);
      unqueued_zero[v]   = unqueued[v] == '0;
      unqueued_full[v]   = unqueued[v] == '1;
    end
  end

  // Path lookups
  logic path_of_reply;

  always_comb begin
    path_of_reply = 1'b0;
    for (int stage = 0; stage < 3; stage++) begin
      path_of_reply = path_of_reply || (path_valid[stage] && path_vc[stage] == lk_vc);
    end
  end

  // A result held for a table reply goes out alone in the next cycle.
  one_result : assert property (@(posedge clk) disable iff (!rst_n) !(path_stall && $past(path_stall)));

  line_stands : assert property (@(posedge clk) disable iff (!rst_n) !(path_stall && line_start));

  one_start : assert property (@(posedge clk) disable iff (!rst_n)
                               $onehot0({start_head, start_first, start_second, start_rx, start_next}));

  lookup_order : assert property (@(posedge clk) disable iff (!rst_n)
                                  !(start_second && deferred_vc[1] == deferred_vc[0]) && !(start_rx && rx_behind)
                                  && !(line_start && !slot_free && lk_vc == lookup_vc));

  // A path lookup of the replying VC still in the line would have to be
  // older than the reply, so its entry would fill out of order.
  reply_order : assert property (@(posedge clk) disable iff (!rst_n) !(table_reply && path_of_reply));

  // Every route taken from the queue is that of its oldest entry.
  queue_oldest_result : assert property (@(posedge clk) disable iff (!rst_n)
                                         result_head || (result_vc_hot & ~oldest_unfilled) == '0);

  queue_oldest_continue : assert property (@(posedge clk) disable iff (!rst_n)
                                           (pop_end & continue_now & ~oldest_filled) == '0);

  queue_pop_entry : assert property (@(posedge clk) disable iff (!rst_n) (entry_pop & queue_empty) == '0);

  queue_fill_entry : assert property (@(posedge clk) disable iff (!rst_n) (reply_here & ~entry_waits) == '0);

  queue_room : assert property (@(posedge clk) disable iff (!rst_n) (rx_queued & queue_full) == '0);

  head_lookup_alone : assert property (@(posedge clk) disable iff (!rst_n) (head_started & ~queue_empty) == '0);

  unqueued_underflow : assert property (@(posedge clk) disable iff (!rst_n)
                                        ((head_started | next_started) & unqueued_zero) == '0);

  next_lookup_room : assert property (@(posedge clk) disable iff (!rst_n) (next_started & queue_full) == '0);

  unqueued_overflow : assert property (@(posedge clk) disable iff (!rst_n)
                                       (rx_header & ~rx_queued & unqueued_full) == '0);

endmodule
