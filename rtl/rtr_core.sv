// ----------------------------------------------------------------------
// rtr_core.sv
// Eight-port routing switch core, top level
// ----------------------------------------------------------------------

module rtr_core
  import rtr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         p0_rx_valid,
  input  logic [35:0]  p0_rx_data,
  input  logic [2:0]   p0_rx_vc,
  input  logic         p0_rx_bcast,
  output logic         p0_rx_credit,
  output logic [2:0]   p0_rx_credit_vc,
  output logic         p0_tx_valid,
  output logic [35:0]  p0_tx_data,
  output logic [2:0]   p0_tx_vc,
  output logic         p0_tx_bcast,
  input  logic         p0_tx_credit,
  input  logic [2:0]   p0_tx_credit_vc,
  output logic         p0_ready,

  input  logic         p1_rx_valid,
  input  logic [35:0]  p1_rx_data,
  input  logic [2:0]   p1_rx_vc,
  input  logic         p1_rx_bcast,
  output logic         p1_rx_credit,
  output logic [2:0]   p1_rx_credit_vc,
  output logic         p1_tx_valid,
  output logic [35:0]  p1_tx_data,
  output logic [2:0]   p1_tx_vc,
  output logic         p1_tx_bcast,
  input  logic         p1_tx_credit,
  input  logic [2:0]   p1_tx_credit_vc,
  output logic         p1_ready,

  input  logic         p2_rx_valid,
  input  logic [35:0]  p2_rx_data,
  input  logic [2:0]   p2_rx_vc,
  input  logic         p2_rx_bcast,
  output logic         p2_rx_credit,
  output logic [2:0]   p2_rx_credit_vc,
  output logic         p2_tx_valid,
  output logic [35:0]  p2_tx_data,
  output logic [2:0]   p2_tx_vc,
  output logic         p2_tx_bcast,
  input  logic         p2_tx_credit,
  input  logic [2:0]   p2_tx_credit_vc,
  output logic         p2_ready,

  input  logic         p3_rx_valid,
  input  logic [35:0]  p3_rx_data,
  input  logic [2:0]   p3_rx_vc,
  input  logic         p3_rx_bcast,
  output logic         p3_rx_credit,
  output logic [2:0]   p3_rx_credit_vc,
  output logic         p3_tx_valid,
  output logic [35:0]  p3_tx_data,
  output logic [2:0]   p3_tx_vc,
  output logic         p3_tx_bcast,
  input  logic         p3_tx_credit,
  input  logic [2:0]   p3_tx_credit_vc,
  output logic         p3_ready,

  input  logic         p4_rx_valid,
  input  logic [35:0]  p4_rx_data,
  input  logic [2:0]   p4_rx_vc,
  input  logic         p4_rx_bcast,
  output logic         p4_rx_credit,
  output logic [2:0]   p4_rx_credit_vc,
  output logic         p4_tx_valid,
  output logic [35:0]  p4_tx_data,
  output logic [2:0]   p4_tx_vc,
  output logic         p4_tx_bcast,
  input  logic         p4_tx_credit,
  input  logic [2:0]   p4_tx_credit_vc,
  output logic         p4_ready,

  input  logic         p5_rx_valid,
  input  logic [35:0]  p5_rx_data,
  input  logic [2:0]   p5_rx_vc,
  input  logic         p5_rx_bcast,
  output logic         p5_rx_credit,
  output logic [2:0]   p5_rx_credit_vc,
  output logic         p5_tx_valid,
  output logic [35:0]  p5_tx_data,
  output logic [2:0]   p5_tx_vc,
  output logic         p5_tx_bcast,
  input  logic         p5_tx_credit,
  input  logic [2:0]   p5_tx_credit_vc,
  output logic         p5_ready,

  input  logic         p6_rx_valid,
  input  logic [35:0]  p6_rx_data,
  input  logic [2:0]   p6_rx_vc,
  input  logic         p6_rx_bcast,
  output logic         p6_rx_credit,
  output logic [2:0]   p6_rx_credit_vc,
  output logic         p6_tx_valid,
  output logic [35:0]  p6_tx_data,
  output logic [2:0]   p6_tx_vc,
  output logic         p6_tx_bcast,
  input  logic         p6_tx_credit,
  input  logic [2:0]   p6_tx_credit_vc,
  output logic         p6_ready,

  input  logic         p7_rx_valid,
  input  logic [35:0]  p7_rx_data,
  input  logic [2:0]   p7_rx_vc,
  input  logic         p7_rx_bcast,
  output logic         p7_rx_credit,
  output logic [2:0]   p7_rx_credit_vc,
  output logic         p7_tx_valid,
  output logic [35:0]  p7_tx_data,
  output logic [2:0]   p7_tx_vc,
  output logic         p7_tx_bcast,
  input  logic         p7_tx_credit,
  input  logic [2:0]   p7_tx_credit_vc,
  output logic         p7_ready
);

  // ----------------------------------------------------------------------
  // Pin buses
  // ----------------------------------------------------------------------

  logic [NUM_PORTS-1:0]           pin_rx_valid;
  logic [NUM_PORTS*WORD_BITS-1:0] pin_rx_data;
  logic [NUM_PORTS*VC_BITS-1:0]   pin_rx_vc;
  logic [NUM_PORTS-1:0]           pin_rx_bcast;
  logic [NUM_PORTS-1:0]           pin_rx_credit;
  logic [NUM_PORTS*VC_BITS-1:0]   pin_rx_credit_vc;
  logic [NUM_PORTS-1:0]           pin_tx_valid;
  logic [NUM_PORTS*WORD_BITS-1:0] pin_tx_data;
  logic [NUM_PORTS*VC_BITS-1:0]   pin_tx_vc;
  logic [NUM_PORTS-1:0]           pin_tx_bcast;
  logic [NUM_PORTS-1:0]           pin_tx_credit;
  logic [NUM_PORTS*VC_BITS-1:0]   pin_tx_credit_vc;
  logic [NUM_PORTS-1:0]           pin_ready;

  assign pin_rx_valid     = {p7_rx_valid, p6_rx_valid, p5_rx_valid, p4_rx_valid, p3_rx_valid, p2_rx_valid, p1_rx_valid, p0_rx_valid};
  assign pin_rx_data      = {p7_rx_data, p6_rx_data, p5_rx_data, p4_rx_data, p3_rx_data, p2_rx_data, p1_rx_data, p0_rx_data};
  assign pin_rx_vc        = {p7_rx_vc, p6_rx_vc, p5_rx_vc, p4_rx_vc, p3_rx_vc, p2_rx_vc, p1_rx_vc, p0_rx_vc};
  assign pin_rx_bcast     = {p7_rx_bcast, p6_rx_bcast, p5_rx_bcast, p4_rx_bcast, p3_rx_bcast, p2_rx_bcast, p1_rx_bcast, p0_rx_bcast};
  assign pin_tx_credit    = {p7_tx_credit, p6_tx_credit, p5_tx_credit, p4_tx_credit, p3_tx_credit, p2_tx_credit, p1_tx_credit, p0_tx_credit};
  assign pin_tx_credit_vc = {p7_tx_credit_vc, p6_tx_credit_vc, p5_tx_credit_vc, p4_tx_credit_vc, p3_tx_credit_vc, p2_tx_credit_vc, p1_tx_credit_vc, p0_tx_credit_vc};

  assign {p7_rx_credit, p6_rx_credit, p5_rx_credit, p4_rx_credit, p3_rx_credit, p2_rx_credit, p1_rx_credit, p0_rx_credit} = pin_rx_credit;
  assign {p7_rx_credit_vc, p6_rx_credit_vc, p5_rx_credit_vc, p4_rx_credit_vc, p3_rx_credit_vc, p2_rx_credit_vc, p1_rx_credit_vc, p0_rx_credit_vc} = pin_rx_credit_vc;
  assign {p7_tx_valid, p6_tx_valid, p5_tx_valid, p4_tx_valid, p3_tx_valid, p2_tx_valid, p1_tx_valid, p0_tx_valid} = pin_tx_valid;
  assign {p7_tx_data, p6_tx_data, p5_tx_data, p4_tx_data, p3_tx_data, p2_tx_data, p1_tx_data, p0_tx_data} = pin_tx_data;
  assign {p7_tx_vc, p6_tx_vc, p5_tx_vc, p4_tx_vc, p3_tx_vc, p2_tx_vc, p1_tx_vc, p0_tx_vc} = pin_tx_vc;
  assign {p7_tx_bcast, p6_tx_bcast, p5_tx_bcast, p4_tx_bcast, p3_tx_bcast, p2_tx_bcast, p1_tx_bcast, p0_tx_bcast} = pin_tx_bcast;
  assign {p7_ready, p6_ready, p5_ready, p4_ready, p3_ready, p2_ready, p1_ready, p0_ready} = pin_ready;

  // ----------------------------------------------------------------------
  // Resets and test
  // ----------------------------------------------------------------------

  logic core_rst_n;
  logic ring_sync_rst_n;

  // The core reset is asserted on a clock edge too. Asynchronous assertion
  // could change a table SRAM's enables, address or data inside its setup
  // and hold window and write another row.
  reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_sync_rst_n)
  );

  // The scan chains are stitched in the netlist, which reconnects these
  assign scan_out = 8'h00;

  // ----------------------------------------------------------------------
  // Unit buses
  // ----------------------------------------------------------------------

  logic [NUM_PORTS-1:0]                  lk_valid;
  logic [NUM_PORTS*8-1:0]                lk_addr;
  logic [NUM_PORTS*VC_BITS-1:0]          lk_vc;
  logic [NUM_PORTS-1:0]                  lk_rsp_valid;
  logic [1:0][FIELD_BITS-1:0]            lk_rsp_field;
  logic [1:0]                            lk_flush;

  logic [NUM_PORTS-1:0]                  req_valid;
  logic [NUM_PORTS*PORT_BITS-1:0]        req_target;
  logic [NUM_PORTS*2*NUM_VC-1:0]         req_count;
  logic [NUM_PORTS*2*NUM_VC-1:0]         req_end;
  logic [NUM_PORTS*2*NUM_VC-1:0]         req_first;
  logic [NUM_PORTS*NUM_VC-1:0]           req_tail;
  logic [NUM_PORTS-1:0]                  req_next_valid;
  logic [NUM_PORTS*PORT_BITS-1:0]        req_next_target;
  logic [NUM_PORTS*VC_BITS-1:0]          req_next_vc;
  logic [NUM_PORTS-1:0]                  req_next_end;
  logic [NUM_PORTS-1:0]                  req_next_tail;

  logic [NUM_PORTS-1:0]                  gnt_valid;
  logic [NUM_PORTS*PORT_BITS-1:0]        gnt_port;
  logic [NUM_PORTS*VC_BITS-1:0]          gnt_vc;
  logic [NUM_PORTS-1:0]                  gnt_commit;

  logic [NUM_PORTS*NUM_VC-1:0]           st_credit;
  logic [NUM_PORTS*NUM_VC-1:0]           st_sched;
  logic [NUM_PORTS*NUM_VC-1:0]           st_locked;
  logic [NUM_PORTS*NUM_VC*PORT_BITS-1:0] st_owner;
  logic [NUM_PORTS-1:0]                  st_enable;

  logic [NUM_PORTS-1:0]                  xb_valid;
  logic [NUM_PORTS*WORD_BITS-1:0]        xb_data;
  logic [NUM_PORTS*VC_BITS-1:0]          xb_vc;

  logic [NUM_PORTS-1:0]                  bf_valid;
  logic [NUM_PORTS*2*WORD_BITS-1:0]      bf_data;
  logic [NUM_PORTS-1:0]                  bf_pop;

  logic [NUM_PORTS-1:0]                  bc_req;
  logic [NUM_PORTS-1:0]                  bc_ack;
  logic [WORD_BITS-1:0]                  bc_data;
  logic                                  bc_seq;
  logic [SLOT_BITS-1:0]                  slot;

  // ----------------------------------------------------------------------
  // Register chain
  // ----------------------------------------------------------------------

  // Link k feeds node k + 1. Nodes run from the west end: broadcast unit,
  // then per column in_port n, in_port n + 4, out_arbiter n, out_arbiter
  // n + 4, with table A and table B between columns 1 and 2. The last link
  // returns to the bridge.
  localparam int CHAIN_NODES = 19;

  logic        chain_valid [0:CHAIN_NODES];
  logic        chain_write [0:CHAIN_NODES];
  logic        chain_done  [0:CHAIN_NODES];
  logic [15:0] chain_addr  [0:CHAIN_NODES];
  logic [31:0] chain_data  [0:CHAIN_NODES];

  // ----------------------------------------------------------------------
  // Ring node and bridge
  // ----------------------------------------------------------------------

  logic        ring_req_start;
  logic        ring_req_write;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        ring_rsp_done;
  logic        ring_rsp_error;
  logic [31:0] ring_rsp_rdata;

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_start      (ring_req_start),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .rsp_done       (ring_rsp_done),
    .rsp_error      (ring_rsp_error),
    .rsp_rdata      (ring_rsp_rdata)
  );

  cfg_bridge u_bridge (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_sync_rst_n),
    .req_start    (ring_req_start),
    .req_write    (ring_req_write),
    .req_addr     (ring_req_addr),
    .req_wdata    (ring_req_wdata),
    .rsp_done     (ring_rsp_done),
    .rsp_error    (ring_rsp_error),
    .rsp_rdata    (ring_rsp_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cc_out_valid (chain_valid[0]),
    .cc_out_write (chain_write[0]),
    .cc_out_done  (chain_done[0]),
    .cc_out_addr  (chain_addr[0]),
    .cc_out_data  (chain_data[0]),
    .cc_in_valid  (chain_valid[CHAIN_NODES]),
    .cc_in_done   (chain_done[CHAIN_NODES]),
    .cc_in_data   (chain_data[CHAIN_NODES])
  );

  // ----------------------------------------------------------------------
  // Broadcast unit
  // ----------------------------------------------------------------------

  bcast_unit u_bcast (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bf_valid     (bf_valid),
    .bf_data      (bf_data),
    .bf_pop       (bf_pop),
    .out_enable   (st_enable),
    .bc_req       (bc_req),
    .bc_ack       (bc_ack),
    .bc_data      (bc_data),
    .bc_seq       (bc_seq),
    .slot         (slot),
    .cc_in_valid  (chain_valid[0]),
    .cc_in_write  (chain_write[0]),
    .cc_in_done   (chain_done[0]),
    .cc_in_addr   (chain_addr[0]),
    .cc_in_data   (chain_data[0]),
    .cc_out_valid (chain_valid[1]),
    .cc_out_write (chain_write[1]),
    .cc_out_done  (chain_done[1]),
    .cc_out_addr  (chain_addr[1]),
    .cc_out_data  (chain_data[1])
  );

  // ----------------------------------------------------------------------
  // Routing tables
  // ----------------------------------------------------------------------

  route_table #(
    .TABLE (0)
  ) u_table_a (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .lk_valid     (lk_valid[3:0]),
    .lk_addr      (lk_addr[31:0]),
    .lk_vc        (lk_vc[11:0]),
    .lk_rsp_valid (lk_rsp_valid[3:0]),
    .lk_rsp_field (lk_rsp_field[0]),
    .lk_flush     (lk_flush[0]),
    .cc_in_valid  (chain_valid[9]),
    .cc_in_write  (chain_write[9]),
    .cc_in_done   (chain_done[9]),
    .cc_in_addr   (chain_addr[9]),
    .cc_in_data   (chain_data[9]),
    .cc_out_valid (chain_valid[10]),
    .cc_out_write (chain_write[10]),
    .cc_out_done  (chain_done[10]),
    .cc_out_addr  (chain_addr[10]),
    .cc_out_data  (chain_data[10])
  );

  route_table #(
    .TABLE (1)
  ) u_table_b (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .lk_valid     (lk_valid[7:4]),
    .lk_addr      (lk_addr[63:32]),
    .lk_vc        (lk_vc[23:12]),
    .lk_rsp_valid (lk_rsp_valid[7:4]),
    .lk_rsp_field (lk_rsp_field[1]),
    .lk_flush     (lk_flush[1]),
    .cc_in_valid  (chain_valid[10]),
    .cc_in_write  (chain_write[10]),
    .cc_in_done   (chain_done[10]),
    .cc_in_addr   (chain_addr[10]),
    .cc_in_data   (chain_data[10]),
    .cc_out_valid (chain_valid[11]),
    .cc_out_write (chain_write[11]),
    .cc_out_done  (chain_done[11]),
    .cc_out_addr  (chain_addr[11]),
    .cc_out_data  (chain_data[11])
  );

  // ----------------------------------------------------------------------
  // Port columns
  // ----------------------------------------------------------------------

  for (genvar n = 0; n < NUM_PORTS; n++) begin : gen_port

    // Chain positions, see the order above
    localparam int COLUMN   = n % 4;
    localparam int IN_NODE  = 2 + 4 * COLUMN + n / 4 + ((COLUMN >= 2) ? 2 : 0);
    localparam int ARB_NODE = IN_NODE + 2;

    logic [NUM_PORTS-1:0] mux_port;
    logic                 mux_bcast;
    logic                 mux_eep;
    logic [VC_BITS-1:0]   mux_vc;

    in_port #(
      .PORT (n)
    ) u_in_port (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .rx_valid     (pin_rx_valid[n]),
      .rx_data      (pin_rx_data[n*WORD_BITS +: WORD_BITS]),
      .rx_vc        (pin_rx_vc[n*VC_BITS +: VC_BITS]),
      .rx_bcast     (pin_rx_bcast[n]),
      .rx_credit    (pin_rx_credit[n]),
      .rx_credit_vc (pin_rx_credit_vc[n*VC_BITS +: VC_BITS]),
      .ready        (pin_ready[n]),
      .lk_valid     (lk_valid[n]),
      .lk_addr      (lk_addr[n*8 +: 8]),
      .lk_vc        (lk_vc[n*VC_BITS +: VC_BITS]),
      .lk_rsp_valid (lk_rsp_valid[n]),
      .lk_rsp_field (lk_rsp_field[n / 4]),
      .lk_flush     (lk_flush[n / 4]),
      .req_valid    (req_valid[n]),
      .req_target   (req_target[n*PORT_BITS +: PORT_BITS]),
      .req_count    (req_count[n*2*NUM_VC +: 2*NUM_VC]),
      .req_end      (req_end[n*2*NUM_VC +: 2*NUM_VC]),
      .req_first    (req_first[n*2*NUM_VC +: 2*NUM_VC]),
      .req_tail     (req_tail[n*NUM_VC +: NUM_VC]),
      .req_next_valid  (req_next_valid[n]),
      .req_next_target (req_next_target[n*PORT_BITS +: PORT_BITS]),
      .req_next_vc     (req_next_vc[n*VC_BITS +: VC_BITS]),
      .req_next_end    (req_next_end[n]),
      .req_next_tail   (req_next_tail[n]),
      .gnt_valid    (gnt_valid),
      .gnt_port     (gnt_port),
      .gnt_vc       (gnt_vc),
      .gnt_commit   (gnt_commit),
      .st_credit    (st_credit),
      .st_sched     (st_sched),
      .st_locked    (st_locked),
      .st_owner     (st_owner),
      .st_enable    (st_enable),
      .xb_valid     (xb_valid[n]),
      .xb_data      (xb_data[n*WORD_BITS +: WORD_BITS]),
      .xb_vc        (xb_vc[n*VC_BITS +: VC_BITS]),
      .bf_valid     (bf_valid[n]),
      .bf_data      (bf_data[n*2*WORD_BITS +: 2*WORD_BITS]),
      .bf_pop       (bf_pop[n]),
      .cc_in_valid  (chain_valid[IN_NODE-1]),
      .cc_in_write  (chain_write[IN_NODE-1]),
      .cc_in_done   (chain_done[IN_NODE-1]),
      .cc_in_addr   (chain_addr[IN_NODE-1]),
      .cc_in_data   (chain_data[IN_NODE-1]),
      .cc_out_valid (chain_valid[IN_NODE]),
      .cc_out_write (chain_write[IN_NODE]),
      .cc_out_done  (chain_done[IN_NODE]),
      .cc_out_addr  (chain_addr[IN_NODE]),
      .cc_out_data  (chain_data[IN_NODE])
    );

    out_arbiter #(
      .PORT (n)
    ) u_out_arbiter (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .req_valid    (req_valid),
      .req_target   (req_target),
      .req_count    (req_count),
      .req_end      (req_end),
      .req_first    (req_first),
      .req_tail     (req_tail),
      .req_next_valid  (req_next_valid),
      .req_next_target (req_next_target),
      .req_next_vc     (req_next_vc),
      .req_next_end    (req_next_end),
      .req_next_tail   (req_next_tail),
      .all_gnt_valid   (gnt_valid),
      .all_gnt_port    (gnt_port),
      .all_gnt_vc      (gnt_vc),
      .gnt_valid    (gnt_valid[n]),
      .gnt_port     (gnt_port[n*PORT_BITS +: PORT_BITS]),
      .gnt_vc       (gnt_vc[n*VC_BITS +: VC_BITS]),
      .gnt_commit   (gnt_commit[n]),
      .st_credit    (st_credit[n*NUM_VC +: NUM_VC]),
      .st_sched     (st_sched[n*NUM_VC +: NUM_VC]),
      .st_locked    (st_locked[n*NUM_VC +: NUM_VC]),
      .st_owner     (st_owner[n*NUM_VC*PORT_BITS +: NUM_VC*PORT_BITS]),
      .st_enable    (st_enable[n]),
      .tx_credit    (pin_tx_credit[n]),
      .tx_credit_vc (pin_tx_credit_vc[n*VC_BITS +: VC_BITS]),
      .slot         (slot),
      .bc_req       (bc_req[n]),
      .bc_seq       (bc_seq),
      .bc_ack       (bc_ack[n]),
      .mux_port     (mux_port),
      .mux_bcast    (mux_bcast),
      .mux_eep      (mux_eep),
      .mux_vc       (mux_vc),
      .cc_in_valid  (chain_valid[ARB_NODE-1]),
      .cc_in_write  (chain_write[ARB_NODE-1]),
      .cc_in_done   (chain_done[ARB_NODE-1]),
      .cc_in_addr   (chain_addr[ARB_NODE-1]),
      .cc_in_data   (chain_data[ARB_NODE-1]),
      .cc_out_valid (chain_valid[ARB_NODE]),
      .cc_out_write (chain_write[ARB_NODE]),
      .cc_out_done  (chain_done[ARB_NODE]),
      .cc_out_addr  (chain_addr[ARB_NODE]),
      .cc_out_data  (chain_data[ARB_NODE])
    );

    out_port #(
      .PORT (n)
    ) u_out_port (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .xb_valid  (xb_valid),
      .xb_data   (xb_data),
      .xb_vc     (xb_vc),
      .bc_data   (bc_data),
      .mux_port  (mux_port),
      .mux_bcast (mux_bcast),
      .mux_eep   (mux_eep),
      .mux_vc    (mux_vc),
      .tx_valid  (pin_tx_valid[n]),
      .tx_data   (pin_tx_data[n*WORD_BITS +: WORD_BITS]),
      .tx_vc     (pin_tx_vc[n*VC_BITS +: VC_BITS]),
      .tx_bcast  (pin_tx_bcast[n])
    );

  end

endmodule
