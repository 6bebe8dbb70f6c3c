// ----------------------------------------------------------------------
// bcast_unit.sv
// Broadcast frame replication and slot register
// ----------------------------------------------------------------------

module bcast_unit
  import rtr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [NUM_PORTS-1:0]             bf_valid,
  input  logic [NUM_PORTS*2*WORD_BITS-1:0] bf_data,
  output logic [NUM_PORTS-1:0]             bf_pop,

  input  logic [NUM_PORTS-1:0]             out_enable,

  output logic [NUM_PORTS-1:0]             bc_req,
  output logic [WORD_BITS-1:0]             bc_data,
  output logic                             bc_seq,
  input  logic [NUM_PORTS-1:0]             bc_ack,

  output logic [SLOT_BITS-1:0]             slot,

  input  logic                             cc_in_valid,
  input  logic                             cc_in_write,
  input  logic                             cc_in_done,
  input  logic [15:0]                      cc_in_addr,
  input  logic [31:0]                      cc_in_data,

  output logic                             cc_out_valid,
  output logic                             cc_out_write,
  output logic                             cc_out_done,
  output logic [15:0]                      cc_out_addr,
  output logic [31:0]                      cc_out_data
);

  // ----------------------------------------------------------------------
  // ID and SLOT registers
  // ----------------------------------------------------------------------

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  cfg_node #(
    .BASE (16'h0000),
    .MASK (16'hFFFE)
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

  // Both registers are read only, so writes are acknowledged and dropped.
  assign reg_rdata = reg_addr[0] ? 32'(slot) : CORE_ID;

  // ----------------------------------------------------------------------
  // Arrival registers
  // ----------------------------------------------------------------------

  // The frames are not registered on arrival. A source changes bf_data
  // only on a pop, which takes effect there three cycles after the take,
  // so bf_data is stable whenever frame_valid shows it. Only the chosen
  // frame is registered, in bc_data and second_word.
  logic [NUM_PORTS-1:0] frame_valid;
  logic [NUM_PORTS-1:0] enable_q;
  logic [NUM_PORTS-1:0] ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= '0;
      enable_q    <= '0;
      ack_q       <= '0;
    end else begin
      frame_valid <= bf_valid;
      enable_q    <= out_enable;
      ack_q       <= bc_ack;
    end
  end

  // ----------------------------------------------------------------------
  // Frame choice
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    FIRST_WORD,
    SECOND_WORD
  } phase_t;

  phase_t                 phase;
  logic [1:0]             hold;
  logic [NUM_PORTS-1:0]   source_after;
  logic [NUM_PORTS-1:0]   source_pick;
  logic [2*WORD_BITS-1:0] picked_frame;
  logic [NUM_PORTS-1:0]   waiting;
  logic [WORD_BITS-1:0]   second_word;
  logic                   take;
  logic                   all_acked;

  // The source is chosen from bf_valid, which frame_valid repeats a cycle
  // later, so a register selects the frame. The choice is used only at a
  // take, and the cycle before a take holds none that could move
  // source_after.
  logic [NUM_PORTS-1:0] pick_next;

  always_comb begin
    logic [NUM_PORTS-1:0] pool;
    logic                 found;

    pool = (bf_valid & source_after) != '0 ? bf_valid & source_after : bf_valid;
    found = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      pick_next[p] = pool[p] && !found;
      found        = found || pool[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_pick <= '0;
    end else begin
      source_pick <= pick_next;
    end
  end

  always_comb begin
    picked_frame = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (source_pick[p]) begin
        picked_frame = picked_frame | bf_data[p*2*WORD_BITS +: 2*WORD_BITS];
      end
    end
  end

  // The pop takes four cycles to clear the source's bf_valid as seen here,
  // so a new frame is taken no earlier than four cycles after the last.
  assign take      = phase == IDLE && hold == 2'd0 && frame_valid != '0;
  assign all_acked = (waiting & ~ack_q) == '0;

  // ----------------------------------------------------------------------
  // Replication
  // ----------------------------------------------------------------------

  // Every new word toggles bc_seq, so an arbiter can tell it from the word
  // it has already served while bc_req is still held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      hold         <= '0;
      source_after <= '1;
      bf_pop       <= '0;
      bc_req       <= '0;
      bc_data      <= '0;
      bc_seq       <= 1'b0;
      waiting      <= '0;
      second_word  <= '0;
      slot         <= '0;
    end else begin
      bf_pop <= take ? source_pick : '0;

      if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end

      case (phase)
        IDLE: begin
          if (take) begin
            phase       <= FIRST_WORD;
            hold        <= 2'd3;
            bc_req      <= enable_q & ~source_pick;
            waiting     <= enable_q & ~source_pick;
            bc_data     <= picked_frame[WORD_BITS-1:0];
            second_word <= picked_frame[2*WORD_BITS-1:WORD_BITS];
            bc_seq      <= !bc_seq;
            for (int p = 0; p < NUM_PORTS; p++) begin
              source_after[p] <= (source_pick & ((NUM_PORTS'(1) << p) - NUM_PORTS'(1))) != '0;
            end
            if (picked_frame[7:0] == BCAST_TIME) begin
              slot <= picked_frame[13:8];
            end
          end
        end

        FIRST_WORD: begin
          if (all_acked) begin
            phase   <= SECOND_WORD;
            waiting <= bc_req;
            bc_data <= second_word;
            bc_seq  <= !bc_seq;
          end else begin
            waiting <= waiting & ~ack_q;
          end
        end

        default: begin
          if (all_acked) begin
            phase   <= IDLE;
            bc_req  <= '0;
            waiting <= '0;
          end else begin
            waiting <= waiting & ~ack_q;
          end
        end
      endcase
    end
  end

endmodule
