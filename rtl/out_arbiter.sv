// ----------------------------------------------------------------------
// out_arbiter.sv
// Grant, lock and credit control of one output
// ----------------------------------------------------------------------

module out_arbiter
  import rtr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [NUM_PORTS-1:0]           req_valid,
  input  logic [NUM_PORTS*PORT_BITS-1:0] req_target,
  input  logic [NUM_PORTS*2*NUM_VC-1:0]  req_count,
  input  logic [NUM_PORTS*2*NUM_VC-1:0]  req_end,
  input  logic [NUM_PORTS*2*NUM_VC-1:0]  req_first,
  input  logic [NUM_PORTS*NUM_VC-1:0]    req_tail,
  input  logic [NUM_PORTS-1:0]           req_next_valid,
  input  logic [NUM_PORTS*PORT_BITS-1:0] req_next_target,
  input  logic [NUM_PORTS*VC_BITS-1:0]   req_next_vc,
  input  logic [NUM_PORTS-1:0]           req_next_end,
  input  logic [NUM_PORTS-1:0]           req_next_tail,

  input  logic [NUM_PORTS-1:0]           all_gnt_valid,
  input  logic [NUM_PORTS*PORT_BITS-1:0] all_gnt_port,
  input  logic [NUM_PORTS*VC_BITS-1:0]   all_gnt_vc,

  output logic                           gnt_valid,
  output logic [PORT_BITS-1:0]           gnt_port,
  output logic [VC_BITS-1:0]             gnt_vc,
  output logic                           gnt_commit,

  output logic [NUM_VC-1:0]              st_credit,
  output logic [NUM_VC-1:0]              st_sched,
  output logic [NUM_VC-1:0]              st_locked,
  output logic [NUM_VC*PORT_BITS-1:0]    st_owner,
  output logic                           st_enable,

  input  logic                           tx_credit,
  input  logic [VC_BITS-1:0]             tx_credit_vc,

  input  logic [SLOT_BITS-1:0]           slot,
  input  logic                           bc_req,
  input  logic                           bc_seq,
  output logic                           bc_ack,

  output logic [NUM_PORTS-1:0]           mux_port,
  output logic                           mux_bcast,
  output logic                           mux_eep,
  output logic [VC_BITS-1:0]             mux_vc,

  input  logic                           cc_in_valid,
  input  logic                           cc_in_write,
  input  logic                           cc_in_done,
  input  logic [15:0]                    cc_in_addr,
  input  logic [31:0]                    cc_in_data,

  output logic                           cc_out_valid,
  output logic                           cc_out_write,
  output logic                           cc_out_done,
  output logic [15:0]                    cc_out_addr,
  output logic [31:0]                    cc_out_data
);

  // ----------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------

  function automatic logic [NUM_PORTS-1:0] lowest_port(input logic [NUM_PORTS-1:0] pool);
    logic found;
    found = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      lowest_port[i] = pool[i] && !found;
      found          = found || pool[i];
    end
  endfunction

  function automatic logic [NUM_VC-1:0] lowest_vc(input logic [NUM_VC-1:0] pool);
    logic found;
    found = 1'b0;
    for (int i = 0; i < NUM_VC; i++) begin
      lowest_vc[i] = pool[i] && !found;
      found        = found || pool[i];
    end
  endfunction

  function automatic logic [PORT_BITS-1:0] port_index(input logic [NUM_PORTS-1:0] onehot);
    port_index = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (onehot[i]) begin
        port_index = port_index | PORT_BITS'(i);
      end
    end
  endfunction

  function automatic logic [VC_BITS-1:0] vc_index(input logic [NUM_VC-1:0] onehot);
    vc_index = '0;
    for (int i = 0; i < NUM_VC; i++) begin
      if (onehot[i]) begin
        vc_index = vc_index | VC_BITS'(i);
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [4:0]  reg_offset;

  cfg_node #(
    .BASE (16'(32'h0200 + 32'h0020 * PORT)),
    .MASK (16'hFFE0)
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

  assign reg_offset = reg_addr[4:0];

  // Output enable
  logic enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else if (reg_req && reg_write && reg_offset == 5'd0) begin
      enable <= reg_wdata[0];
    end
  end

  // QOS and schedule banks
  logic [NUM_VC-1:0][1:0]  qos_priority;
  logic [NUM_VC-1:0][3:0]  qos_reserve;
  logic [NUM_VC-1:0][31:0] sched_lo;
  logic [NUM_VC-1:0][31:0] sched_hi;

  for (genvar v = 0; v < NUM_VC; v++) begin : g_bank
    logic qos_clk;
    logic lo_clk;
    logic hi_clk;

    clock_gate u_qos_gate (
      .clk       (clk),
      .enable    (reg_req && reg_write && reg_offset == 5'(4 * v + 1)),
      .test_en   (scan_en),
      .gated_clk (qos_clk)
    );

    clock_gate u_lo_gate (
      .clk       (clk),
      .enable    (reg_req && reg_write && reg_offset == 5'(4 * v + 2)),
      .test_en   (scan_en),
      .gated_clk (lo_clk)
    );

    clock_gate u_hi_gate (
      .clk       (clk),
      .enable    (reg_req && reg_write && reg_offset == 5'(4 * v + 3)),
      .test_en   (scan_en),
      .gated_clk (hi_clk)
    );

    logic [1:0]  priority_q;
    logic [3:0]  reserve_q;
    logic [31:0] skip_lo;
    logic [31:0] skip_hi;

    always_ff @(posedge qos_clk or negedge rst_n) begin
      if (!rst_n) begin
        priority_q <= '0;
        reserve_q  <= '0;
      end else begin
        priority_q <= reg_wdata[1:0];
        reserve_q  <= reg_wdata[7:4];
      end
    end

    // The schedule is held inverted, so its all-ones reset value needs no
    // set flops, which the kit lacks.
    always_ff @(posedge lo_clk or negedge rst_n) begin
      if (!rst_n) begin
        skip_lo <= '0;
      end else begin
        skip_lo <= ~reg_wdata;
      end
    end

    always_ff @(posedge hi_clk or negedge rst_n) begin
      if (!rst_n) begin
        skip_hi <= '0;
      end else begin
        skip_hi <= ~reg_wdata;
      end
    end

    assign qos_priority[v] = priority_q;
    assign qos_reserve[v]  = reserve_q;
    assign sched_lo[v]     = ~skip_lo;
    assign sched_hi[v]     = ~skip_hi;
  end

  // Read data
  always_comb begin
    reg_rdata = '0;
    if (reg_offset == 5'd0) begin
      reg_rdata[0] = enable;
    end
    for (int v = 0; v < NUM_VC; v++) begin
      if (reg_offset == 5'(4 * v + 1)) begin
        reg_rdata[1:0] = qos_priority[v];
        reg_rdata[7:4] = qos_reserve[v];
      end
      if (reg_offset == 5'(4 * v + 2)) begin
        reg_rdata = sched_lo[v];
      end
      if (reg_offset == 5'(4 * v + 3)) begin
        reg_rdata = sched_hi[v];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Arrival registers
  // ----------------------------------------------------------------------

  // A request for another output is registered as empty. Flat synthesis
  // would otherwise merge these registers across the eight arbiters and
  // put a chip-long wire in front of the grant. First words of a port
  // other than a claimer are masked here, from the claim register, so the
  // claim stays off the grant path. A request of a port's next header
  // (req_next) fills word 1 of its VC alone and marks the channel, whose
  // word 0 waits at another output.
  logic [NUM_PORTS*2*NUM_VC-1:0]  req_count_q;
  logic [NUM_PORTS*2*NUM_VC-1:0]  req_end_q;
  logic [NUM_PORTS*2*NUM_VC-1:0]  req_first_q;
  logic [NUM_PORTS*NUM_VC-1:0]    req_tail_q;
  logic [NUM_PORTS-1:0]           next_only;
  logic [NUM_PORTS*NUM_VC-1:0]    elsewhere;
  logic [NUM_PORTS*NUM_VC-1:0]    elsewhere_q;
  logic [NUM_PORTS*NUM_VC-1:0]    elsewhere_q2;
  logic [NUM_VC-1:0]              claim_valid;
  logic [NUM_VC-1:0][PORT_BITS-1:0] claim_port;
  logic                           credit_pulse;
  logic [VC_BITS-1:0]             credit_vc;
  logic [SLOT_BITS-1:0]           slot_q;
  logic                           bc_req_q;
  logic                           bc_seq_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_count_q  <= '0;
      req_end_q    <= '0;
      req_first_q  <= '0;
      req_tail_q   <= '0;
      next_only    <= '0;
      elsewhere_q  <= '0;
      elsewhere_q2 <= '0;
      credit_pulse <= 1'b0;
      credit_vc    <= '0;
      slot_q       <= '0;
      bc_req_q     <= 1'b0;
      bc_seq_q     <= 1'b0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (req_valid[p] && req_target[p*PORT_BITS +: PORT_BITS] == PORT_BITS'(PORT)) begin
          req_count_q[p*2*NUM_VC +: 2*NUM_VC] <= req_count[p*2*NUM_VC +: 2*NUM_VC];
          req_end_q[p*2*NUM_VC +: 2*NUM_VC]   <= req_end[p*2*NUM_VC +: 2*NUM_VC];
          req_tail_q[p*NUM_VC +: NUM_VC]      <= req_tail[p*NUM_VC +: NUM_VC];
          for (int v = 0; v < NUM_VC; v++) begin
            req_first_q[(p*NUM_VC+v)*2 +: 2] <= req_first[(p*NUM_VC+v)*2 +: 2]
                                                & {2{!claim_valid[v] || claim_port[v] == PORT_BITS'(p)}};
          end
        end else begin
          for (int v = 0; v < NUM_VC; v++) begin
            logic here;
            here = req_next_valid[p] && req_next_target[p*PORT_BITS +: PORT_BITS] == PORT_BITS'(PORT)
                   && req_next_vc[p*VC_BITS +: VC_BITS] == VC_BITS'(v);
            req_count_q[(p*NUM_VC+v)*2 +: 2] <= {here, 1'b0};
            req_end_q[(p*NUM_VC+v)*2 +: 2]   <= {here && req_next_end[p], 1'b0};
            req_first_q[(p*NUM_VC+v)*2 +: 2] <= {here && (!claim_valid[v] || claim_port[v] == PORT_BITS'(p)), 1'b0};
            req_tail_q[p*NUM_VC+v]           <= here && req_next_tail[p];
          end
        end
        next_only[p] <= !(req_valid[p] && req_target[p*PORT_BITS +: PORT_BITS] == PORT_BITS'(PORT));
      end
      elsewhere_q  <= elsewhere;
      elsewhere_q2 <= elsewhere_q;
      credit_pulse <= tx_credit;
      credit_vc    <= tx_credit_vc;
      slot_q       <= slot;
      bc_req_q     <= bc_req;
      bc_seq_q     <= bc_seq;
    end
  end

  // Grants of the other outputs, as the channels they name
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        elsewhere[p*NUM_VC+v] = 1'b0;
        for (int o = 0; o < NUM_PORTS; o++) begin
          if (o != PORT && all_gnt_valid[o] && all_gnt_port[o*PORT_BITS +: PORT_BITS] == PORT_BITS'(p)
              && all_gnt_vc[o*VC_BITS +: VC_BITS] == VC_BITS'(v)) begin
            elsewhere[p*NUM_VC+v] = 1'b1;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Arbiter state
  // ----------------------------------------------------------------------

  logic [NUM_VC-1:0][7:0]            credit;
  logic [NUM_VC-1:0]                 locked;
  logic [NUM_VC-1:0][PORT_BITS-1:0]  owner;
  logic [NUM_VC-1:0]                 owes_eep;
  logic [NUM_VC-1:0][6:0]            balance;
  logic [NUM_VC-1:0][NUM_PORTS-1:0]  port_after;
  logic [NUM_VC-1:0]                 vc_after;
  logic [NUM_VC-1:0]                 sched_now;
  logic [NUM_PORTS*NUM_VC-1:0]       recent;
  logic                              bc_seq_done;
  logic                              gnt_first;
  logic                              gnt_eep;
  logic                              prev_data;
  logic                              prev_promised;
  logic                              prev_bcast;
  logic                              prev_eep;
  logic [PORT_BITS-1:0]              prev_port;
  logic [VC_BITS-1:0]                prev_vc;

  // ----------------------------------------------------------------------
  // Channel eligibility
  // ----------------------------------------------------------------------

  // A channel granted two or three cycles ago is not yet reflected in its
  // request, so the word it may take next is word 1 of the request. The
  // grant of the previous cycle needs no term, since the slot after any
  // grant is closed, so at most one grant is unseen. A committed grant is
  // in the request from the cycle in which it is made, since the input
  // learns of it with the grant before. A next header request (next_only)
  // takes word 1 only after another output's grant of the channel two or
  // three cycles ago, and its word 0 is never sent here.
  logic [NUM_PORTS*NUM_VC-1:0] skip;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        skip[p*NUM_VC+v] = recent[p*NUM_VC+v] || (next_only[p] && (elsewhere_q[p*NUM_VC+v] || elsewhere_q2[p*NUM_VC+v]));
      end
    end
  end

  logic [NUM_VC-1:0][NUM_PORTS-1:0] has_next;
  logic [NUM_VC-1:0][NUM_PORTS-1:0] has_first;
  logic [NUM_VC-1:0][NUM_PORTS-1:0] next_is_last;
  logic [NUM_VC-1:0][NUM_PORTS-1:0] last_follows;

  // last_follows: the word after word g is held and ends the packet
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        has_next[v][p]     = req_count_q[(p*NUM_VC+v)*2 + skip[p*NUM_VC+v]];
        has_first[v][p]    = req_first_q[(p*NUM_VC+v)*2 + skip[p*NUM_VC+v]];
        next_is_last[v][p] = req_end_q[(p*NUM_VC+v)*2 + skip[p*NUM_VC+v]];
        last_follows[v][p] = skip[p*NUM_VC+v] ? req_tail_q[p*NUM_VC+v]
                                                : req_count_q[(p*NUM_VC+v)*2 + 1] && req_end_q[(p*NUM_VC+v)*2 + 1];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Candidate per output VC
  // ----------------------------------------------------------------------

  logic [NUM_VC-1:0][NUM_PORTS-1:0] first_pick;
  logic [NUM_VC-1:0][PORT_BITS-1:0] pick_port;
  logic [NUM_VC-1:0]                pick_last;
  logic [NUM_VC-1:0]                pick_follow;
  logic [NUM_VC-1:0]                credit_ok;
  logic [NUM_VC-1:0]                credit_two;
  logic [NUM_VC-1:0]                want;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      if ((has_first[v] & port_after[v]) != '0) begin
        first_pick[v] = lowest_port(has_first[v] & port_after[v]);
      end else begin
        first_pick[v] = lowest_port(has_first[v]);
      end

      credit_ok[v]  = credit[v] != 8'd0;
      credit_two[v] = credit[v][7:1] != 7'd0;

      if (locked[v]) begin
        pick_port[v] = owner[v];
        pick_last[v]   = next_is_last[v][owner[v]];
        pick_follow[v] = last_follows[v][owner[v]];
        want[v]      = enable && sched_now[v] && credit_ok[v] && has_next[v][owner[v]];
      end else begin
        pick_port[v] = port_index(first_pick[v]);
        pick_last[v]   = (first_pick[v] & next_is_last[v]) != '0;
        pick_follow[v] = (first_pick[v] & last_follows[v]) != '0;
        want[v]      = enable && sched_now[v] && credit_ok[v] && !owes_eep[v] && has_first[v] != '0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // VC choice
  // ----------------------------------------------------------------------

  // Rank by priority, then positive balance, then round robin. The order
  // depends on registers only, so it settles while the requests are
  // still being decoded.
  logic [NUM_VC-1:0][2:0]        rank;
  logic [NUM_VC-1:0][NUM_VC-1:0] beats;
  logic [NUM_VC-1:0]             win;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      rank[v] = {qos_priority[v], !balance[v][6] && balance[v] != 7'd0};
    end

    for (int v = 0; v < NUM_VC; v++) begin
      for (int u = 0; u < NUM_VC; u++) begin
        if (u == v) begin
          beats[v][u] = 1'b1;
        end else if (rank[v] != rank[u]) begin
          beats[v][u] = rank[v] > rank[u];
        end else if (v < u) begin
          beats[v][u] = vc_after[v] || !vc_after[u];
        end else begin
          beats[v][u] = vc_after[v] && !vc_after[u];
        end
      end
    end

    for (int v = 0; v < NUM_VC; v++) begin
      win[v] = want[v] && (beats[v] | ~want) == '1;
    end
  end

  // ----------------------------------------------------------------------
  // Precedence
  // ----------------------------------------------------------------------

  logic              slot_open;
  logic              bc_pending;
  logic [NUM_VC-1:0] eep_ready;
  logic [NUM_VC-1:0] eep_pick;
  logic              take_bcast;
  logic              take_eep;
  logic              take_data;
  logic [NUM_VC-1:0] data_vc;
  logic [NUM_VC-1:0] data_last;
  logic [PORT_BITS-1:0] win_port;
  logic [NUM_VC-1:0] debit;
  logic              commit_next;

  // Committed words
  // The grant of a packet's first word, or of a word whose next word ends
  // the packet, commits the output's next grant slot, two cycles later, to
  // the channel's next word when the VC holds credit for both. A committed
  // word commits again only to an end word that follows it, so the end of
  // a three-word packet is known as early as that of a longer one. The input
  // learns it with the grant and can name its next target as soon as the
  // committed word ends the packet, so a packet that changes output
  // follows without a gap. The committed word goes ahead of broadcasts,
  // error ends, priority and the schedule, and also when the output has
  // just been disabled, since the input no longer discards it. The slot is
  // used only if the request of that slot holds the word; otherwise the
  // commitment lapses, and the input sees that from its own request.
  logic              commit_wait;
  logic [NUM_VC-1:0] has_at_commit;
  logic [NUM_VC-1:0] last_at_commit;
  logic              gnt_promised;
  logic              commit_due;
  logic [NUM_VC-1:0] commit_vc;
  logic [PORT_BITS-1:0] commit_port;
  logic              take_commit;
  logic [NUM_VC-1:0] follows_at_commit;
  logic              commit_chain;

  assign take_commit = commit_due && (commit_vc & has_at_commit) != '0;

  assign slot_open  = !(gnt_valid || bc_ack || gnt_eep);
  assign bc_pending = bc_req_q && bc_seq_q != bc_seq_done;
  assign eep_ready  = owes_eep & credit_ok;
  assign eep_pick   = lowest_vc(eep_ready);

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      has_at_commit[v]     = has_next[v][commit_port];
      last_at_commit[v]    = next_is_last[v][commit_port];
      follows_at_commit[v] = last_follows[v][commit_port];
    end
  end

  assign take_bcast = slot_open && bc_pending && !take_commit;
  assign take_eep   = slot_open && !bc_pending && eep_ready != '0 && !take_commit;
  assign take_data  = take_commit || (slot_open && !bc_pending && eep_ready == '0 && want != '0);

  assign data_vc   = take_commit ? commit_vc : (take_data ? win : '0);
  assign data_last = take_commit ? commit_vc & last_at_commit : pick_last;
  assign debit     = data_vc | (take_eep ? eep_pick : '0);

  assign commit_chain = take_commit && enable && (commit_vc & ~last_at_commit & follows_at_commit & credit_two) != '0;
  assign commit_next  = commit_chain
                        || (!take_commit && take_data && (win & ~pick_last & (~locked | pick_follow) & credit_two) != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_wait <= 1'b0;
      commit_due  <= 1'b0;
      commit_vc   <= '0;
      commit_port <= '0;
    end else begin
      commit_wait <= commit_next;
      commit_due  <= commit_wait;
      if (commit_next && !take_commit) begin
        commit_vc   <= win;
        commit_port <= win_port;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Grant registers
  // ----------------------------------------------------------------------

  always_comb begin
    win_port = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (win[v]) begin
        win_port = win_port | pick_port[v];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gnt_valid <= 1'b0;
      gnt_promised <= 1'b0;
      gnt_commit <= 1'b0;
      gnt_first <= 1'b0;
      gnt_eep   <= 1'b0;
      bc_ack    <= 1'b0;
      gnt_port  <= '0;
      gnt_vc    <= '0;
    end else begin
      gnt_valid <= take_data;
      gnt_promised <= take_commit;
      gnt_commit <= commit_next;
      gnt_first <= !take_commit && (win & ~locked) != '0;
      gnt_eep   <= take_eep;
      bc_ack    <= take_bcast;
      gnt_port  <= take_commit ? commit_port : win_port;
      gnt_vc    <= take_eep ? vc_index(eep_pick) : (take_commit ? vc_index(commit_vc) : vc_index(win));
    end
  end

  // ----------------------------------------------------------------------
  // Credits, locks and error ends
  // ----------------------------------------------------------------------

  // Both outcomes are formed from registers, so the late debit only
  // selects between them. The counters are written as ripple chains
  // because synthesis would otherwise share one adder and put the debit
  // in front of it.
  function automatic logic [7:0] count_up(input logic [7:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 8; i++) begin
      count_up[i] = value[i] ^ carry;
      carry       = carry && value[i];
    end
  endfunction

  function automatic logic [7:0] count_down(input logic [7:0] value);
    logic borrow;
    borrow = 1'b1;
    for (int i = 0; i < 8; i++) begin
      count_down[i] = value[i] ^ borrow;
      borrow        = borrow && !value[i];
    end
  endfunction

  logic [NUM_VC-1:0][7:0] credit_kept;
  logic [NUM_VC-1:0][7:0] credit_debited;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (credit_pulse && credit_vc == VC_BITS'(v)) begin
        credit_kept[v]    = credit[v] == 8'hFF ? credit[v] : count_up(credit[v]);
        credit_debited[v] = credit[v];
      end else begin
        credit_kept[v]    = credit[v];
        credit_debited[v] = count_down(credit[v]);
      end
    end
  end

  // Disable acts one cycle after the write, when no data grant can be made,
  // so the locks cut here are exactly the ones the inputs will discard.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit   <= '0;
      locked   <= '0;
      owner    <= '0;
      owes_eep <= '0;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        credit[v] <= debit[v] ? credit_debited[v] : credit_kept[v];

        if (!enable) begin
          locked[v] <= 1'b0;
        end else if (data_vc[v]) begin
          locked[v] <= !data_last[v];
          owner[v]  <= take_commit ? commit_port : pick_port[v];
        end

        // A committed end word completes its packet, so it cancels an
        // error end owed since the disable of the cycle before.
        if (!enable && locked[v] && !(take_commit && commit_vc[v] && last_at_commit[v])) begin
          owes_eep[v] <= 1'b1;
        end else if ((take_eep && eep_pick[v]) || (take_commit && commit_vc[v] && last_at_commit[v])) begin
          owes_eep[v] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Claims
  // ----------------------------------------------------------------------

  // A first word of another port that meets a locked VC claims it, in
  // round robin after the port that took it last. The claim ends when a
  // first word is granted on the VC, which the mask leaves to the
  // claimer, or when the output is disabled. Both the claim and its end
  // are taken from registers, off the grant path. The end is seen one
  // cycle late, while the claimer holds the lock, so the extra cycle of
  // masking has no effect.
  logic [NUM_VC-1:0][NUM_PORTS-1:0] claim_pool;
  logic [NUM_VC-1:0][NUM_PORTS-1:0] claim_pick;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        claim_pool[v][p] = req_first_q[(p*NUM_VC+v)*2] && owner[v] != PORT_BITS'(p);
      end
      if ((claim_pool[v] & port_after[v]) != '0) begin
        claim_pick[v] = lowest_port(claim_pool[v] & port_after[v]);
      end else begin
        claim_pick[v] = lowest_port(claim_pool[v]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_valid <= '0;
      claim_port  <= '0;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        if (!enable || (gnt_valid && gnt_first && gnt_vc == VC_BITS'(v))) begin
          claim_valid[v] <= 1'b0;
        end else if (locked[v] && !claim_valid[v] && claim_pool[v] != '0) begin
          claim_valid[v] <= 1'b1;
          claim_port[v]  <= port_index(claim_pick[v]);
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Grant history and fairness
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_data   <= 1'b0;
      prev_promised <= 1'b0;
      prev_bcast  <= 1'b0;
      prev_eep    <= 1'b0;
      prev_port   <= '0;
      prev_vc     <= '0;
      recent      <= '0;
      bc_seq_done <= 1'b0;
    end else begin
      prev_data  <= gnt_valid;
      prev_promised <= gnt_promised;
      prev_bcast <= bc_ack;
      prev_eep   <= gnt_eep;
      prev_port  <= gnt_port;
      prev_vc    <= gnt_vc;

      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int v = 0; v < NUM_VC; v++) begin
          recent[p*NUM_VC+v] <= (gnt_valid && !gnt_promised && gnt_port == PORT_BITS'(p) && gnt_vc == VC_BITS'(v))
                                || (prev_data && !prev_promised && prev_port == PORT_BITS'(p) && prev_vc == VC_BITS'(v));
        end
      end

      // Broadcast words are told apart by bc_seq. The sequence seen while
      // no request is up counts as served, so a word skipped by this output
      // never blocks the next one.
      if (!bc_req_q || take_bcast) begin
        bc_seq_done <= bc_seq_q;
      end
    end
  end

  // Round robin pointers and reservation balance follow the registered
  // grant. The next decision is two cycles later, so they are in time.
  logic [NUM_VC-1:0][6:0] balance_next;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      logic signed [7:0] sum;

      sum = 8'(signed'(balance[v])) + signed'(8'(qos_reserve[v]))
            - (gnt_vc == VC_BITS'(v) ? 8'sd16 : 8'sd0);
      if (sum > 8'sd63) begin
        balance_next[v] = 7'h3F;
      end else if (sum < -8'sd64) begin
        balance_next[v] = 7'h40;
      end else begin
        balance_next[v] = sum[6:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_after <= '1;
      vc_after   <= '1;
      balance    <= '0;
    end else if (gnt_valid) begin
      balance <= balance_next;
      for (int v = 0; v < NUM_VC; v++) begin
        vc_after[v] <= VC_BITS'(v) > gnt_vc;
        if (gnt_first && gnt_vc == VC_BITS'(v)) begin
          for (int p = 0; p < NUM_PORTS; p++) begin
            port_after[v][p] <= PORT_BITS'(p) > gnt_port;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Schedule of the current slot
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_now <= '1;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        sched_now[v] <= slot_q[5] ? sched_hi[v][slot_q[4:0]] : sched_lo[v][slot_q[4:0]];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_credit <= '0;
      st_sched  <= '1;
      st_locked <= '0;
      st_owner  <= '0;
      st_enable <= 1'b1;
    end else begin
      st_credit <= credit_ok;
      st_sched  <= sched_now;
      st_locked <= locked;
      st_owner  <= owner;
      st_enable <= enable;
    end
  end

  // ----------------------------------------------------------------------
  // Output multiplexer select
  // ----------------------------------------------------------------------

  // Valid in the third cycle after the grant register, when the granted
  // input drives its crossbar launch register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mux_port  <= '0;
      mux_bcast <= 1'b0;
      mux_eep   <= 1'b0;
      mux_vc    <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        mux_port[p] <= prev_data && prev_port == PORT_BITS'(p);
      end
      mux_bcast <= prev_bcast;
      mux_eep   <= prev_eep;
      mux_vc    <= prev_vc;
    end
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  a_one_word_per_two_cycles : assert property (
    @(posedge clk) disable iff (!rst_n)
    !((gnt_valid || bc_ack || gnt_eep) && (prev_data || prev_bcast || prev_eep))
  );

  a_commit_slot_open : assert property (@(posedge clk) disable iff (!rst_n) !commit_due || slot_open);

endmodule
