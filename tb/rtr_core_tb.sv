// ----------------------------------------------------------------------
// rtr_core_tb.sv
// Self-checking testbench of the switch core
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module rtr_core_tb;

  import rtr_pkg::*;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int  PORTS          = NUM_PORTS;
  localparam int  DS_DEPTH       = 64;
  localparam int  RING_REPLY_MAX = 64;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int  RING_SETTLE    = 2;
  localparam logic [15:0] REG_SLOT = 16'h0001;

  // ----------------------------------------------------------------------
  // Run options
  // ----------------------------------------------------------------------

  string  test_name = "";
  int     seed = 1;
  real    period_ns = 7.14;
  longint watchdog_cycles = 0;

  // ----------------------------------------------------------------------
  // Design signals
  // ----------------------------------------------------------------------

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b1;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b1;
  logic        ring_in_valid  = 1'b0;
  logic [15:0] ring_in_data   = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en        = 1'b0;
  logic        scan_mode      = 1'b0;
  logic [7:0]  scan_in        = '0;
  logic [7:0]  scan_out;

  logic        rx_valid     [PORTS] = '{default: '0};
  logic [35:0] rx_data      [PORTS] = '{default: '0};
  logic [2:0]  rx_vc        [PORTS] = '{default: '0};
  logic        rx_bcast     [PORTS] = '{default: '0};
  logic        rx_credit    [PORTS];
  logic [2:0]  rx_credit_vc [PORTS];
  logic        tx_valid     [PORTS];
  logic [35:0] tx_data      [PORTS];
  logic [2:0]  tx_vc        [PORTS];
  logic        tx_bcast     [PORTS];
  logic        tx_credit    [PORTS] = '{default: '0};
  logic [2:0]  tx_credit_vc [PORTS] = '{default: '0};
  logic        ready        [PORTS];

`define RTR_PORT(n) \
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
    `RTR_PORT(0)
    `RTR_PORT(1)
    `RTR_PORT(2)
    `RTR_PORT(3)
    `RTR_PORT(4)
    `RTR_PORT(5)
    `RTR_PORT(6)
    `RTR_PORT(7)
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

`undef RTR_PORT

  // ----------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------

  rtr_ref_model model;

  longint cycle               = 0;
  longint ring_cycle          = 0;
  longint ring_up_cycles      = 0;
  longint tx_words            = 0;
  longint rx_words            = 0;
  real    ready_deadline      = 0.0;
  bit     ready_late_reported = 0;
  bit     first_reset_done    = 0;

  // Core reset entry: rising edges of clk since rst_n fell, and the state
  // of each port and of the ring when it fell
  int     reset_edges         = 0;
  real    last_rise_ns        = 0.0;
  bit     ready_at_fall [PORTS] = '{default: 0};
  longint reset_fall_ring     = -1;
  bit     reset_early         = 0;
  int     resets_early        = 0;
  int     resets_seen         = 0;

  // Lane controllers, receive side of the core
  typedef enum {LANE_ALTERNATE, LANE_WHOLE, LANE_RANDOM} lane_order_t;

  rtr_packet   lane_packets [PORTS][8][$];
  int          lane_index   [PORTS][8] = '{default: '{default: 0}};
  int          lane_credit  [PORTS][8] = '{default: '{default: 0}};
  bit          lane_pause   [PORTS][8] = '{default: '{default: 0}};
  rtr_frame    lane_frames  [PORTS][$];
  rtr_frame    lane_second  [PORTS];
  logic [38:0] lane_raw     [PORTS][$];
  bit          lane_gap     [PORTS] = '{default: 0};
  int          lane_rate    [PORTS] = '{default: 100};
  int          lane_rr      [PORTS] = '{default: 0};
  longint      lane_release [PORTS] = '{default: 0};
  lane_order_t lane_order   [PORTS] = '{default: LANE_ALTERNATE};
  int          sequence_number [PORTS][8] = '{default: '{default: 0}};
  int          frame_number    = 0;
  bit          table_reader_on = 0;
  bit          junk_offers     = 0;

  // Lane controllers, transmit side of the core
  typedef struct packed {
    longint     due;
    logic [2:0] vc;
  } free_entry_t;

  free_entry_t ds_free      [PORTS][$];
  int          ds_owed      [PORTS][8] = '{default: '{default: 0}};
  int          ds_occupied  [PORTS][8] = '{default: '{default: 0}};
  bit          ds_hold      [PORTS][8] = '{default: '{default: 0}};
  int          ds_allow     [PORTS][8] = '{default: '{default: 0}};
  int          ds_delay     [PORTS] = '{default: 2};
  int          ds_jitter    [PORTS] = '{default: 0};
  int          ds_rr        [PORTS] = '{default: 0};
  logic [2:0]  ds_bogus     [PORTS][$];
  int          tx_balance   [PORTS][8] = '{default: '{default: 0}};

  // Previous-cycle values
  bit          ready_prev   [PORTS] = '{default: 0};
  bit          tx_prev      [PORTS] = '{default: 0};

  // Ring master
  typedef struct packed {
    logic [63:0] words;
    longint      start_cycle;
    longint      start_up;
  } ring_frame_t;

  ring_frame_t ring_replies [$];
  ring_frame_t ring_forward [$];
  bit          ring_expect_reply   = 0;
  bit          ring_stale_check    = 0;
  int          ring_count          = 0;
  logic [15:0] ring_buffer [4]     = '{default: '0};
  longint      ring_frame_start    = 0;
  longint      ring_frame_start_up = 0;
  longint      ring_request_cycle  = 0;
  longint      ring_request_end_up = 0;
  bit          ring_cut            = 0;
  int          ring_latency_max    = 0;
  longint      ring_reply_start    = -1;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // Each clock reads its own options to avoid depending on the order in
  // which initial blocks start.
  initial begin
    real half;
    half = 7.14 / 2.0;
    if ($value$plusargs("period_ns=%f", half))
      half = half / 2.0;
    forever #(half) clk = ~clk;
  end

  initial begin
    int  phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(3.3 + 2.0 * (phase_seed % 23) + 0.37 * (phase_seed % 7));
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle        <= cycle + 1;
    reset_edges  <= rst_n ? 0 : reset_edges + 1;
    last_rise_ns  = $realtime;
  end

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // ----------------------------------------------------------------------
  // Mismatch reporting
  // ----------------------------------------------------------------------

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // ----------------------------------------------------------------------
  // Receive side lane controller
  // ----------------------------------------------------------------------

  function automatic bit lane_can_send(int port, int vc);
    rtr_packet packet;
    if (lane_packets[port][vc].size() == 0 || lane_pause[port][vc] || lane_credit[port][vc] <= 0)
      return 0;
    packet = lane_packets[port][vc][0];
    return packet.pause_at < 0 || lane_index[port][vc] < packet.pause_at;
  endfunction

  function automatic void lane_drive(int port, logic [35:0] data, logic [2:0] vc, logic bcast);
    rx_valid[port] = 1'b1;
    rx_data[port]  = data;
    rx_vc[port]    = vc;
    rx_bcast[port] = bcast;
    lane_gap[port] = 1;
  endfunction

  function automatic void lane_send_word(int port, int vc);
    rtr_packet packet;
    packet = lane_packets[port][vc][0];
    // A deleted header is timed by the word that leaves in its place, as
    // if that word had followed the header at full rate
    if (lane_index[port][vc] == 0) begin
      packet.header_cycle  = cycle;
      packet.arrival_cycle = cycle;
      packet.ahead         = model.packets_ahead(packet);
    end
    else if (lane_index[port][vc] == 1 && packet.deleted && cycle - 2 > packet.header_cycle)
      packet.header_cycle = cycle - 2;
    lane_drive(port, packet.words[lane_index[port][vc]], 3'(vc), 1'b0);
    rx_words++;
    lane_credit[port][vc]--;
    lane_index[port][vc]++;
    if (lane_index[port][vc] == packet.words.size()) begin
      packet.end_rx_cycle = cycle;
      void'(lane_packets[port][vc].pop_front());
      lane_index[port][vc] = 0;
    end
  endfunction

  // The VC of the next word, or -1 to send nothing. LANE_WHOLE stays on
  // the VC of a started packet, even while it has no credit, and takes
  // turns at packet starts. LANE_RANDOM draws among the VCs that can send.
  function automatic int lane_pick(int port);
    int choices [$];
    for (int v = 0; v < NUM_VC; v++) begin
      if (lane_order[port] == LANE_WHOLE && lane_index[port][v] > 0)
        return lane_can_send(port, v) ? v : -1;
      if (lane_can_send(port, v))
        choices.push_back(v);
    end
    if (choices.size() == 0)
      return -1;
    if (lane_order[port] == LANE_RANDOM)
      return choices[$urandom_range(choices.size() - 1)];
    foreach (choices[k])
      if (choices[k] > lane_rr[port])
        return choices[k];
    return choices[0];
  endfunction

  function automatic void lane_step(int port);
    int       source;
    rtr_frame frame;
    rx_valid[port] = 1'b0;
    rx_bcast[port] = 1'b0;
    rx_data[port]  = {$urandom, $urandom};
    rx_vc[port]    = 3'($urandom);
    // Words offered while ready is low must be ignored. The gap after one
    // keeps rx_valid from rising in two consecutive cycles at ready. The
    // lane sends nothing while rst_n is low, and the core may still take
    // words until it enters reset.
    if (!rst_n || !ready[port]) begin
      lane_gap[port] = 0;
      if (junk_offers && cycle[0] && ready[port] === 1'b0) begin
        rx_valid[port] = 1'b1;
        rx_bcast[port] = 1'($urandom);
        lane_gap[port] = 1;
      end
      return;
    end
    if (lane_gap[port]) begin
      lane_gap[port] = 0;
      return;
    end

    // Second word of a broadcast frame follows the first at once
    if (lane_second[port] != null) begin
      lane_drive(port, lane_second[port].words[1], 3'(lane_second[port].id), 1'b1);
      lane_second[port] = null;
      return;
    end

    if (cycle < lane_release[port] || $urandom_range(99) >= lane_rate[port])
      return;

    // Interleaving orders, packet words only
    if (lane_order[port] != LANE_ALTERNATE) begin
      source = lane_pick(port);
      if (source >= 0) begin
        lane_send_word(port, source);
        lane_rr[port] = source;
      end
      return;
    end

    for (int k = 1; k <= NUM_VC + 2; k++) begin
      source = (lane_rr[port] + k) % (NUM_VC + 2);
      if (source < NUM_VC && lane_can_send(port, source)) begin
        lane_send_word(port, source);
        lane_rr[port] = source;
        return;
      end
      if (source == NUM_VC && lane_frames[port].size() > 0) begin
        frame = lane_frames[port].pop_front();
        lane_drive(port, frame.words[0], 3'(frame.id), 1'b1);
        lane_second[port] = frame;
        lane_rr[port]     = source;
        return;
      end
      if (source == NUM_VC + 1 && lane_raw[port].size() > 0) begin
        lane_drive(port, lane_raw[port][0][35:0], lane_raw[port][0][38:36], 1'b0);
        void'(lane_raw[port].pop_front());
        lane_rr[port] = source;
        return;
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Transmit side lane controller
  // ----------------------------------------------------------------------

  function automatic void downstream_step(int port);
    int v;
    tx_credit[port]    = 1'b0;
    tx_credit_vc[port] = 3'($urandom);
    // Words freed while ready is low are announced with the free space
    // when it rises
    while (ds_free[port].size() > 0 && ds_free[port][0].due <= cycle) begin
      v = ds_free[port][0].vc;
      ds_occupied[port][v]--;
      if (rst_n && ready[port])
        ds_owed[port][v]++;
      void'(ds_free[port].pop_front());
    end
    if (!rst_n || !ready[port])
      return;
    if (ds_bogus[port].size() > 0) begin
      tx_credit[port]    = 1'b1;
      tx_credit_vc[port] = ds_bogus[port].pop_front();
      return;
    end
    for (int k = 1; k <= NUM_VC; k++) begin
      v = (ds_rr[port] + k) % NUM_VC;
      if (ds_owed[port][v] > 0 && (!ds_hold[port][v] || ds_allow[port][v] > 0)) begin
        tx_credit[port]    = 1'b1;
        tx_credit_vc[port] = 3'(v);
        ds_owed[port][v]--;
        if (ds_hold[port][v])
          ds_allow[port][v]--;
        tx_balance[port][v]++;
        ds_rr[port] = v;
        return;
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Port monitor
  // ----------------------------------------------------------------------

  function automatic void ready_rise(int port);
    for (int v = 0; v < NUM_VC; v++) begin
      lane_credit[port][v] = VC_DEPTH;
      ds_owed[port][v]     = ds_occupied[port][v] < DS_DEPTH ? DS_DEPTH - ds_occupied[port][v] : 0;
    end
  endfunction

  // The core enters reset at the second or third rising edge of clk
  // after rst_n falls. Its words and credit pulses before then are not
  // judged, since the lane controllers have forgotten their packets, but
  // its words take room at the far end.
  function automatic void monitor_reset(int port);
    int vc;
    if (reset_edges >= 3) begin
      if (ready[port] !== 1'b0 || tx_valid[port] !== 1'b0 || rx_credit[port] !== 1'b0)
        fail($sformatf("port %0d: ready %b tx_valid %b rx_credit %b %0d rising edges after rst_n fell", port,
                       ready[port], tx_valid[port], rx_credit[port], reset_edges));
    end else if (first_reset_done) begin
      if (reset_edges <= 1 && ready_at_fall[port] && ready[port] !== 1'b1 && !reset_early) begin
        reset_early = 1;
        resets_early++;
        if (resets_early == 1)
          fail($sformatf("port %0d: ready low %0d rising edges after rst_n fell, expected up to the second or third",
                         port, reset_edges));
      end
      vc = tx_vc[port];
      if (tx_valid[port] === 1'b1 && tx_bcast[port] === 1'b0 && vc < NUM_VC) begin
        ds_occupied[port][vc]++;
        ds_free[port].push_back('{due: cycle + ds_delay[port], vc: 3'(vc)});
      end
    end
    ready_prev[port] = 0;
    tx_prev[port]    = 0;
  endfunction

  function automatic void monitor_step(int port);
    int vc;
    if (!rst_n) begin
      monitor_reset(port);
      return;
    end
    if (!first_reset_done)
      return;
    if ($isunknown({ready[port], tx_valid[port], rx_credit[port]})) begin
      fail($sformatf("port %0d: X on ready, tx_valid or rx_credit", port));
      return;
    end

    // Ready
    if (ready[port] && !ready_prev[port])
      ready_rise(port);
    if (!ready[port] && ready_prev[port])
      fail($sformatf("port %0d: ready fell while rst_n is high", port));
    if (!ready[port] && $realtime >= ready_deadline && !ready_late_reported) begin
      fail($sformatf("port %0d: ready still low 4 cycles after rst_n rose", port));
      ready_late_reported = 1;
    end
    ready_prev[port] = ready[port];
    if (!ready[port]) begin
      if (tx_valid[port] || rx_credit[port])
        fail($sformatf("port %0d: tx_valid %b rx_credit %b before ready", port, tx_valid[port],
                       rx_credit[port]));
      tx_prev[port] = 0;
      return;
    end

    // Credit returned to the lane controller
    if (rx_credit[port]) begin
      vc = rx_credit_vc[port];
      if ($isunknown(rx_credit_vc[port]) || vc >= NUM_VC)
        fail($sformatf("port %0d: rx_credit with vc %b", port, rx_credit_vc[port]));
      else begin
        lane_credit[port][vc]++;
        if (lane_credit[port][vc] > VC_DEPTH)
          fail($sformatf("port %0d vc %0d: rx_credit beyond the words sent", port, vc));
      end
    end

    // Transmitted word
    if (tx_valid[port]) begin
      tx_words++;
      if (tx_prev[port])
        fail($sformatf("port %0d: tx_valid in two consecutive cycles", port));
      if ($isunknown({tx_data[port], tx_vc[port], tx_bcast[port]}))
        fail($sformatf("port %0d: X on tx_data %09h tx_vc %b tx_bcast %b", port, tx_data[port],
                       tx_vc[port], tx_bcast[port]));
      vc = tx_vc[port];
      if (!tx_bcast[port] && vc < NUM_VC) begin
        if (tx_balance[port][vc] <= 0)
          fail($sformatf("port %0d vc %0d: word %09h sent without credit", port, vc, tx_data[port]));
        tx_balance[port][vc]--;
        ds_occupied[port][vc]++;
        ds_free[port].push_back('{due: cycle + ds_delay[port] + $urandom_range(ds_jitter[port]),
                                  vc: 3'(vc)});
      end
      model.observe_tx(port, tx_vc[port], tx_data[port], tx_bcast[port]);
    end
    tx_prev[port] = tx_valid[port];
  endfunction

  always @(negedge clk) begin
    model.cycle = cycle;
    if (first_reset_done && rst_n && $isunknown({scan_out, ring_out_valid}))
      fail("X on scan_out or ring_out_valid");
    for (int p = 0; p < PORTS; p++) begin
      monitor_step(p);
      lane_step(p);
      downstream_step(p);
    end
    model.check_waits();
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        model.note_status(p, v, tx_balance[p][v], tx_credit[p] && tx_credit_vc[p] == 3'(v));
  end

  // ----------------------------------------------------------------------
  // Ring monitor
  // ----------------------------------------------------------------------

  function automatic void ring_dispatch();
    ring_frame_t frame;
    ring_frame_t expected;
    logic [3:0]  command;
    frame.words       = {ring_buffer[0], ring_buffer[1], ring_buffer[2], ring_buffer[3]};
    frame.start_cycle = ring_frame_start;
    frame.start_up    = ring_frame_start_up;
    command           = ring_buffer[0][15:12];
    if (ring_buffer[0][7:0] == RING_NODE && (command == RING_READ_REPLY || command == RING_WRITE_REPLY)
        && ring_expect_reply) begin
      ring_replies.push_back(frame);
      return;
    end
    if (ring_forward.size() == 0) begin
      fail($sformatf("unexpected ring frame %016h%s", frame.words,
                     ring_stale_check ? " after a ring reset" : ""));
      return;
    end
    expected = ring_forward.pop_front();
    if (frame.words !== expected.words)
      fail($sformatf("ring forwarded %016h, expected %016h", frame.words, expected.words));
    if (frame.start_cycle != expected.start_cycle + 2)
      fail($sformatf("ring forwarded frame %016h after %0d cycles, expected 2", frame.words,
                     frame.start_cycle - expected.start_cycle));
  endfunction

  always @(negedge ring_clk) begin
    if (rst_n)
      ring_up_cycles++;
    if (!ring_rst_n) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high while ring_rst_n is low");
      ring_count        = 0;
      ring_expect_reply = 0;
      ring_stale_check  = 1;
    end else if (first_reset_done) begin
      if ($isunknown(ring_out_valid))
        fail("X on ring_out_valid");
      else if (ring_out_valid) begin
        if (ring_count == 4)
          fail("ring frame longer than four words");
        else begin
          if (ring_count == 0) begin
            ring_frame_start    = ring_cycle;
            ring_frame_start_up = ring_up_cycles;
          end
          if ($isunknown(ring_out_data))
            fail("X on ring_out_data");
          ring_buffer[ring_count] = ring_out_data;
          ring_count++;
          if (ring_count == 4)
            ring_dispatch();
        end
      end else begin
        if (ring_count > 0 && ring_count < 4)
          fail($sformatf("ring frame of %0d words", ring_count));
        ring_count = 0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Ring master
  // ----------------------------------------------------------------------

  function automatic logic [63:0] ring_request(logic [3:0] command, logic [15:0] address,
                                               logic [31:0] data);
    return {command, 4'h0, RING_NODE, address, data};
  endfunction

  // Stops driving when the ring reset cuts the frame, since a frame that
  // resumes after the reset would start in the middle.
  task automatic ring_send(logic [63:0] frame);
    ring_cut = 0;
    @(negedge ring_clk);
    ring_request_cycle = ring_cycle;
    if (model.write_pending)
      model.pending_cycle = cycle;
    for (int k = 0; k < 4; k++) begin
      if (!ring_rst_n)
        ring_cut = 1;
      ring_in_valid = !ring_cut;
      ring_in_data  = frame[63 - 16 * k -: 16];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 16'($urandom);
    ring_request_end_up = ring_up_cycles;
  endtask

  task automatic ring_wait_reply(bit write, logic [15:0] address, logic [31:0] wdata,
                                 output logic [31:0] rdata, output logic [3:0] status);
    ring_frame_t reply;
    status = 4'hF;
    rdata  = '0;
    while (ring_replies.size() == 0) begin
      @(negedge ring_clk);
      if (ring_up_cycles - ring_request_end_up > RING_REPLY_MAX + 4) begin
        fail($sformatf("no ring reply to %s of %04h", write ? "write" : "read", address));
        ring_expect_reply = 0;
        return;
      end
    end
    reply = ring_replies.pop_front();
    ring_expect_reply = 0;
    ring_reply_start  = reply.start_cycle;
    if (reply.start_up - ring_request_end_up > RING_REPLY_MAX)
      fail($sformatf("ring reply to %04h after %0d cycles", address, reply.start_up - ring_request_end_up));
    if (reply.start_up - ring_request_end_up > ring_latency_max)
      ring_latency_max = int'(reply.start_up - ring_request_end_up);
    if (reply.words[63:60] != (write ? RING_WRITE_REPLY : RING_READ_REPLY) || reply.words[55:48] != RING_NODE)
      fail($sformatf("ring reply %016h to %s of %04h has the wrong command or node", reply.words,
                     write ? "write" : "read", address));
    if (reply.words[47:32] != address)
      fail($sformatf("ring reply %016h carries register %04h, expected %04h", reply.words,
                     reply.words[47:32], address));
    if (write && reply.words[31:0] != wdata)
      fail($sformatf("ring write reply to %04h carries %08h, expected %08h", address, reply.words[31:0], wdata));
    status = reply.words[59:56];
    rdata  = reply.words[31:0];
  endtask

  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] wdata,
                             output logic [31:0] rdata, output logic [3:0] status);
    ring_replies.delete();
    ring_expect_reply = 1;
    ring_stale_check  = 0;
    ring_send(ring_request(write ? RING_WRITE : RING_READ, address, write ? wdata : 32'h0));
    ring_wait_reply(write, address, wdata, rdata, status);
  endtask

  function automatic logic [3:0] block_status(logic [15:0] address);
    if (address <= 16'h0001 || (address >= 16'h0100 && address <= 16'h017F) ||
        (address >= 16'h0200 && address <= 16'h02FF) || (address >= 16'h1000 && address <= 16'h11FF))
      return 4'h0;
    return 4'h1;
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic [3:0]  status;
    model.write_pending   = 1;
    model.pending_address = address;
    model.pending_data    = data;
    ring_access(1, address, data, rdata, status);
    model.write_pending = 0;
    if (status != block_status(address))
      fail($sformatf("write of %04h: status %0d, expected %0d", address, status, block_status(address)));
    if (status == 4'h0)
      model.register_write(address, data);
  endtask

  // A write cut by a core reset is carried out again once the core has
  // left reset, and answered then. An access that the core finished just
  // before it entered reset, up to three rising edges after the fall, is
  // answered within 7 ring cycles of the fall, and the reset then clears
  // the register. A reply more than CUT_REPLY ring cycles after the fall
  // therefore answers a cut access, whose write must hold. A reply that
  // started before the fall leaves the reset value, and one in between
  // either value.
  localparam int CUT_REPLY = 8;

  task automatic check_cut_write(logic [15:0] address, logic [31:0] reset_value, logic [31:0] value);
    if (ring_reply_start > reset_fall_ring + CUT_REPLY)
      check_either(address, value, value);
    else if (ring_reply_start < reset_fall_ring)
      check_either(address, reset_value, reset_value);
    else
      check_either(address, reset_value, value);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    logic [31:0] expected;
    logic [3:0]  status;
    bit          known;
    ring_access(0, address, 32'h0, data, status);
    if (status != block_status(address))
      fail($sformatf("read of %04h: status %0d, expected %0d", address, status, block_status(address)));
    void'(model.register_read(address, expected, known));
    if (known && status != 4'hF && data !== expected)
      fail($sformatf("read of %04h: %08h, expected %08h", address, data, expected));
  endtask

  task automatic reg_check(logic [15:0] address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  function automatic logic [15:0] counter_address(int port, int offset);
    return 16'h0100 + 16'(16 * port + offset);
  endfunction

  function automatic logic [15:0] out_address(int port, int vc, int offset);
    return offset == 0 ? 16'h0200 + 16'(32 * port) : 16'h0200 + 16'(32 * port + 4 * vc + offset);
  endfunction

  function automatic logic [15:0] row_address(int row);
    return 16'h1000 + 16'(2 * row);
  endfunction

  task automatic write_row(int row, logic [63:0] value);
    reg_write(row_address(row), value[31:0]);
    reg_write(row_address(row) + 1, value[63:32]);
  endtask

  task automatic check_counters();
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 5; k++)
        reg_check(counter_address(p, k));
  endtask

  // ----------------------------------------------------------------------
  // Traffic
  // ----------------------------------------------------------------------

  function automatic logic [63:0] field_row(logic [9:0] field);
    logic [63:0] row;
    row = '0;
    for (int v = 0; v < 6; v++)
      row[10 * v +: 10] = field;
    return row;
  endfunction

  function automatic logic [35:0] tag(int source, int vc, int index, logic [7:0] low);
    return {4'b0, 3'(source), 3'(vc), 10'(sequence_number[source][vc]), 8'(index), low};
  endfunction

  // The tag in every word names the channel, the packet and the index, so
  // no two waiting packets share a word. The end mark is put in byte 0 or
  // byte 1, never over the tag in bytes 3 and 2. A one-word packet keeps
  // its address in byte 0 and its end in byte 1.
  function automatic rtr_packet make_packet(int source, int vc, int address, int length);
    logic [35:0] words[$];
    logic [35:0] last;
    int          ending;
    if (length == 1) begin
      last = tag(source, vc, 0, 8'(address));
      words.push_back({4'b0010, last[31:16], 8'hFD, 8'(address)});
    end else begin
      words.push_back(tag(source, vc, 0, 8'(address)));
      for (int k = 1; k < length - 1; k++)
        words.push_back(tag(source, vc, k, 8'($urandom)));
      last   = tag(source, vc, length - 1, 8'hFD);
      ending = $urandom_range(9);
      if (ending < 7)
        last[32] = 1'b1;
      else if (ending < 9) begin
        last[32]  = 1'b1;
        last[7:0] = 8'hFE;
      end else begin
        last[33]   = 1'b1;
        last[7:0]  = last[15:8];
        last[15:8] = 8'hFD;
      end
      words.push_back(last);
    end
    sequence_number[source][vc]++;
    return model.add_packet(source, vc, words);
  endfunction

  function automatic rtr_packet send_packet(int source, int vc, int address, int length);
    rtr_packet packet;
    packet = make_packet(source, vc, address, length);
    lane_packets[source][vc].push_back(packet);
    return packet;
  endfunction

  function automatic rtr_frame send_frame(int source, logic [7:0] kind, int slot_number, bit must_deliver);
    logic [35:0] first;
    logic [35:0] second;
    rtr_frame    frame;
    frame_number++;
    first  = {4'($urandom), 15'(frame_number), 3'(source), 6'(slot_number), kind};
    second = {$urandom, $urandom};
    frame  = model.add_frame(source, first, second, must_deliver);
    lane_frames[source].push_back(frame);
    return frame;
  endfunction

  function automatic void send_bad_vc(int source, int vc);
    lane_raw[source].push_back({3'(vc), 4'b0, 3'(source), 3'(vc), 10'(frame_number++), 16'($urandom)});
    model.bad_vc[source] = model.bump(model.bad_vc[source]);
  endfunction

  function automatic int lane_backlog(int port, int vc);
    return lane_packets[port][vc].size();
  endfunction

  function automatic bit lanes_empty();
    for (int p = 0; p < PORTS; p++) begin
      if (lane_frames[p].size() > 0 || lane_second[p] != null || lane_raw[p].size() > 0)
        return 0;
      for (int v = 0; v < NUM_VC; v++)
        if (lane_packets[p][v].size() > 0)
          return 0;
    end
    return 1;
  endfunction

  function automatic bit credits_home();
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        if (lane_credit[p][v] != VC_DEPTH)
          return 0;
    return 1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic release_all_holds();
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < 8; v++)
        ds_hold[p][v] = 0;
  endtask

  // Waits for every packet and frame to leave and every credit to come
  // home. Frames still waiting after a quiet spell were dropped.
  task automatic wait_idle(int limit, int quiet = 64);
    longint start;
    longint quiet_from;
    longint words_seen;
    start = cycle;
    while (!(lanes_empty() && model.idle() && credits_home())) begin
      wait_cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        report_stuck();
        return;
      end
    end
    quiet_from = cycle;
    words_seen = tx_words;
    while (cycle - quiet_from < quiet) begin
      wait_cycles(1);
      if (tx_words != words_seen) begin
        quiet_from = cycle;
        words_seen = tx_words;
      end
    end
    model.settle_frames();
  endtask

  function automatic void report_stuck();
    model.report_outstanding();
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < NUM_VC; v++) begin
        if (lane_packets[p][v].size() > 0)
          fail($sformatf("input %0d vc %0d: %0d packets not sent, word %0d of %s next, credit %0d", p, v,
                         lane_packets[p][v].size(), lane_index[p][v], lane_packets[p][v][0].describe(),
                         lane_credit[p][v]));
        if (lane_credit[p][v] != VC_DEPTH)
          fail($sformatf("input %0d vc %0d: %0d of %0d credits home", p, v, lane_credit[p][v], VC_DEPTH));
      end
  endfunction

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  // The lane controllers own the links, so every packet and frame that a
  // reset cuts is forgotten along with the core's state. Words already
  // downstream stay there until their own time to be freed.
  function automatic void flush_core();
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < 8; v++) begin
        lane_packets[p][v].delete();
        lane_index[p][v]  = 0;
        lane_pause[p][v]  = 0;
        lane_credit[p][v] = 0;
        ds_owed[p][v]     = 0;
        tx_balance[p][v]  = 0;
      end
      lane_frames[p].delete();
      lane_raw[p].delete();
      lane_second[p] = null;
      ds_bogus[p].delete();
      tx_prev[p] = 0;
    end
    model.core_reset();
  endfunction

  // A fall within 50 ps of a rising edge of clk is moved past it, so the
  // bench and the core count the same edges.
  task automatic core_reset_assert();
    real since;
    since = $realtime - last_rise_ns;
    if (since < 0.05 || since > period_ns - 0.05)
      #(0.1);
    for (int p = 0; p < PORTS; p++)
      ready_at_fall[p] = first_reset_done && ready[p] === 1'b1;
    reset_fall_ring = ring_cycle;
    reset_early     = 0;
    resets_seen    += first_reset_done;
    rst_n = 1'b0;
    flush_core();
  endtask

  task automatic core_reset_release();
    rst_n               = 1'b1;
    ready_deadline      = $realtime + 4.0 * period_ns;
    ready_late_reported = 0;
  endtask

  // Held for exactly 'length' periods from an arbitrary point in the cycle
  task automatic core_reset_pulse(real offset_ns, int length = 4);
    #(offset_ns);
    core_reset_assert();
    #(length * period_ns);
    core_reset_release();
  endtask

  task automatic ring_reset_pulse(real offset_ns);
    #(offset_ns);
    ring_rst_n = 1'b0;
    #(4.0 * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    bit all;
    all = 0;
    while (!all) begin
      wait_cycles(1);
      all = 1;
      for (int p = 0; p < PORTS; p++)
        all = all && ready[p] === 1'b1;
    end
  endtask

  // ----------------------------------------------------------------------
  // Common configuration
  // ----------------------------------------------------------------------

  // Links that must start without credit are held before the first ready
  function automatic void initial_holds();
    case (test_name)
      "two_vc": begin
        ds_hold[0][0] = 1;
        ds_hold[7][1] = 1;
      end
      "errors": begin
        ds_hold[3][NUM_VC - 1] = 1;
        ds_hold[4][0]          = 1;
        ds_hold[5][2 % NUM_VC] = 1;
        ds_hold[5][1]          = 1;
        ds_hold[6][0]          = 1;
      end
      "ecc":
        for (int p = 0; p < PORTS; p++)
          ds_hold[p][1 % NUM_VC] = 1;
      default: ;
    endcase
  endfunction

  // Row first + k sends every VC to output k
  task automatic write_direct_rows(bit delete, int first = 32);
    for (int k = 0; k < PORTS; k++)
      write_row(first + k, field_row({1'b0, delete, 8'(1 << k)}));
  endtask

  function automatic void set_downstream(int delay, int jitter);
    for (int p = 0; p < PORTS; p++) begin
      ds_delay[p]  = delay;
      ds_jitter[p] = jitter;
    end
  endfunction

  function automatic void set_rate(int rate);
    for (int p = 0; p < PORTS; p++)
      lane_rate[p] = rate;
  endfunction

  // ----------------------------------------------------------------------
  // Test: sustained workload
  // ----------------------------------------------------------------------

  task automatic test_workload();
    longint window_start;
    longint words_start;
    longint words;
    int     warmup;
    int     window;
    real    start_ns;
    write_direct_rows(0);
    set_rate(100);
    set_downstream(2, 2);
    warmup = 600;
    window = 2000;
    for (int step = 0; step < (warmup + window) / 16 + 1; step++) begin
      for (int p = 0; p < PORTS; p++)
        for (int v = 0; v < NUM_VC; v++)
          if (lane_backlog(p, v) < 2)
            void'(send_packet(p, v, 32 + (p + 4) % PORTS, $urandom_range(80, 160)));
      if (step == warmup / 16) begin
        window_start = cycle;
        words_start  = tx_words;
        start_ns     = $realtime;
      end
      wait_cycles(16);
    end
    words = tx_words - words_start;
    $display("FIGURE words_per_kcycle %0d", words * 1000 / (cycle - window_start));
    $display("FIGURE steady_start_ns %0d", longint'(start_ns));
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
    wait_idle(20000);
    rotating_packets(0, "words_per_kcycle_rotating");
    rotating_packets(1, "words_per_kcycle_rotating_path");
    deleted_headers();
    short_packets(1, "words_per_kcycle_short");
    alternating_packets();
    waiting_headers();
    three_word_bursts();
    blocked_short_packets();
    queued_addresses();
    claimed_streams();
    busy_claimers();
    standing_claims();
    crossed_waits();
    rotating_long_packets();
    two_output_packets();
    one_word_paths();
    interleaved_lanes();
    stream_behind_packet();
  endtask

  // Two-word logical-address packets, each input to the output of the
  // fixed pairing above, on VC 0 alone or on every VC. The headers of
  // one channel rotate over the first 'addresses' of ALIAS_ROWS, all of
  // which route to that output. The interface promises full rate for
  // packets that keep one output, so the figure is measured against 4,000.
  localparam int ALIAS_ROWS [4] = '{32, 160, 176, 192};
  localparam int SPARE_ROW      = 208;

  bit table_writes_done = 0;

  function automatic void rotating_top_up(int addresses, int vcs, int backlog, int first = 0, int offset = 4);
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < vcs; v++)
        while (lane_backlog(p, v) < backlog)
          void'(send_packet(p, v, ALIAS_ROWS[first + sequence_number[p][v] % addresses] + (p + offset) % PORTS, 2));
  endfunction

  task automatic short_packets(int addresses, string figure, int vcs = 1, bit row_writes = 0);
    longint tx_start;
    longint start;
    int     window;
    window = 1000;
    table_writes_done = !row_writes;
    for (int step = 0; step < (200 + window) / 16 + 1; step++) begin
      rotating_top_up(addresses, vcs, 8);
      if (step == 200 / 16) begin
        start    = cycle;
        tx_start = tx_words;
      end
      if (row_writes && step == 400 / 16)
        fork
          table_writes_under_load();
        join_none
      wait_cycles(16);
    end
    $display("FIGURE %s %0d", figure, (tx_words - tx_start) * 1000 / (cycle - start));
    while (!table_writes_done)
      wait_cycles(1);
    wait_idle(8000);
  endtask

  // A row in use is written with its own value, and a spare row with a
  // new one that is read back, while every table serves a lookup in
  // almost every cycle. A lookup that met a write and read the wrong row
  // sends its packet astray.
  task automatic table_writes_under_load();
    write_row(ALIAS_ROWS[2] + 5, field_row({2'b00, 8'h20}));
    write_row(SPARE_ROW, field_row({2'b01, 8'h08}));
    reg_check(row_address(SPARE_ROW) + 1);
    reg_check(row_address(ALIAS_ROWS[1] + 2));
    table_writes_done = 1;
  endtask

  // Headers that alternate two rows of one output, rotate over four, do
  // both on every VC, and rotate over four under table writes
  task automatic alternating_packets();
    for (int k = 1; k < 4; k++)
      write_direct_rows(0, ALIAS_ROWS[k]);
    short_packets(2, "words_per_kcycle_alternating");
    short_packets(4, "words_per_kcycle_four_addresses");
    short_packets(2, "words_per_kcycle_two_vc_alternating", NUM_VC);
    short_packets(4, "words_per_kcycle_row_writes", 1, 1);
  endtask

  // A paused packet of another input holds an output VC. One input sends
  // a packet for it and then eight two-word packets with eight other
  // addresses on the same VC, more than a route queue holds, so the last
  // ones are looked up at the head. None may leave before the holder
  // ends, and all then leave in order, each on its own output.
  task automatic queued_addresses();
    for (int round = 0; round < 2 * NUM_VC; round++) begin
      rtr_packet holder;
      rtr_packet blocked;
      rtr_packet queued [$];
      int        source;
      int        holder_port;
      int        output_port;
      int        vc;
      vc          = round % NUM_VC;
      source      = 1 + 2 * round;
      holder_port = (source + 5) % PORTS;
      output_port = (source + 3) % PORTS;
      holder = send_packet(holder_port, vc, output_port + 1, 20);
      holder.pause_at = 4;
      wait_cycles(60);
      if (holder.received != 3)
        fail($sformatf("%s should hold output %0d with 3 words sent", holder.describe(), output_port));
      blocked = send_packet(source, vc, ALIAS_ROWS[round % 4] + output_port, 2);
      for (int k = 0; k < 8; k++)
        queued.push_back(send_packet(source, vc, ALIAS_ROWS[k % 4] + (output_port + 1 + k / 4 + 2 * (k % 4)) % PORTS,
                                     k == 5 ? 1 : 2));
      wait_cycles(150);
      if (blocked.started)
        fail($sformatf("%s passed the lock of %s", blocked.describe(), holder.describe()));
      holder.pause_at = -1;
      wait_idle(4000);
    end
  endtask

  // Inputs 0 to 3 stream short packets on VC 0 to outputs 4 to 7, and
  // one of inputs 4 to 7 waits at each of those outputs with one packet
  // at a time. A routed header that waits there must be at tx within
  // HEADER_WAIT cycles of the other input's packet end. The interface
  // states no such bound yet, so HEADER_WAIT is the figure that the base
  // RTL meets.
  task automatic waiting_headers();
    localparam int HEADER_WAIT = 5;
    model.wait_limit = HEADER_WAIT;
    for (int o = 4; o < PORTS; o++)
      model.wait_check[o] = 1;
    for (int step = 0; step < 80; step++) begin
      for (int k = 0; k < 4; k++) begin
        int waiter;
        waiter = 4 + (k + 1) % 4;
        while (lane_backlog(k, 0) < 6)
          void'(send_packet(k, 0, 32 + 4 + k, step < 40 ? 2 : $urandom_range(2, 5)));
        if (lane_backlog(waiter, 0) == 0 && $urandom_range(2) == 0)
          void'(send_packet(waiter, 0, 32 + 4 + k, $urandom_range(1, 6)));
      end
      wait_cycles(16);
    end
    wait_idle(8000);
    for (int o = 4; o < PORTS; o++)
      model.wait_check[o] = 0;
    $display("FIGURE header_wait_cycles %0d", model.max_wait);
    if (model.wait_count == 0)
      fail("no header waited at a packet end");
  endtask

  // A holder packet of another input keeps the output VC locked while
  // each burst packet waits routed with its first three words in the head
  // buffer. Once the holder ends, the words of every burst packet must
  // leave every second cycle.
  task automatic three_word_bursts();
    int lengths[$];
    lengths = '{3, 3, 4, 5, 3};
    for (int o = 0; o < PORTS; o++) begin
      rtr_packet holder;
      rtr_packet bursts [$];
      int        burst_port;
      holder     = send_packet((o + 1) % PORTS, 1, o + 1, 12);
      burst_port = (o + 2) % PORTS;
      holder.pause_at = 4;
      wait_cycles(60);
      if (holder.received != 3)
        fail($sformatf("%s should hold output %0d with 3 words sent", holder.describe(), o));
      foreach (lengths[k]) begin
        bursts.push_back(send_packet(burst_port, 1, 32 + o, lengths[k]));
        bursts[k].burst_check = 1;
      end
      wait_cycles(100);
      foreach (bursts[k])
        if (bursts[k].started)
          fail($sformatf("%s passed the lock of %s", bursts[k].describe(), holder.describe()));
      holder.pause_at = -1;
      wait_idle(4000);
    end
  endtask

  // Packets of 'length' words, every packet of input i on VC i mod
  // NUM_VC. With 'rotate' set packet k of input i goes to output (i + k)
  // mod 8, and otherwise every packet goes to output (i + 4) mod 8. Path
  // headers of packets longer than one word are deleted, so that figure
  // counts the words in, and every other figure is the lower of the words
  // in and out. A VC that the core drains too slowly fills in the warm-up,
  // and the window then sees the rate at which the core frees its words.
  // Each lane keeps 16 words or more in hand, twice what it sends between
  // two top-ups.
  localparam int RATE_WARMUP = 600;
  localparam int RATE_WINDOW = 1000;

  task automatic packet_rate(bit path, int length, bit rotate, output longint rate);
    int     sent [PORTS];
    int     target;
    longint tx_start;
    longint rx_start;
    longint start;
    longint words_in;
    longint words_out;
    for (int p = 0; p < PORTS; p++)
      sent[p] = 0;
    for (int step = 0; step < (RATE_WARMUP + RATE_WINDOW) / 16 + 1; step++) begin
      for (int p = 0; p < PORTS; p++)
        while (lane_backlog(p, p % NUM_VC) * length < 16) begin
          target = rotate ? (p + sent[p]) % PORTS : (p + 4) % PORTS;
          void'(send_packet(p, p % NUM_VC, (path ? 1 : 32) + target, length));
          sent[p]++;
        end
      if (step == RATE_WARMUP / 16) begin
        start    = cycle;
        tx_start = tx_words;
        rx_start = rx_words;
      end
      wait_cycles(16);
    end
    words_in  = (rx_words - rx_start) * 1000 / (cycle - start);
    words_out = (tx_words - tx_start) * 1000 / (cycle - start);
    rate      = (path && length > 1) || words_in < words_out ? words_in : words_out;
    wait_idle(8000);
  endtask

  task automatic rotating_packets(bit path, string figure);
    longint rate;
    packet_rate(path, 2, 1, rate);
    $display("FIGURE %s %0d", figure, rate);
  endtask

  // Two-word packets on one VC whose headers are deleted, each input to
  // the output four ports on, which no other input uses. Even inputs use
  // path addresses, odd inputs rows whose field sets the deletion bit.
  // The figure counts the words in.
  localparam int DELETED_ROWS = 224;

  task automatic deleted_headers();
    longint rx_start;
    longint start;
    write_direct_rows(1, DELETED_ROWS);
    for (int step = 0; step < (RATE_WARMUP + RATE_WINDOW) / 16 + 1; step++) begin
      for (int p = 0; p < PORTS; p++)
        while (lane_backlog(p, p % NUM_VC) < 8)
          void'(send_packet(p, p % NUM_VC, (p % 2 == 0 ? 1 : DELETED_ROWS) + (p + 4) % PORTS, 2));
      if (step == RATE_WARMUP / 16) begin
        start    = cycle;
        rx_start = rx_words;
      end
      wait_cycles(16);
    end
    $display("FIGURE words_per_kcycle_deleted %0d", (rx_words - rx_start) * 1000 / (cycle - start));
    wait_idle(8000);
  endtask

  // Short packets, most of them one word long, queue in one VC of every
  // input behind a packet whose output VC is locked by a paused packet of
  // another input. Each must leave whole on its own output, in order, and
  // none after the blocked one may pass it.
  task automatic blocked_short_packets();
    int lengths[$];
    lengths = '{1, 1, 3, 1, 4, 2, 1, 1, 5, 1, 3, 2};
    for (int round = 0; round < 2 * NUM_VC; round++) begin
      rtr_packet packets [PORTS][$];
      rtr_packet holder;
      int        holder_port;
      int        blocked;
      int        vc;
      holder_port = round % 2 == 0 ? 4 : 0;
      blocked     = round % 2 == 0 ? 7 : 3;
      vc          = round / 2;
      holder = send_packet(holder_port, vc, blocked + 1, 20);
      holder.pause_at = 4;
      wait_cycles(60);
      if (holder.received != 3)
        fail($sformatf("%s should hold output %0d with 3 words sent", holder.describe(), blocked));
      for (int t = 0; t < PORTS; t++) begin
        if (t == holder_port)
          continue;
        for (int k = 0; k < 24; k++) begin
          int target;
          target = k == 5 ? blocked : (t + 3 * k) % PORTS;
          packets[t].push_back(send_packet(t, vc, k % 3 == 0 ? 1 + target : 32 + target,
                                           lengths[(k + t) % lengths.size()]));
        end
      end
      wait_cycles(600);
      for (int t = 0; t < PORTS; t++) begin
        int first_blocked;
        int moved;
        first_blocked = -1;
        moved         = 0;
        foreach (packets[t][k]) begin
          if (first_blocked < 0 && packets[t][k].target == blocked)
            first_blocked = k;
          if (packets[t][k].started)
            moved++;
        end
        if (first_blocked >= 0 && moved != first_blocked)
          fail($sformatf("input %0d: %0d packets left before the blocked one, expected %0d", t, moved,
                         first_blocked));
      end
      holder.pause_at = -1;
      wait_idle(8000);
    end
  endtask

  // One input streams two-word packets with one address to an output VC
  // while a header of another input waits for it with nothing else to
  // send. No stream packet whose first word leaves more than CLAIM_BOUND
  // cycles after the waiting header's rx_valid cycle may go ahead of it.
  // The header arrives at a different phase of the stream in every round.
  task automatic claimed_streams();
    localparam int CLAIM_BOUND = 16;
    int worst;
    worst = 0;
    for (int round = 0; round < 8; round++) begin
      rtr_packet stream [$];
      rtr_packet waiter;
      int        streamer;
      int        waiting_port;
      int        output_port;
      int        vc;
      int        ahead;
      int        earlier;
      streamer     = round;
      output_port  = (round + 3) % PORTS;
      waiting_port = (round + 6) % PORTS;
      vc           = round % NUM_VC;

      // Stream in steady state, then the waiting header
      for (int step = 0; step < 10; step++) begin
        while (lane_backlog(streamer, vc) < 8)
          stream.push_back(send_packet(streamer, vc, 32 + output_port, 2));
        wait_cycles(4);
      end
      wait_cycles(round);
      waiter = send_packet(waiting_port, vc, 32 + output_port, 2 + round % 3);
      while (waiter.header_cycle < 0 || cycle < waiter.header_cycle + 160) begin
        while (lane_backlog(streamer, vc) < 8)
          stream.push_back(send_packet(streamer, vc, 32 + output_port, 2));
        wait_cycles(4);
      end
      wait_idle(4000);

      ahead  = 0;
      earlier = 0;
      foreach (stream[k]) begin
        if (stream[k].first_cycle >= 0 && stream[k].first_cycle <= waiter.header_cycle)
          earlier++;
        if (stream[k].first_cycle > waiter.header_cycle + CLAIM_BOUND
            && (waiter.first_cycle < 0 || stream[k].first_cycle < waiter.first_cycle))
          ahead++;
      end
      if (earlier == 0)
        fail($sformatf("input %0d had not started its stream to output %0d vc %0d before %s arrived",
                       streamer, output_port, vc, waiter.describe()));
      if (ahead > 0)
        fail($sformatf("%0d packets of input %0d left output %0d vc %0d ahead of %s more than %0d cycles after its header",
                       ahead, streamer, output_port, vc, waiter.describe(), CLAIM_BOUND));
      if (waiter.first_cycle >= 0 && waiter.first_cycle - waiter.header_cycle > worst)
        worst = int'(waiter.first_cycle - waiter.header_cycle);
    end
    $display("FIGURE claim_wait_cycles %0d", worst);
  endtask

  // As above, but the waiting input also streams two-word packets on its
  // other VC to a third output, so it requests the waiting output only in
  // cycles without a ready channel. Its claim must still stop the stream,
  // which goes on for 300 cycles after the waiting header.
  task automatic busy_claimers();
    int worst;
    worst = 0;
    for (int round = 0; round < 4; round++) begin
      rtr_packet stream [$];
      rtr_packet waiter;
      int        streamer;
      int        waiting_port;
      int        output_port;
      int        other_port;
      int        vc;
      int        later;
      streamer     = round;
      output_port  = (round + 3) % PORTS;
      waiting_port = (round + 6) % PORTS;
      other_port   = (round + 2) % PORTS;
      vc           = round % NUM_VC;

      for (int step = 0; step < 10; step++) begin
        while (lane_backlog(streamer, vc) < 8)
          stream.push_back(send_packet(streamer, vc, 32 + output_port, 2));
        while (lane_backlog(waiting_port, (vc + 1) % NUM_VC) < 8)
          void'(send_packet(waiting_port, (vc + 1) % NUM_VC, 32 + other_port, 2));
        wait_cycles(4);
      end
      waiter = send_packet(waiting_port, vc, 32 + output_port, 2);
      while (waiter.header_cycle < 0 || cycle < waiter.header_cycle + 300) begin
        while (lane_backlog(streamer, vc) < 8)
          stream.push_back(send_packet(streamer, vc, 32 + output_port, 2));
        while (lane_backlog(waiting_port, (vc + 1) % NUM_VC) < 8)
          void'(send_packet(waiting_port, (vc + 1) % NUM_VC, 32 + other_port, 2));
        wait_cycles(4);
      end
      wait_idle(4000);

      later = 0;
      foreach (stream[k])
        if (waiter.first_cycle >= 0 && stream[k].first_cycle > waiter.first_cycle
            && stream[k].first_cycle <= waiter.header_cycle + 300)
          later++;
      if (later == 0)
        fail($sformatf("%s waited through the stream of input %0d on output %0d vc %0d", waiter.describe(),
                       streamer, output_port, vc));
      if (waiter.first_cycle >= 0 && waiter.first_cycle - waiter.header_cycle > worst)
        worst = int'(waiter.first_cycle - waiter.header_cycle);
    end
    $display("FIGURE busy_claim_wait_cycles %0d", worst);
  endtask

  function automatic int unstarted(rtr_packet packets[$]);
    int count;
    count = 0;
    foreach (packets[k])
      if (!packets[k].started)
        count++;
    return count;
  endfunction

  // A holder input sends 16-word packets to an output VC while a header
  // of another input waits for it. The waiting input gets a 40-word packet
  // for a third output on its other VC a few cycles after the waiting
  // header and leaves the waiting output for it, so the waiting first word
  // is out of the request when the holder's packet ends. In the base
  // revision its claim stands meanwhile, so no holder packet whose first
  // word leaves more than CLAIM_BOUND cycles after the waiting header's
  // rx_valid cycle may go ahead of it. The final revision ends a claim when
  // the claimer's request drops the first word, so the case runs in the
  // base only.
  task automatic standing_claim(int output_port, int streamer, int waiting_port, int other_port, int vc,
                                int phase, ref int away_first);
    localparam int CLAIM_BOUND = 16;
    rtr_packet stream [$];
    rtr_packet waiter;
    rtr_packet away;
    int        ahead;

    // Holder in steady state, then the waiting header at its phase
    for (int step = 0; step < 12; step++) begin
      while (unstarted(stream) < 2)
        stream.push_back(send_packet(streamer, vc, 32 + output_port, 16));
      wait_cycles(4);
    end
    wait_cycles(12 * phase);
    waiter = send_packet(waiting_port, vc, 32 + output_port, 2);
    away   = null;
    while (waiter.header_cycle < 0 || cycle < waiter.header_cycle + 150) begin
      if (away == null && waiter.header_cycle >= 0 && cycle >= waiter.header_cycle + 2 + 2 * phase)
        away = send_packet(waiting_port, (vc + 1) % NUM_VC, 32 + other_port, 40);
      while (unstarted(stream) < 2)
        stream.push_back(send_packet(streamer, vc, 32 + output_port, 16));
      wait_cycles(1);
    end
    wait_idle(4000);

    if (waiter.first_cycle > away.first_cycle)
      away_first++;
    ahead = 0;
    foreach (stream[k])
      if (stream[k].first_cycle > waiter.header_cycle + CLAIM_BOUND
          && (waiter.first_cycle < 0 || stream[k].first_cycle < waiter.first_cycle))
        ahead++;
    if (ahead > 0)
      fail($sformatf("%0d packets of input %0d left output %0d vc %0d ahead of %s while it was away on output %0d",
                     ahead, streamer, output_port, vc, waiter.describe(), other_port));
  endtask

  // Every output on both VCs, two phases of the holder's packet
  task automatic standing_claims();
    int away_first;
    away_first = 0;
    if (model.final_revision)
      return;
    for (int round = 0; round < 2 * PORTS; round++) begin
      int output_port;
      int phase;
      output_port = round % PORTS;
      phase       = round / PORTS;
      standing_claim(output_port, (output_port + 4) % PORTS, (output_port + 3 + 2 * phase) % PORTS,
                     (output_port + 6) % PORTS, (round + phase) % NUM_VC, phase, away_first);
    end
    $display("BENCH NOTE standing claims: the waiting header left after its input's other packet in %0d of %0d rounds",
             away_first, 2 * PORTS);
    if (away_first == 0)
      fail("no waiting header stood its claim while its input was away");
  endtask

  // Output 0 with every input as the holder on both VCs. The claim mask is
  // formed per input, so one output is swept over all of them.
  task automatic standing_claim_holders();
    int away_first;
    away_first = 0;
    if (model.final_revision)
      return;
    write_direct_rows(0);
    set_downstream(2, 2);
    for (int holder = 0; holder < PORTS; holder++)
      for (int vc = 0; vc < NUM_VC; vc++)
        standing_claim(0, holder, (holder + 3) % PORTS, 1 + holder % (PORTS - 1), vc, (holder + vc) % 2,
                       away_first);
    $display("BENCH NOTE standing claims at output 0: the waiting header left after its input's other packet in %0d of %0d rounds",
             away_first, NUM_VC * PORTS);
    if (away_first == 0)
      fail("no waiting header stood its claim at output 0 while its input was away");
  endtask

  // Two inputs each hold an output VC with a paused packet and then wait
  // for the output VC that the other holds, on the other VC, for longer
  // than 64 cycles. Once the paused packets go on, all four must finish.
  task automatic crossed_waits();
    for (int round = 0; round < 2; round++) begin
      rtr_packet holders [2];
      rtr_packet waiters [2];
      int        inputs  [2];
      int        outputs [2];
      int        vcs     [2];
      inputs  = '{1 + round, 6 - round};
      outputs = '{2 + round, 5 + round};
      vcs     = '{round % NUM_VC, (round + 1) % NUM_VC};
      for (int k = 0; k < 2; k++) begin
        holders[k] = send_packet(inputs[k], vcs[k], 32 + outputs[k], 16);
        holders[k].pause_at = 4;
      end
      wait_cycles(60);
      for (int k = 0; k < 2; k++)
        if (!holders[k].started)
          fail($sformatf("%s should hold output %0d", holders[k].describe(), outputs[k]));

      for (int k = 0; k < 2; k++)
        waiters[k] = send_packet(inputs[k], vcs[1 - k], 32 + outputs[1 - k], 3);
      wait_cycles(120);
      for (int k = 0; k < 2; k++)
        if (waiters[k].started)
          fail($sformatf("%s passed the lock of %s", waiters[k].describe(), holders[1 - k].describe()));

      for (int k = 0; k < 2; k++)
        holders[k].pause_at = -1;
      wait_cycles(400);
      for (int k = 0; k < 2; k++) begin
        if (holders[k].received != holders[k].expected.size())
          fail($sformatf("%s did not finish after the crossed wait", holders[k].describe()));
        if (waiters[k].received != waiters[k].expected.size())
          fail($sformatf("%s did not finish after the crossed wait", waiters[k].describe()));
      end
      wait_idle(4000);
    end
  endtask

  // Logical packets of 3 to 6 words that change output with every packet,
  // the lowest of the four lengths
  task automatic rotating_long_packets();
    longint rate;
    longint lowest;
    lowest = 4000;
    for (int length = 3; length <= 6; length++) begin
      packet_rate(0, length, 1, rate);
      $display("BENCH NOTE rotating logical packets of %0d words: %0d words per 1,000 cycles", length, rate);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE words_per_kcycle_rotating_long %0d", lowest);
  endtask

  // Inputs 0 to 3 send logical packets of 2 to 8 words on both VCs, VC 0
  // to output p and VC 1 to output p + 4, and in the default lane order
  // each lane alternates its two VCs. No other input sends. The rate is
  // the lower of the words in and out, against 2,000 for four inputs.
  task automatic two_output_rate(int warmup, int window, output longint rate);
    longint tx_start;
    longint rx_start;
    longint start;
    longint words_in;
    longint words_out;
    for (int step = 0; step < (warmup + window) / 16 + 1; step++) begin
      for (int p = 0; p < 4; p++)
        for (int v = 0; v < 2; v++)
          while (lane_backlog(p, v) < 6)
            void'(send_packet(p, v, 32 + p + 4 * v, $urandom_range(2, 8)));
      if (step == warmup / 16) begin
        start    = cycle;
        tx_start = tx_words;
        rx_start = rx_words;
      end
      wait_cycles(16);
    end
    words_in  = (rx_words - rx_start) * 1000 / (cycle - start);
    words_out = (tx_words - tx_start) * 1000 / (cycle - start);
    rate      = words_in < words_out ? words_in : words_out;
    wait_idle(8000);
  endtask

  task automatic two_output_packets();
    longint rate;
    two_output_rate(RATE_WARMUP, RATE_WINDOW, rate);
    $display("FIGURE words_per_kcycle_two_outputs %0d", rate);
  endtask

  // The same traffic in other lane orders. Even inputs send whole packets
  // while odd inputs draw the VC of every word, then all four draw. The
  // window is long because a lane that sends slightly faster than the
  // core drains it takes more than 10,000 cycles to fill its two VCs.
  localparam int INTERLEAVE_WARMUP = 2000;
  localparam int INTERLEAVE_WINDOW = 20000;

  task automatic interleaved_lanes();
    longint rate;
    for (int p = 0; p < 4; p++)
      lane_order[p] = p % 2 == 0 ? LANE_WHOLE : LANE_RANDOM;
    two_output_rate(INTERLEAVE_WARMUP, INTERLEAVE_WINDOW, rate);
    $display("FIGURE words_per_kcycle_two_outputs_mixed %0d", rate);

    for (int p = 0; p < 4; p++)
      lane_order[p] = LANE_RANDOM;
    two_output_rate(INTERLEAVE_WARMUP, INTERLEAVE_WINDOW, rate);
    $display("FIGURE words_per_kcycle_two_outputs_random %0d", rate);

    for (int p = 0; p < 4; p++)
      lane_order[p] = LANE_ALTERNATE;
  endtask

  // One-word path packets on one VC, each input to an output of its own,
  // then packet k of input i to output (i + k) mod 8. Every lane sends its
  // packet k in the same cycle, so no two inputs offer a packet to one
  // output at once, and both figures are held to full rate.
  task automatic one_word_paths();
    longint rate;
    packet_rate(1, 1, 0, rate);
    $display("FIGURE words_per_kcycle_one_word_path %0d", rate);
    packet_rate(1, 1, 1, rate);
    $display("FIGURE words_per_kcycle_one_word_rotating %0d", rate);
  endtask

  // Each input p sends a path packet of 8 to 40 words on VC 1 to output
  // p + 5, and once two of its words have left, one-word path packets on
  // VC 0 to the same output. Every lane draws the VC of each word, so the
  // two VCs interleave until the long packet is in. Credit returns one
  // cycle after each word, so no output is blocked, and the rate of the
  // one-word streams is measured once every long packet has left.
  localparam int BEHIND_WINDOW = 3000;

  task automatic stream_behind_packet();
    rtr_packet long_packets [PORTS];
    longint    tx_start;
    longint    rx_start;
    longint    start;
    longint    words_in;
    longint    words_out;
    bit        streaming    [PORTS];
    bit        all_done;
    set_downstream(1, 0);
    for (int p = 0; p < PORTS; p++) begin
      lane_order[p]   = LANE_RANDOM;
      streaming[p]    = 0;
      long_packets[p] = send_packet(p, 1, 1 + (p + 5) % PORTS, $urandom_range(8, 40));
    end

    all_done = 0;
    start    = -1;
    while (start < 0 || cycle < start + BEHIND_WINDOW) begin
      for (int p = 0; p < PORTS; p++) begin
        streaming[p] = streaming[p] || long_packets[p].received >= 2;
        if (streaming[p])
          while (lane_backlog(p, 0) < 16)
            void'(send_packet(p, 0, 1 + (p + 5) % PORTS, 1));
      end
      if (start < 0) begin
        all_done = 1;
        foreach (long_packets[p])
          all_done = all_done && long_packets[p].received == long_packets[p].expected.size();
        if (all_done) begin
          start    = cycle;
          tx_start = tx_words;
          rx_start = rx_words;
        end
      end
      wait_cycles(8);
    end
    words_in  = (rx_words - rx_start) * 1000 / (cycle - start);
    words_out = (tx_words - tx_start) * 1000 / (cycle - start);
    $display("BENCH NOTE one-word streams behind a long packet: %0d words in and %0d out per 1,000 cycles",
             words_in, words_out);
    $display("FIGURE words_per_kcycle_stream_behind_packet %0d", words_in < words_out ? words_in : words_out);
    for (int p = 0; p < PORTS; p++)
      lane_order[p] = LANE_ALTERNATE;
    set_downstream(2, 2);
    wait_idle(8000);
  endtask

  // The rate cases above alone, for a short run. The bench is at its
  // twelve runs, so the workload run ends with them.
  task automatic test_rates();
    write_direct_rows(0);
    set_rate(100);
    set_downstream(2, 2);
    rotating_long_packets();
    two_output_packets();
    one_word_paths();
    interleaved_lanes();
    stream_behind_packet();
  endtask

  // ----------------------------------------------------------------------
  // Test: header latency
  // ----------------------------------------------------------------------

  task automatic burst(int ports[$], int targets[$], bit logical, int limit);
    rtr_packet packet;
    longint    start;
    start = cycle + 4;
    foreach (ports[k]) begin
      lane_release[ports[k]] = start;
      packet = send_packet(ports[k], $urandom_range(NUM_VC - 1),
                           logical ? 32 + targets[k] : 1 + targets[k], $urandom_range(1, 6));
      packet.latency_limit = limit;
    end
    wait_idle(2000);
  endtask

  task automatic ring_table_reader();
    int row;
    while (table_reader_on) begin
      row = 32 + $urandom_range(7);
      reg_check(row_address(row) + ($urandom_range(1)));
    end
  endtask

  // A header due at tx exactly 10 cycles after its rx_valid cycle
  task automatic exact_header(int port, int vc, int address, int length, longint start);
    rtr_packet packet;
    lane_release[port] = start;
    packet = send_packet(port, vc, address, length);
    packet.latency_limit = 10;
    packet.latency_exact = 1;
    wait_idle(2000);
  endtask

  // A header at an idle VC is looked up even when it repeats the kept
  // address of its VC, so the second of two lone headers of one channel
  // to one address takes the 10 cycles of the first
  task automatic repeated_lone_headers();
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        repeat (2)
          exact_header(p, v, 32 + (p + 2 + v) % PORTS, $urandom_range(1, 4), cycle + 4);
  endtask

  // The copier input sends a long packet and then a short one to one
  // address, and another input of its table group sends a lone header in
  // the cycle of the short packet's header. The copier's VC is active
  // then, so that header takes the kept route and no table cycle, and the
  // lone header has the table to itself. The lone input's own earlier
  // lookup was the table's last, so a lookup of the copier in that cycle
  // would go first and make the lone header late.
  task automatic kept_route_beside_lone_header();
    for (int copier = 0; copier < PORTS; copier++)
      for (int offset = 1; offset < 4; offset++) begin
        longint start;
        int     lone;
        int     vc;
        int     lone_vc;
        lone    = (copier & 4) + (copier + offset) % 4;
        vc      = (offset + 1) % NUM_VC;
        lone_vc = offset % NUM_VC;
        start   = cycle + 4;
        lane_release[copier] = start;
        lane_release[lone]   = start + 2;
        void'(send_packet(copier, vc, 32 + (copier + 4) % PORTS, 12));
        void'(send_packet(copier, vc, 32 + (copier + 4) % PORTS, 2));
        void'(send_packet(lone, lone_vc, 32 + (lone + 4) % PORTS, 2));
        while (cycle < start + 16)
          wait_cycles(1);
        exact_header(lone, lone_vc, 32 + (lone + 4) % PORTS, 2, start + 24);
      end
  endtask

  // An input streams a long packet on one VC to an output that takes it
  // at full rate. Some 40 cycles after the stream's header the lane puts
  // a three-word path packet on the other VC, for an idle output, between
  // the stream's words. The word that leaves in place of its deleted
  // header is due exactly 10 cycles after the header.
  task automatic lone_header_beside_stream(int source, int vc, int stream_output, int lone_output, int length,
                                           int delay);
    rtr_packet stream;
    rtr_packet lone;
    stream = send_packet(source, vc, 1 + stream_output, length);
    while (stream.header_cycle < 0)
      wait_cycles(1);
    wait_cycles(delay);
    lone = send_packet(source, (vc + 1) % NUM_VC, 1 + lone_output, 3);
    lone.latency_limit = 10;
    lone.latency_exact = 1;
    wait_idle(2000);
  endtask

  // The same with the long packet stopped at its output after it has
  // started, by a stream of another input on a VC of higher priority
  // there. The path packet follows that stream's header by 4 to 16
  // cycles, so it arrives around the stream's first word at the output.
  task automatic lone_header_beside_held_stream();
    for (int round = 0; round < 4; round++) begin
      rtr_packet held;
      rtr_packet rival;
      rtr_packet lone;
      int        source;
      int        vc;
      int        other_vc;
      int        busy;
      source   = 2 + 4 * (round % 2);
      vc       = round / 2 % NUM_VC;
      other_vc = (vc + 1) % NUM_VC;
      busy     = (source + 6) % PORTS;
      reg_write(out_address(busy, other_vc, 1), 32'h3);
      held = send_packet(source, vc, 1 + busy, 60);
      while (held.first_cycle < 0)
        wait_cycles(1);
      wait_cycles(10);
      rival = send_packet((source + 2) % PORTS, other_vc, 1 + busy, 100);
      while (rival.header_cycle < 0)
        wait_cycles(1);
      wait_cycles(4 + 4 * round);
      lone = send_packet(source, other_vc, 1 + (source + 7) % PORTS, 3);
      lone.latency_limit = 10;
      lone.latency_exact = 1;
      wait_idle(2000);
      reg_write(out_address(busy, other_vc, 1), 32'h0);
    end
  endtask

  // Input 'port' receives a one-word logical header on one VC and two
  // cycles later a path header on its other VC, for an idle output. The
  // path header's route can meet the other VC's table reply in one cycle,
  // which costs one cycle, so it leaves after 10 or 11 cycles. In the
  // loaded rounds the three other ports of the table group each receive a
  // logical header in the cycle of the first, so that lookup waits its
  // turn in the table.
  task automatic path_beside_lookup();
    for (int round = 0; round < 8; round++) begin
      rtr_packet packet;
      longint    start;
      int        port;
      int        group;
      int        vc;
      bit        loaded;
      port   = round % 2 == 0 ? 3 + 4 * (round / 2 % 2) : 4 * (round / 2 % 2);
      group  = port & 4;
      vc     = round / 2 % NUM_VC;
      loaded = round >= 4;
      start  = cycle + 4;
      for (int k = 0; k < 4; k++) begin
        int source;
        source = group + k;
        if (source != port && !loaded)
          continue;
        lane_release[source] = start;
        lane_rr[source]      = (vc + NUM_VC + 1) % (NUM_VC + 2);
        packet = send_packet(source, vc, 32 + group + (k + 1) % 4, 1);
        packet.latency_limit = 13;
      end
      packet = send_packet(port, (vc + 1) % NUM_VC, 1 + (group ^ 4) + port % 4, $urandom_range(1, 4));
      packet.latency_limit = 11;
      wait_idle(2000);
    end
  endtask

  // VC 'vc' of the source input holds a one-word packet for an output VC
  // that a paused packet of another input has locked, and behind it
  // 'backlog' one-word path packets for four other outputs, more than the
  // route queue takes. Once the lock ends, the headers that have no entry
  // are looked up as they reach the head buffer, the first about 11 cycles
  // after the release. When logical_at names a packet, that one is logical
  // and is looked up at the head of its VC about 25 cycles after the
  // release, and the four path headers behind it are looked up in the
  // cycles that follow its reply. A lone one-word path header on the
  // other VC for an idle output arrives 'offset' cycles after the release
  // and must leave after exactly 10 cycles. No table reply of the
  // backlogged VC can meet its result, since its lookup starts no earlier
  // than the logical reply. At offset 24, with the backlog on either VC,
  // the lone header's rx cycle meets the start of a head lookup of the
  // backlogged VC, and the path header must start first.
  task automatic lone_header_beside_backlog(int vc, int backlog, int logical_at, int first_offset,
                                            int last_offset);
    for (int source = 0; source < PORTS; source++)
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        rtr_packet holder;
        rtr_packet lone;
        int        blocked;
        int        target;
        blocked = (source + 2) % PORTS;

        // Lock and backlog
        holder = send_packet((source + 1) % PORTS, vc, 1 + blocked, 3);
        holder.pause_at = 2;
        while (holder.first_cycle < 0)
          wait_cycles(1);
        void'(send_packet(source, vc, 1 + blocked, 1));
        for (int k = 0; k < backlog; k++) begin
          target = (source + 3 + k % 4) % PORTS;
          void'(send_packet(source, vc, k == logical_at ? 32 + target : 1 + target, 1));
        end
        while (lane_backlog(source, vc) > 0)
          wait_cycles(1);
        wait_cycles(10);

        // Release and lone header
        holder.pause_at      = -1;
        lane_release[source] = cycle + offset;
        lone = send_packet(source, (vc + 1) % NUM_VC, 1 + (source + 7) % PORTS, 1);
        lone.latency_limit = 10;
        lone.latency_exact = 1;

        // No frames are sent, so a short quiet spell will do
        wait_idle(2000, 8);
      end
  endtask

  // Input 'source' holds a one-word packet at a blocked output on VC
  // 'vc', then receives six logical headers on its other VC and behind
  // them a logical and a path header on 'vc'. Each table lookup holds the
  // slot for three cycles, so the last other-VC lookup and the logical
  // header of 'vc' fill both deferred places when the path header arrives,
  // and the path header is counted. It must not be looked up ahead of the
  // deferred lookup of its own VC, because a result fills the oldest empty
  // entry and the two packets would swap routes. The same runs with the
  // unused addresses 0 and 9 in place of the path header, whose packets
  // take the delay line and must be discarded.
  task automatic path_header_behind_deferred_lookup();
    int last_address [3];
    for (int source = 0; source < PORTS; source++)
      for (int vc = 0; vc < NUM_VC; vc++)
        for (int kind = 0; kind < 3; kind++) begin
          rtr_packet holder;
          rtr_packet last;
          int        blocked;
          blocked      = (source + 2) % PORTS;
          last_address = '{1 + (source + 3) % PORTS, 0, 9};

          // Lock and held packet
          holder = send_packet((source + 1) % PORTS, vc, 1 + blocked, 3);
          holder.pause_at = 2;
          while (holder.first_cycle < 0)
            wait_cycles(1);
          void'(send_packet(source, vc, 1 + blocked, 1));
          wait_cycles(30);

          // Other VC's lookups, then a logical header and the last one
          lane_pause[source][vc] = 1;
          lane_release[source]   = cycle + 4;
          for (int k = 0; k < 6; k++)
            last = send_packet(source, (vc + 1) % NUM_VC, 32 + (source + 3 + k) % PORTS, 1);
          void'(send_packet(source, vc, 32 + (source + 1) % PORTS, 1));
          void'(send_packet(source, vc, last_address[kind], 1));
          while (last.header_cycle < 0)
            wait_cycles(1);
          lane_pause[source][vc] = 0;

          // Release
          wait_cycles(60);
          holder.pause_at = -1;
          wait_idle(2000, 8);
        end
  endtask

  // Input 'source' receives six one-word logical headers on one VC for
  // idle outputs. A table lookup holds the port's slot for 3 cycles and
  // the headers arrive every 2, so the later ones wait in the deferred
  // places and start as the slot frees. A lone path header on 'vc' takes
  // the lane slot after logical header 'position', and the three
  // positions put its rx cycle at each phase of those starts, one of them
  // the cycle of a deferred start, where the path header must start
  // first. No other port uses the table, so each reply takes the
  // uncontended round trip that the path delay line matches and never
  // meets the path result. The header must leave after exactly 10 cycles.
  task automatic path_header_beside_deferred_lookups();
    for (int source = 0; source < PORTS; source++)
      for (int vc = 0; vc < NUM_VC; vc++)
        for (int position = 1; position <= 3; position++) begin
          rtr_packet logical [$];
          rtr_packet lone;
          lane_pause[source][vc] = 1;
          lane_release[source]   = cycle + 4;
          for (int k = 0; k < 6; k++)
            logical.push_back(send_packet(source, (vc + 1) % NUM_VC, 32 + (source + 1 + k) % PORTS, 1));
          lone = send_packet(source, vc, 1 + (source + 7) % PORTS, 1);
          lone.latency_limit = 10;
          lone.latency_exact = 1;
          while (logical[position].header_cycle < 0)
            wait_cycles(1);
          lane_pause[source][vc] = 0;
          wait_idle(2000, 8);
        end
  endtask

  task automatic test_latency();
    rtr_packet packet;
    write_direct_rows(0);
    write_row(40, field_row({2'b01, 8'h10}));
    set_rate(100);
    set_downstream(2, 0);
    wait_cycles(300);

    // Each header alone, path and logical
    for (int p = 0; p < PORTS; p++) begin
      burst('{p}, '{(p + 3) % PORTS}, 0, 10);
      burst('{p}, '{(p + 5) % PORTS}, 1, 10);
    end
    lane_release[2] = cycle + 4;
    packet = send_packet(2, 1 % NUM_VC, 40, 5);
    packet.latency_limit = 10;
    wait_idle(2000);

    // Lone headers that repeat the kept address
    repeated_lone_headers();
    kept_route_beside_lone_header();

    // Lone headers beside the other VC of their input, and from every
    // input to output 0
    for (int round = 0; round < 4; round++) begin
      int source;
      source = (5 + 3 * round) % PORTS;
      lone_header_beside_stream(source, (1 + round) % NUM_VC, (source + 6) % PORTS, (source + 7) % PORTS, 160,
                                40 + round);
    end
    for (int source = 0; source < PORTS; source++)
      lone_header_beside_stream(source, source % NUM_VC, 1 + source % 7, 0, 80, 40);
    lone_header_beside_held_stream();
    path_beside_lookup();

    // Lone headers beside a backlogged VC once its block ends
    for (int vc = 0; vc < NUM_VC; vc++)
      lone_header_beside_backlog(vc, 6, -1, 9, 14);
    lone_header_beside_backlog(0, 9, 4, 24, 31);

    // With the backlog on VC 1 only offset 24 is run, where the lone
    // header on VC 0 meets a head lookup, to keep the test short
    lone_header_beside_backlog(1, 9, 4, 24, 24);

    // A path header counted behind a deferred lookup of its VC
    path_header_behind_deferred_lookup();

    // A path header beside deferred lookups of the other VC
    path_header_beside_deferred_lookups();

    // Four headers of one table group in one cycle
    for (int round = 0; round < 4; round++) begin
      burst('{0, 1, 2, 3}, '{4, 5, 6, 7}, 1, 13);
      burst('{4, 5, 6, 7}, '{(round + 0) % 4, (round + 1) % 4, (round + 2) % 4, (round + 3) % 4}, 1, 13);
      burst('{0, 1, 2, 3, 4, 5, 6, 7}, '{5, 6, 7, 4, 2, 3, 0, 1}, 1, 13);
    end

    // Every output's VC 0 is off the schedule in slot 5. A header for it
    // must not hold up the header of the input's other VC that follows two
    // cycles later. The ports of a table group start one cycle apart, so
    // their lookups do not wait.
    for (int p = 0; p < PORTS; p++)
      reg_write(out_address(p, 0, 2), 32'hFFFF_FFDF);
    for (int round = 0; round < PORTS; round++) begin
      rtr_packet held [PORTS];
      longint    start;
      time_frame(5);
      start = cycle + 4;
      for (int p = 0; p < PORTS; p++) begin
        lane_release[p] = start + p % 4;
        void'(send_packet(p, 0, 32 + (p + round) % PORTS, 4));
        held[p] = send_packet(p, 1 % NUM_VC, 1 + (p + round + 3) % PORTS, 4);
        held[p].pause_at      = 0;
        held[p].latency_limit = 10;
      end
      for (int step = 0; step < 4; step++) begin
        while (cycle < start + step + 1)
          wait_cycles(1);
        for (int p = 0; p < PORTS; p++)
          if (p % 4 == step)
            held[p].pause_at = -1;
      end
      wait_cycles(100);
      time_frame(0);
      wait_idle(2000);
    end
    for (int p = 0; p < PORTS; p++)
      reg_write(out_address(p, 0, 2), 32'hFFFF_FFFF);

    // The same with register reads of the table in flight, then a lookup
    // storm on both tables
    table_reader_on = 1;
    fork
      ring_table_reader();
      begin
        for (int round = 0; round < 12; round++) begin
          burst('{0, 1, 2, 3}, '{7, 6, 5, 4}, 1, 14);
          burst('{4, 5, 6, 7}, '{3, 2, 1, 0}, 1, 14);
          wait_cycles($urandom_range(40));
        end
        for (int p = 0; p < PORTS; p++)
          for (int v = 0; v < NUM_VC; v++)
            for (int k = 0; k < 12; k++)
              void'(send_packet(p, v, 32 + (p + 1 + v) % PORTS, 1));
        wait_idle(8000);
        table_reader_on = 0;
      end
    join
    $display("FIGURE header_cycles %0d", model.max_latency);
    if (model.latency_count == 0)
      fail("no header latency was measured");
  endtask

  // ----------------------------------------------------------------------
  // Test: priority, reservation and schedule
  // ----------------------------------------------------------------------

  task automatic time_frame(int slot_number);
    longint start;
    start = cycle;
    void'(send_frame(0, BCAST_TIME, slot_number, 1));
    while (model.slot != slot_number) begin
      wait_cycles(1);
      if (cycle - start > 2000) begin
        fail($sformatf("time broadcast of slot %0d never arrived", slot_number));
        return;
      end
    end
  endtask

  task automatic preload(int output_port, int length);
    for (int v = 0; v < NUM_VC && v < 4; v++)
      void'(send_packet(4 + v, v, output_port + 1, length));
    wait_cycles(2 * length + 100);
  endtask

  function automatic void order_start(int output_port, int length);
    model.order_check[output_port] = 1;
    for (int v = 0; v < NUM_VC; v++)
      model.order_remaining[output_port][v] = v < 4 ? length - 1 : 0;
  endfunction

  task automatic test_qos();
    localparam int OUT = 2;
    logic [31:0] data;
    rtr_packet   packets[$];
    int          rr_inputs[$];
    int          active;
    int          worst;
    int          used;
    used = NUM_VC < 4 ? NUM_VC : 4;
    set_rate(100);
    set_downstream(2, 2);

    // Priority and reservation on every output in turn. Slots 1, 3, 5, 7
    // and 63 schedule every VC of an output under test, slots 9 and 10
    // alternate pairs, slot 40 holds only VC 3. Each other output goes
    // back to its reset settings after its turn.
    model.schedule_check = 1;
    for (int k = 0; k < PORTS; k++) begin
      int o;
      o = (OUT + k) % PORTS;
      time_frame(2);
      for (int v = 0; v < NUM_VC; v++) begin
        reg_write(out_address(o, v, 1), {24'h0, 4'(v == 0 ? 15 : 0), 2'b0, 2'(v)});
        reg_write(out_address(o, v, 2), v % 2 == 0 ? 32'h0000_02AA : 32'h0000_04AA);
        reg_write(out_address(o, v, 3), v == 3 ? 32'h8000_0100 : 32'h8000_0000);
      end

      // Priority
      preload(o, 48);
      order_start(o, 48);
      time_frame(1);
      wait_idle(4000);
      model.order_check[o] = 0;

      // Reservation at equal priority, with near and with far reserves
      for (int setting = 0; setting < 2; setting++) begin
        time_frame(2);
        for (int v = 0; v < NUM_VC; v++)
          reg_write(out_address(o, v, 1), {24'h0, 4'(setting == 0 ? (v == 0 ? 6 : v == 3 ? 2 : 4)
                                                                  : (v == 0 ? 14 : 2)), 4'h0});
        preload(o, 48);
        order_start(o, 48);
        time_frame(3);
        wait_idle(4000);
        model.order_check[o] = 0;
      end

      // Round robin over inputs within each output VC, both VCs at once
      time_frame(4);
      for (int k = 0; k < 4; k++)
        for (int v = 0; v < NUM_VC; v++)
          void'(send_packet((o + 1 + k + k / 2) % PORTS, v, o + 1, 6));
      wait_cycles(100);
      model.port_check[o] = 1;
      time_frame(5);
      wait_idle(3000);
      model.port_check[o] = 0;

      if (o != OUT)
        for (int v = 0; v < NUM_VC; v++) begin
          reg_write(out_address(o, v, 1), 32'h0);
          reg_write(out_address(o, v, 2), 32'hFFFF_FFFF);
          reg_write(out_address(o, v, 3), 32'hFFFF_FFFF);
        end
    end

    // Round robin over inputs within one output VC
    time_frame(4);
    for (int round = 0; round < 2; round++) begin
      rr_inputs = round == 0 ? '{1, 3, 5, 6} : '{0, 3, 6, 7};
      foreach (rr_inputs[k])
        void'(send_packet(rr_inputs[k], 1 % NUM_VC, OUT + 1, 6));
      wait_cycles(200);
      model.port_check[OUT] = 1;
      time_frame(round == 0 ? 5 : 7);
      wait_idle(3000);
      model.port_check[OUT] = 0;
      time_frame(round == 0 ? 6 : 8);
    end

    // Schedule per slot
    for (int v = 0; v < used; v++)
      packets.push_back(send_packet(4 + v, v, OUT + 1, 60));
    wait_cycles(200);
    foreach (packets[k])
      if (packets[k].received != 0)
        fail($sformatf("output %0d sent vc %0d in slot 8, which schedules no VC", OUT, k));
    time_frame(9);
    wait_cycles(120);
    for (int v = 0; v < used; v += 2)
      if (packets[v].received == 0)
        fail($sformatf("output %0d vc %0d sent nothing in slot 9", OUT, v));
    time_frame(10);
    active = used > 3 ? packets[3].received : 0;
    wait_cycles(120);
    if (used > 3 && packets[3].received == active)
      fail($sformatf("output %0d vc 3 sent nothing in slot 10", OUT));
    time_frame(40);
    wait_cycles(100);
    reg_read(REG_SLOT, data);
    time_frame(63);
    wait_idle(4000);

    // A schedule written through the ring while the output is busy
    packets.delete();
    for (int v = 0; v < used; v++)
      packets.push_back(send_packet(4 + v, v, OUT + 1, 150));
    wait_cycles(60);
    reg_write(out_address(OUT, 1, 3), 32'h0);
    active = packets[0].received;
    wait_cycles(100);
    if (packets[0].received == active)
      fail($sformatf("output %0d vc 0 stopped when vc 1 was taken off the schedule", OUT));
    reg_write(out_address(OUT, 1, 3), 32'h8000_0000);
    wait_idle(4000);
    worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      held_by_schedule(p, OUT, active);
      if (active > worst)
        worst = active;
    end
    $display("FIGURE schedule_pass_cycles %0d", worst);
    model.schedule_check = 0;
  endtask

  // The input has VC 0 words for an output that is off the schedule in
  // slot 8 and VC 1 words for an idle output. VC 1 must pass at once, and
  // also while VC 0 streams. The second VC 1 header is deleted and reaches
  // an idle VC, so its route arrives with no packet in progress on VC 1.
  // When the lane sends a VC 0 word between that header and the word that
  // takes its place, that word arrives after the route and the packet is
  // timed from two cycles before the word's rx_valid cycle. The packet
  // takes the target from VC 0 as soon as the word is ready, which is 2
  // cycles after its rx_valid cycle, and request to tx takes 6, so BOUND
  // is 2 + 2 + 6 = 10 cycles, the figure of a lone header. A word that
  // follows the header two cycles later is there when the route arrives
  // and leaves within the same 10 cycles.
  task automatic held_by_schedule(int input_port, int output_port, output int pass_cycles);
    localparam int BOUND = 2 + 2 + 6;
    rtr_packet stalled;
    rtr_packet passing;
    longint    start;
    int        idle;
    idle = (input_port + 3) % PORTS == output_port ? (input_port + 4) % PORTS : (input_port + 3) % PORTS;
    time_frame(8);
    stalled = send_packet(input_port, 0, output_port + 1, 200);
    wait_cycles(100);
    passing = send_packet(input_port, 1, idle + 1, 6);
    passing.latency_limit = 10;
    passing = send_packet(input_port, 1, idle + 1, 6);
    passing.pause_at = 0;
    wait_cycles(300);
    if (stalled.received != 0)
      fail($sformatf("%s moved in slot 8", stalled.describe()));

    // VC 1 header beside the VC 0 stream
    time_frame(63);
    wait_cycles(20);
    passing.latency_limit = BOUND;
    passing.pause_at = -1;
    start = cycle;
    while (!passing.started && cycle - start <= 100)
      wait_cycles(1);
    if (stalled.received == 0 || stalled.received == stalled.expected.size())
      fail($sformatf("%s was not streaming when %s arrived", stalled.describe(), passing.describe()));
    if (passing.started)
      pass_cycles = int'(passing.first_cycle - passing.header_cycle);
    else begin
      pass_cycles = int'(cycle - start);
      fail($sformatf("%s still waits %0d cycles after its release beside its input's other VC", passing.describe(),
                     pass_cycles));
    end
    $display("BENCH NOTE schedule pass at input %0d: %0d cycles, data word %0d cycles after the header", input_port,
             pass_cycles, passing.header_cycle + 2 - passing.arrival_cycle);
    wait_idle(4000);
  endtask

  // ----------------------------------------------------------------------
  // Test: broadcast under full-rate traffic
  // ----------------------------------------------------------------------

  task automatic workload_top_up(int length_low, int length_high);
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        if (lane_backlog(p, v) < 2)
          void'(send_packet(p, v, 32 + (p + 4) % PORTS, $urandom_range(length_low, length_high)));
  endtask

  task automatic test_bcast();
    int dropped;
    write_direct_rows(0);
    set_rate(100);
    set_downstream(2, 2);

    // Sparse frames, some of them time broadcasts
    for (int step = 0; step < 100; step++) begin
      workload_top_up(20, 60);
      if (step % 8 == 0)
        void'(send_frame($urandom_range(PORTS - 1), step % 16 == 0 ? BCAST_TIME : 8'h40 + 8'(step),
                         $urandom_range(63), 1));
      wait_cycles(16);
    end

    // Bursts that overrun the two frame places of every input
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 5; k++)
          void'(send_frame(p, k == 2 ? BCAST_TIME : 8'h80 + 8'(k), $urandom_range(63), 0));
      for (int step = 0; step < 20; step++) begin
        workload_top_up(20, 60);
        wait_cycles(16);
      end
    end
    wait_idle(20000);
    dropped = 0;
    for (int p = 0; p < PORTS; p++)
      dropped += model.bcast_drop[p];
    if (dropped == 0)
      fail("no broadcast frame was dropped by the bursts");
    $display("FIGURE bcast_frames_dropped %0d", dropped);
    reg_check(REG_SLOT);

    // Two frames at every input in one cycle are taken in round robin
    model.frame_order_check = 1;
    for (int p = 0; p < PORTS; p++) begin
      lane_release[p] = cycle + 4;
      void'(send_frame(p, 8'h24, 0, 1));
      void'(send_frame(p, 8'h25, 0, 1));
    end
    wait_idle(4000);
    model.frame_order_check = 0;

    // A disabled output receives no frame
    reg_write(out_address(6, 0, 0), 32'h0);
    for (int p = 0; p < PORTS; p++) begin
      void'(send_frame(p, 8'h22, 0, 1));
      wait_cycles(30);
    end
    wait_idle(4000);
    reg_write(out_address(6, 0, 0), 32'h1);
    for (int p = 0; p < PORTS; p++)
      void'(send_frame(p, 8'h23, 0, 1));
    wait_idle(4000);
    frames_between_packets();
  endtask

  // Input 3 puts a frame on its link between two packets of VC 0 for
  // output 7. Then two-word packets on both VCs of every input run with a
  // frame from some input every 32 cycles.
  task automatic frames_between_packets();
    rtr_packet next;
    longint    start;
    write_direct_rows(0, ALIAS_ROWS[1]);
    for (int k = 0; k < 24; k++) begin
      void'(send_packet(3, 0, 32 + 7, 2));
      next = send_packet(3, 0, (k < 12 ? 32 : ALIAS_ROWS[1]) + 7, 2);
      next.pause_at = 0;
      start = cycle;
      while (lane_packets[3][0][0] != next && cycle - start < 200)
        wait_cycles(1);
      void'(send_frame(3, 8'h70 + 8'(k), 0, 1));
      while ((lane_frames[3].size() > 0 || lane_second[3] != null) && cycle - start < 200)
        wait_cycles(1);
      if (cycle - start >= 200)
        fail("input 3 did not send its packet and frame");
      next.pause_at = -1;
      wait_cycles(2 * k % 7);
    end
    wait_idle(4000);
    for (int step = 0; step < 60; step++) begin
      workload_top_up(2, 2);
      if (step % 2 == 0)
        void'(send_frame($urandom_range(PORTS - 1), 8'h78, 0, 1));
      wait_cycles(16);
    end
    wait_idle(8000);

    // Headers alternating two rows on every VC
    for (int step = 0; step < 60; step++) begin
      rotating_top_up(2, NUM_VC, 2);
      if (step % 2 == 0)
        void'(send_frame($urandom_range(PORTS - 1), 8'h79, 0, 1));
      wait_cycles(16);
    end
    wait_idle(8000);
  endtask

  // ----------------------------------------------------------------------
  // Test: header deletion
  // ----------------------------------------------------------------------

  task automatic test_delete();
    write_row(50, field_row({2'b01, 8'h20}));
    write_row(51, field_row({2'b00, 8'h10}));
    write_row(52, field_row({2'b11, 8'h08}));
    set_rate(100);
    set_downstream(1, 20);
    for (int k = 0; k < 150; k++) begin
      void'(send_packet(2, 1 % NUM_VC, 7, 2));
      void'(send_packet(2, 2 % NUM_VC, 50, 2));
      void'(send_packet(5, 0, 52, $urandom_range(2, 3)));
      if (k % 4 == 0) begin
        void'(send_packet(2, 0, 2, 1));
        void'(send_packet(2, 3 % NUM_VC, 51, 3));
        void'(send_packet(5, 1, 8, $urandom_range(1, 4)));
      end
    end
    wait_idle(30000);
    deletion_pairs();
    deleted_among_short();
    standing_claim_holders();
  endtask

  // Two-word packets of every input on VC 0 at full rate to its paired
  // output. Every fifth header reads a row with the deletion bit, and
  // every seventh packet is unroutable, by an unused address or an empty
  // mask, so deletions and discards meet queued lookups of the same VC.
  task automatic deleted_among_short();
    localparam int DELETE_ROWS = 224;
    localparam int EMPTY_ROW   = 240;
    write_direct_rows(0);
    write_direct_rows(1, DELETE_ROWS);
    write_row(EMPTY_ROW, 64'h0);
    set_downstream(2, 2);
    for (int step = 0; step < 80; step++) begin
      for (int p = 0; p < PORTS; p++)
        while (lane_backlog(p, 0) < 8) begin
          int count;
          int address;
          count   = sequence_number[p][0];
          address = 32 + (p + 4) % PORTS;
          if (count % 7 == 3)
            address = count % 14 == 3 ? 20 : EMPTY_ROW;
          else if (count % 5 == 1)
            address = DELETE_ROWS + (p + 4) % PORTS;
          void'(send_packet(p, 0, address, 2));
        end
      wait_cycles(16);
    end
    wait_idle(8000);
    for (int p = 0; p < PORTS; p++)
      reg_check(counter_address(p, 2));
  endtask

  // Back-to-back packets of input 0 VC 1 to output 6, in pairs with the
  // header of neither, the second, the first or both deleted. Deleted
  // headers alternate between a path address and a table field.
  task automatic deletion_pairs();
    int kept;
    int deleted;
    write_row(53, field_row({2'b00, 8'h40}));
    write_row(54, field_row({2'b01, 8'h40}));
    kept = 53;
    for (int round = 0; round < 48; round++) begin
      deleted = round % 3 == 0 ? 7 : 54;
      void'(send_packet(0, 1, round % 4 >= 2 ? deleted : kept, 2));
      void'(send_packet(0, 1, round % 2 == 1 ? deleted : kept, round < 40 ? 2 : $urandom_range(1, 3)));
    end
    wait_idle(8000);
  endtask

  // ----------------------------------------------------------------------
  // Test: one VC paused, the other keeps flowing
  // ----------------------------------------------------------------------

  task automatic expect_flow(rtr_packet packet, int window, int minimum);
    int start_count;
    start_count = packet.received;
    wait_cycles(window);
    if (packet.received - start_count < minimum)
      fail($sformatf("%s moved %0d words in %0d cycles, expected at least %0d", packet.describe(),
                     packet.received - start_count, window, minimum));
  endtask

  // The link is shared by both VCs until the lane has sent the whole held
  // packet, so the flow is measured only after that.
  task automatic wait_lane_sent(rtr_packet packet);
    longint start;
    start = cycle;
    while (lane_packets[packet.source][packet.vc].size() > 0 &&
           lane_packets[packet.source][packet.vc][0] == packet) begin
      wait_cycles(1);
      if (cycle - start > 2000) begin
        fail($sformatf("lane never sent all of %s", packet.describe()));
        return;
      end
    end
  endtask

  task automatic test_two_vc();
    rtr_packet held;
    rtr_packet flowing;
    set_rate(100);
    set_downstream(2, 2);

    // The lane pauses one VC in the middle of a packet
    held    = send_packet(1, 0, 4, 60);
    flowing = send_packet(1, 1, 7, 400);
    held.pause_at = 10;
    wait_cycles(100);
    expect_flow(flowing, 400, 150);
    held.pause_at = -1;
    wait_idle(4000);

    // The same the other way round
    held    = send_packet(1, 1, 7, 60);
    flowing = send_packet(1, 0, 4, 400);
    held.pause_at = 7;
    wait_cycles(100);
    expect_flow(flowing, 400, 150);
    held.pause_at = -1;
    wait_idle(4000);

    // The downstream link of one output gives no credit
    held    = send_packet(1, 0, 1, 120);
    flowing = send_packet(1, 1, 7, 400);
    wait_lane_sent(held);
    expect_flow(flowing, 400, 150);
    ds_hold[0][0] = 0;
    wait_idle(4000);

    // Two inputs share the blocked output while their other VCs flow
    held    = send_packet(1, 1, 8, 120);
    flowing = send_packet(1, 0, 4, 400);
    void'(send_packet(5, 1, 8, 100));
    void'(send_packet(5, 2 % NUM_VC, 1, 300));
    wait_lane_sent(held);
    expect_flow(flowing, 400, 150);
    ds_hold[7][1] = 0;
    wait_idle(4000);

    target_round_robin();
    stream_beside_other_vc();
    for (int source = 0; source < PORTS; source++)
      for (int vc = 0; vc < NUM_VC; vc++)
        stream_beside_waiting_vc(source, vc);
    waiting_channels_beside_streams();
    streams_share_input(0);
    streams_share_input(4);
    one_word_paths_both_vcs();
  endtask

  // An input streams two-word packets with one address on VC 0 to output
  // A while a packet of its VC 1 waits for output B. While VC 1 is full
  // or waiting, the VC 0 channel may not request the header of its next
  // packet, so at the next end word of VC 0 the target round robin moves
  // to B. The rounds of stream_round, first with B free, then with B held
  // by a paused packet of another input until the VC 1 packet and a
  // backlog of the stream are in the input.
  task automatic stream_beside_other_vc();
    int worst [2];
    int waited;
    int checked;
    write_direct_rows(0);
    worst   = '{0, 0};
    checked = 0;
    for (int round = 0; round < 2 * PORTS; round++) begin
      stream_round(round % PORTS, round / PORTS, 3 + round % 4, round % 4, waited, checked);
      if (waited > worst[round / PORTS])
        worst[round / PORTS] = waited;
    end
    $display("FIGURE other_vc_wait_cycles %0d", worst[0]);
    $display("FIGURE other_vc_release_cycles %0d", worst[1]);
    if (checked == 0)
      fail("no stream packet had its end word in the input before its header left");
  endtask

  // With B free, the VC 1 header reaches an idle VC and has the table to
  // itself. Its route takes the target from A in the cycle it arrives, so
  // it must leave within the 10 cycles of a lone header of its rx_valid
  // cycle (OTHER_VC_BOUND). With B held, it must leave within RELEASE_BOUND
  // cycles of the holder's end word at B: the release reaches the input's
  // status when that word leaves, and then two stream packets (8), the
  // first grant of the new target (4) and grant to tx (3) follow.
  //
  // A stream packet whose end word reached the input at least 10 cycles
  // before its header left is split at A only when the VC 1 route takes
  // the target between the two grants. The end word's grant slot uses the
  // input's request of the header's grant cycle, 4 cycles before the header
  // leaves, so that is the latest takeover that splits. B keeps the target
  // in that cycle and at most 16 more while A stays ready, and the end word
  // leaves 6 cycles after A is requested again. SPLIT_LIMIT is therefore
  // -4 + 1 + 16 + 6 = 19 cycles.
  task automatic stream_round(int source, bit held, int length, int phase, output int waited, ref int checked);
    localparam int OTHER_VC_BOUND = 10;
    localparam int RELEASE_BOUND  = 16;
    localparam int SPLIT_LIMIT    = -4 + 1 + 16 + 6;
    rtr_packet stream [$];
    rtr_packet other;
    rtr_packet holder;
    int        output_a;
    int        output_b;
    longint    start;
    output_a = (source + 4) % PORTS;
    output_b = (source + 2 + held) % PORTS;
    holder   = null;
    if (held) begin
      holder = send_packet((source + 5) % PORTS, 1, output_b + 1, 20);
      holder.pause_at = 4;
      wait_cycles(60);
      if (holder.received != 3)
        fail($sformatf("%s should hold output %0d with 3 words sent", holder.describe(), output_b));
    end

    // Stream in steady state, then the VC 1 packet
    for (int step = 0; step < 10; step++) begin
      while (lane_backlog(source, 0) < 8)
        stream.push_back(send_packet(source, 0, 32 + output_a, 2));
      wait_cycles(4);
    end
    wait_cycles(phase);
    other = send_packet(source, 1, 32 + output_b, length);
    start = cycle;
    while (other.end_rx_cycle < 0 || cycle < start + 80) begin
      while (lane_backlog(source, 0) < 8)
        stream.push_back(send_packet(source, 0, 32 + output_a, 2));
      wait_cycles(4);
      if (held && cycle >= start + 60)
        holder.pause_at = -1;
    end
    if (held)
      while (holder.received < holder.expected.size() && cycle < start + 400) begin
        while (lane_backlog(source, 0) < 8)
          stream.push_back(send_packet(source, 0, 32 + output_a, 2));
        wait_cycles(2);
      end
    start = cycle;
    while (cycle < start + 150) begin
      while (lane_backlog(source, 0) < 8)
        stream.push_back(send_packet(source, 0, 32 + output_a, 2));
      wait_cycles(4);
    end
    wait_idle(4000);

    if (held)
      waited = int'(other.first_cycle - holder.last_cycle);
    else
      waited = int'(other.first_cycle - other.header_cycle);
    if (other.first_cycle < 0 || waited > (held ? RELEASE_BOUND : OTHER_VC_BOUND))
      fail($sformatf("%s left %0d cycles after %s while vc 0 streamed to output %0d, bound %0d", other.describe(),
                     waited, held ? "the holder's end" : "its header", output_a, held ? RELEASE_BOUND : OTHER_VC_BOUND));
    foreach (stream[k])
      if (stream[k].end_rx_cycle >= 0 && stream[k].end_rx_cycle + 10 <= stream[k].first_cycle) begin
        checked++;
        if (stream[k].last_cycle - stream[k].first_cycle > SPLIT_LIMIT)
          fail($sformatf("%s was split by %0d cycles at output %0d while %s waited", stream[k].describe(),
                         stream[k].last_cycle - stream[k].first_cycle, output_a, other.describe()));
      end
  endtask

  // Both VCs of the source input are bound for output X. A paused packet
  // of another input holds VC 'other' of X, so the input's own packet on
  // 'other' waits there, while 'vc' receives one-word path packets for X
  // at the full input rate. A waiting channel for the same output must
  // not keep the next header out of word 1 of the request, or each header
  // waits a further grant slot and the stream halves. The output serves
  // no other channel, so the stream must leave at the full rate of one
  // input, 3,960 / 8 = 495 words per 1,000 cycles.
  task automatic stream_beside_waiting_vc(int source, int vc);
    localparam int STREAM_RATE = 3960 / 8;
    localparam int WINDOW      = 200;
    rtr_packet stream [$];
    rtr_packet holder;
    rtr_packet waiter;
    int        other;
    int        output_port;
    int        words;
    longint    start;
    other       = (vc + 1) % NUM_VC;
    output_port = (source + 4) % PORTS;

    // Lock of the other VC and the waiting packet
    holder = send_packet((source + 5) % PORTS, other, 1 + output_port, 20);
    holder.pause_at = 4;
    wait_cycles(60);
    if (holder.received != 3)
      fail($sformatf("%s should hold output %0d with 3 words sent", holder.describe(), output_port));
    waiter = send_packet(source, other, 32 + output_port, 3);
    while (waiter.end_rx_cycle < 0)
      wait_cycles(1);
    wait_cycles(10);

    // Stream in steady state, then the window. The stream starts on an
    // empty VC, since a backlog beyond the route queue is looked up at
    // the head and runs slower until the source pauses.
    for (int step = 0; step < 10; step++) begin
      while (lane_backlog(source, vc) < 8)
        stream.push_back(send_packet(source, vc, 1 + output_port, 1));
      wait_cycles(4);
    end
    start = cycle;
    while (cycle < start + WINDOW) begin
      while (lane_backlog(source, vc) < 8)
        stream.push_back(send_packet(source, vc, 1 + output_port, 1));
      wait_cycles(4);
    end
    if (waiter.started)
      fail($sformatf("%s passed the lock of %s", waiter.describe(), holder.describe()));
    holder.pause_at = -1;
    wait_idle(4000);

    words = 0;
    foreach (stream[k])
      if (stream[k].first_cycle >= start && stream[k].first_cycle < start + WINDOW)
        words++;
    if (words * 1000 < STREAM_RATE * WINDOW)
      fail($sformatf("input %0d vc %0d: %0d one-word packets left output %0d in %0d cycles beside the waiting vc %0d, expected at least %0d",
                     source, vc, words, output_port, WINDOW, other, STREAM_RATE * WINDOW / 1000));
  endtask

  // Two-word streams of waiting_channel_beside_stream
  function automatic void top_up_streams(int streamer, int vc, int output_x, int waiting_port, int other,
                                         int output_o, ref rtr_packet stream[$]);
    while (lane_backlog(streamer, vc) < 8)
      stream.push_back(send_packet(streamer, vc, 32 + output_x, 2));
    while (lane_backlog(waiting_port, other) < 8)
      void'(send_packet(waiting_port, other, 32 + output_o, 2));
  endfunction

  // Input W streams two-word packets on its VC 'other' to output O, while
  // its VC 'vc' holds a three-word path packet for output L behind the
  // paused lock of input W + 1 and then a one-word path packet for output
  // X. Input W + 2 streams two-word packets to X on 'vc'. Once the lock at
  // L is released and the lead packet has gone, the one-word packet waits
  // at X beside the ready stream at O. Its channel is never full, so it
  // takes X only through the 16-cycle limit of the kept target, which
  // counts cycles with a waiting channel for another output as well as
  // those with a ready one.
  //
  // Counted from the lead's end word at tx, the input learns of that
  // word's grant 3 cycles earlier and chooses its target again. O can keep
  // the target for 16 cycles in which X waits and gives it up in the next
  // one (-3 + 17). The request for X reaches the arbiter a cycle later,
  // where the waiting first word claims the output VC, and the port has
  // already gone back to O, since a target with only a waiting channel is
  // left beside a ready one (+1). The claim stops the stream after its
  // packet in progress, whose end word is committed 2 cycles after its
  // header, so X is ready when O gives way again (+17). The word leaves 6
  // cycles after X is requested. WAIT_BOUND is therefore
  // -3 + 17 + 1 + 17 + 6 = 38 cycles.
  task automatic waiting_channel_beside_stream(int waiting_port, int vc, ref int worst);
    localparam int WAIT_BOUND = -3 + 17 + 1 + 17 + 6;
    localparam int WINDOW     = 160;
    rtr_packet stream [$];
    rtr_packet holder;
    rtr_packet lead;
    rtr_packet waiter;
    int        other;
    int        streamer;
    int        output_x;
    int        output_o;
    int        output_l;
    int        busy;
    int        waited;
    other    = (vc + 1) % NUM_VC;
    streamer = (waiting_port + 2) % PORTS;
    output_o = (waiting_port + 4) % PORTS;
    output_x = (waiting_port + 5) % PORTS;
    output_l = (waiting_port + 6) % PORTS;

    // Both streams in steady state
    for (int step = 0; step < 10; step++) begin
      top_up_streams(streamer, vc, output_x, waiting_port, other, output_o, stream);
      wait_cycles(4);
    end

    // Lock at L, then the lead and the one-word packet
    holder = send_packet((waiting_port + 1) % PORTS, vc, 1 + output_l, 3);
    holder.pause_at = 2;
    while (holder.first_cycle < 0)
      wait_cycles(1);
    lead   = send_packet(waiting_port, vc, 1 + output_l, 3);
    waiter = send_packet(waiting_port, vc, 1 + output_x, 1);
    for (int step = 0; step < 10; step++) begin
      top_up_streams(streamer, vc, output_x, waiting_port, other, output_o, stream);
      wait_cycles(4);
    end
    if (lead.started)
      fail($sformatf("%s passed the lock of %s", lead.describe(), holder.describe()));

    // Release, streams until the one-word packet leaves
    holder.pause_at = -1;
    while (waiter.first_cycle < 0 && (lead.received < lead.expected.size() || cycle < lead.last_cycle + WINDOW)) begin
      top_up_streams(streamer, vc, output_x, waiting_port, other, output_o, stream);
      wait_cycles(4);
    end
    wait_idle(4000);

    busy = 0;
    foreach (stream[k])
      if (stream[k].first_cycle >= lead.last_cycle - 8 && stream[k].first_cycle <= lead.last_cycle)
        busy++;
    if (busy == 0)
      fail($sformatf("input %0d sent no packet to output %0d vc %0d as %s ended", streamer, output_x, vc,
                     lead.describe()));
    waited = int'(waiter.first_cycle - lead.last_cycle);
    if (waiter.first_cycle < 0 || waited > WAIT_BOUND)
      fail($sformatf("%s left %0d cycles after the end of %s while vc %0d streamed to output %0d, bound %0d",
                     waiter.describe(), waited, lead.describe(), other, output_o, WAIT_BOUND));
    if (waited > worst)
      worst = waited;
  endtask

  // Every input as the waiting one, on both VCs
  task automatic waiting_channels_beside_streams();
    int worst;
    worst = 0;
    for (int waiting_port = 0; waiting_port < PORTS; waiting_port++)
      for (int vc = 0; vc < NUM_VC; vc++)
        waiting_channel_beside_stream(waiting_port, vc, worst);
    $display("FIGURE waiting_channel_wait_cycles %0d", worst);
  endtask

  // The four inputs of 'group' each have a long packet on each VC, VC 1
  // streaming to output B while VC 0 of output A is off the schedule in
  // slot 5, so the lanes fill the inputs with VC 0 words. The eight
  // outputs differ. Back in slot 0 both channels of an input stay ready,
  // and each output keeps the target for at most 16 cycles in which the
  // other is ready. The last word before an output loses the target leaves
  // after that cycle, and the next one 6 cycles after the output is
  // requested again, so GAP_LIMIT is 1 + 16 + 6 = 23 cycles.
  task automatic streams_share_input(int group);
    localparam int GAP_LIMIT = 1 + 16 + 6;
    rtr_packet streams [$];
    bit        stalled [$];
    longint    start;
    int        worst;
    for (int k = 0; k < 4; k++)
      reg_write(out_address((group + k + 4) % PORTS, 0, 2), 32'hFFFF_FFDF);
    time_frame(5);
    for (int k = 0; k < 4; k++) begin
      streams.push_back(send_packet(group + k, 0, 1 + (group + k + 4) % PORTS, 400));
      streams.push_back(send_packet(group + k, 1, 1 + group + (k + 1) % 4, 400));
    end
    for (int k = 0; k < 4; k++)
      while (lane_credit[group + k][0] > 0)
        wait_cycles(1);
    wait_cycles(20);
    foreach (streams[k])
      if (streams[k].vc == 0 && streams[k].received != 0)
        fail($sformatf("%s moved in slot 5", streams[k].describe()));

    // Both channels of every input ready
    time_frame(0);
    while (unstarted(streams) > 0)
      wait_cycles(1);
    start = cycle;
    worst = 0;
    foreach (streams[k])
      stalled.push_back(0);
    while (cycle < start + 300) begin
      wait_cycles(1);
      foreach (streams[k]) begin
        if (cycle - streams[k].last_cycle > worst)
          worst = int'(cycle - streams[k].last_cycle);
        if (!stalled[k] && cycle - streams[k].last_cycle > GAP_LIMIT) begin
          fail($sformatf("%s sent no word for %0d cycles beside the other VC of its input, bound %0d",
                         streams[k].describe(), cycle - streams[k].last_cycle, GAP_LIMIT));
          stalled[k] = 1;
        end
      end
    end
    $display("BENCH NOTE shared inputs %0d to %0d: longest gap %0d cycles", group, group + 3, worst);
    wait_idle(4000);
    for (int k = 0; k < 4; k++)
      reg_write(out_address((group + k + 4) % PORTS, 0, 2), 32'hFFFF_FFFF);
  endtask

  // ----------------------------------------------------------------------
  // Target choice among the outputs of one input
  // ----------------------------------------------------------------------

  // An input chooses its target by round robin among the outputs for which
  // it has a ready channel, so an output whose VC is not usable is never a
  // candidate and cannot become the point the next choice starts after.
  // Every output VC is taken off the schedule in slot 5. Two headers of
  // one input route there, and the return to slot 0 makes both usable in
  // the same cycle.
  task automatic target_round_robin();
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        reg_write(out_address(p, v, 2), 32'hFFFF_FFDF);
    for (int input_port = 0; input_port < PORTS; input_port++)
      for (int output_port = 0; output_port < PORTS; output_port++)
        target_race(input_port, output_port);
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        reg_write(out_address(p, v, 2), 32'hFFFF_FFFF);
  endtask

  // The last target is the output before output_port, so output_port must
  // win over the output after it. A header for output_port that moved the
  // round-robin point while its VC was unusable lets the other one win.
  task automatic target_race(int input_port, int output_port);
    rtr_packet previous;
    rtr_packet wanted;
    rtr_packet other;
    rtr_packet first;
    int        vc;
    int        other_vc;
    longint    start;
    vc       = (input_port + output_port) % NUM_VC;
    other_vc = (vc + 1) % NUM_VC;

    // Last target
    previous = send_packet(input_port, vc, 1 + (output_port + PORTS - 1) % PORTS, 1);
    start    = cycle;
    while (previous.received == 0 && cycle - start < 200)
      wait_cycles(1);
    if (previous.received == 0)
      fail($sformatf("%s did not leave within 200 cycles", previous.describe()));

    // Both headers route while no output VC is scheduled
    time_frame(5);
    wait_cycles(8);
    other  = send_packet(input_port, other_vc, 1 + (output_port + 1) % PORTS, 1);
    wanted = send_packet(input_port, vc, 1 + output_port, 1);
    wait_cycles(40);
    if (other.started || wanted.started)
      fail($sformatf("input %0d: a header left in slot 5, where no output VC is scheduled", input_port));

    first = null;
    fork
      begin
        start = cycle;
        while (!other.started && !wanted.started && cycle - start < 400)
          wait_cycles(1);
        if (wanted.started)
          first = wanted;
        else if (other.started)
          first = other;
      end
      time_frame(0);
    join
    if (first == null)
      fail($sformatf("input %0d: neither header left after the return to slot 0", input_port));
    else if (first != wanted)
      fail($sformatf("input %0d: output %0d was taken before output %0d, round robin after output %0d",
                     input_port, (output_port + 1) % PORTS, output_port, (output_port + PORTS - 1) % PORTS));
    wait_idle(2000);
  endtask

  // ----------------------------------------------------------------------
  // One-word packets on both VCs
  // ----------------------------------------------------------------------

  // Every input sends one-word path packets on both VCs, the lane taking
  // the VCs in turn. Each packet of a VC goes to another output than the
  // one before it, and the outputs are drawn at random. The channels then
  // ask for their next headers while the other VC of the input is granted
  // by other outputs in the same cycles, and word 0 often waits behind
  // another input. An arbiter that grants a next header after a grant of
  // the other VC sends a word to the wrong output.
  task automatic one_word_paths_both_vcs();
    localparam int STEPS = 100;
    int     last [PORTS][NUM_VC];
    int     target;
    longint start;
    longint rx_start;
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        last[p][v] = -1;
    start    = cycle;
    rx_start = rx_words;
    for (int step = 0; step < STEPS; step++) begin
      for (int p = 0; p < PORTS; p++)
        for (int v = 0; v < NUM_VC; v++)
          while (lane_backlog(p, v) < 4) begin
            do
              target = $urandom_range(PORTS - 1);
            while (target == last[p][v]);
            void'(send_packet(p, v, 1 + target, 1));
            last[p][v] = target;
          end
      wait_cycles(16);
    end
    $display("BENCH NOTE one-word paths on both VCs: %0d words in over %0d cycles", rx_words - rx_start,
             cycle - start);
    wait_idle(8000);
  endtask

  // ----------------------------------------------------------------------
  // Test: unroutable packets, bad VCs and output disable
  // ----------------------------------------------------------------------

  task automatic test_errors();
    rtr_packet cut_a;
    rtr_packet cut_b;
    rtr_packet routed;
    rtr_packet waiting;
    rtr_packet packets[$];
    int        bad_addresses[$];
    int        last;
    int        received;
    set_rate(100);
    set_downstream(2, 2);
    write_row(38, field_row({2'b00, 8'h40}));
    write_row(40, 64'h0);
    write_row(41, field_row({2'b00, 8'h24}));
    write_row(43, field_row({2'b00, 8'h20}));
    packet_boundaries();

    // Unused addresses and an empty mask, each followed by a good packet
    bad_addresses = '{0, 9, 20, 31, 40};
    foreach (bad_addresses[k]) begin
      void'(send_packet(1, 0, bad_addresses[k], k == 1 ? 1 : 2 + k));
      void'(send_packet(1, 0, 4, 3));
    end
    void'(send_packet(6, 1, 40, 2));
    void'(send_packet(6, 1, 32 + 9, 3));
    wait_idle(4000);
    reg_check(counter_address(1, 2));
    reg_check(counter_address(6, 2));

    // The lowest port of a mask is disabled
    reg_write(out_address(2, 0, 0), 32'h0);
    void'(send_packet(3, 0, 41, 4));
    void'(send_packet(3, 0, 7, 2));
    wait_idle(4000);
    reg_write(out_address(2, 0, 0), 32'h1);
    void'(send_packet(3, 0, 41, 4));
    wait_idle(4000);

    // VCs at or above NUM_VC, interleaved with good words and frames
    for (int k = 0; k < 6; k++) begin
      send_bad_vc(3, NUM_VC + k % (8 - NUM_VC));
      if (k == 2)
        void'(send_frame(3, 8'h31, 0, 1));
    end
    void'(send_packet(3, 1, 5, 10));
    wait_idle(4000);
    reg_check(counter_address(3, 3));

    // Credit pulses for VCs at or above NUM_VC are ignored
    waiting = send_packet(0, 0, 5, 4);
    for (int k = 0; k < 12; k++)
      ds_bogus[4].push_back(3'(NUM_VC + k % (8 - NUM_VC)));
    wait_cycles(200);
    if (waiting.received != 0)
      fail($sformatf("output 4 vc 0 sent %0d words on credit pulses of VCs above NUM_VC", waiting.received));
    ds_hold[4][0] = 0;
    wait_idle(4000);

    // The credit counter saturates at 255
    last = NUM_VC - 1;
    ds_owed[3][last]  += 300 - DS_DEPTH;
    ds_allow[3][last]  = 260;
    while (ds_allow[3][last] > 0)
      wait_cycles(1);
    for (int k = 0; k < 3; k++)
      packets.push_back(send_packet(6, last, 4, 87));
    wait_cycles(1200);
    received = 0;
    foreach (packets[k])
      received += packets[k].received;
    if (received != 255)
      fail($sformatf("output 3 vc %0d sent %0d words on 260 credit pulses, expected 255", last, received));
    ds_allow[3][last] = 3;
    wait_cycles(100);
    ds_hold[3][last] = 0;
    wait_idle(4000);

    // Disable an output with two packets part way through it
    cut_a = send_packet(0, 2 % NUM_VC, 6, 12);
    cut_b = send_packet(7, 1, 43, 10);
    cut_a.pause_at = 8;
    cut_b.pause_at = 6;
    ds_allow[5][2 % NUM_VC] = 3;
    ds_allow[5][1]          = 2;
    wait_cycles(200);
    if (cut_a.received != 3 || cut_b.received != 2)
      fail($sformatf("before the disable %s and %s", cut_a.describe(), cut_b.describe()));

    // A packet routed to the output but not started is dropped uncounted
    routed = send_packet(1, 2 % NUM_VC, 6, 4);
    wait_cycles(60);
    reg_write(out_address(5, 0, 0), 32'h0);
    model.cut_output(5);
    void'(send_packet(4, 0, 6, 5));
    cut_a.pause_at = -1;
    cut_b.pause_at = -1;
    wait_cycles(200);
    ds_allow[5][2 % NUM_VC] = 1;
    wait_cycles(100);
    reg_check(counter_address(0, 2));
    reg_check(counter_address(1, 2));
    reg_check(counter_address(4, 2));
    reg_write(out_address(5, 0, 0), 32'h1);

    // The error end goes first once the output is back
    waiting = send_packet(2, 1, 6, 5);
    wait_cycles(200);
    if (waiting.received != 0)
      fail("output 5 vc 1 took a new packet before its error end");
    ds_hold[5][2 % NUM_VC] = 0;
    ds_hold[5][1]          = 0;
    wait_idle(4000);
    disable_while_streaming();
    disable_at_commit();
  endtask

  // Output 6 VC 0 starts without credit, so the bench gives exactly the
  // words of one packet while the next waits behind it on the same VC.
  task automatic packet_boundaries();
    rtr_packet first;
    rtr_packet second;
    rtr_packet later;

    // Credit runs out between two packets
    for (int round = 0; round < 4; round++) begin
      first  = send_packet(1, 0, 38, 2);
      second = send_packet(1, 0, 38, round % 2 == 0 ? 2 : 3);
      ds_allow[6][0] += 2;
      wait_cycles(150);
      if (first.received != 2 || second.started)
        fail($sformatf("on the credit of one packet: %s and %s", first.describe(), second.describe()));
      ds_allow[6][0] += second.expected.size();
      wait_cycles(150);
      if (second.received != second.expected.size())
        fail($sformatf("%s did not finish on its credit", second.describe()));
    end

    // The output is disabled between two packets. The routed second packet
    // is dropped uncounted, a packet routed after the disable is counted,
    // and no error end is owed once credit is back.
    first  = send_packet(1, 0, 38, 2);
    second = send_packet(1, 0, 38, 3);
    ds_allow[6][0] += 2;
    wait_cycles(150);
    if (first.received != 2 || second.started)
      fail($sformatf("before the disable: %s and %s", first.describe(), second.describe()));
    reg_write(out_address(6, 0, 0), 32'h0);
    model.cut_output(6);
    wait_cycles(40);
    later = send_packet(1, 0, 38, 2);
    wait_cycles(100);
    reg_check(counter_address(1, 2));
    reg_write(out_address(6, 0, 0), 32'h1);
    ds_allow[6][0] += 4;
    later = send_packet(1, 0, 38, 2);
    wait_cycles(150);
    if (later.received != 2)
      fail($sformatf("after the output came back: %s", later.describe()));
    ds_hold[6][0] = 0;
    wait_idle(4000);
  endtask

  // The count of a port whose packets may have been dropped either way is
  // read back and taken into the model.
  task automatic resync_unroutable(int port, int extra);
    logic [31:0] data;
    logic [3:0]  status;
    ring_access(0, counter_address(port, 2), 32'h0, data, status);
    if (status != 4'h0 || data < model.unroutable[port] || data > model.unroutable[port] + extra)
      fail($sformatf("input %0d UNROUTABLE %0d, expected %0d to %0d", port, data, model.unroutable[port],
                     model.unroutable[port] + extra));
    model.unroutable[port] = int'(data);
  endtask

  // Each output in turn is disabled while one input streams a long packet
  // to it on VC 0 and another sends one-word packets on VC 1. No data word
  // may follow the error end. A one-word packet that had not started when
  // the disable landed is dropped, and counted when its route came after.
  task automatic disable_while_streaming();
    for (int o = 0; o < PORTS; o++) begin
      rtr_packet long_packet;
      rtr_packet short_packets [$];
      int        other;
      int        dropped;
      other       = (o + 5) % PORTS;
      long_packet = send_packet((o + 3) % PORTS, 0, o + 1, 120);
      for (int k = 0; k < 40; k++) begin
        short_packets.push_back(send_packet(other, 1 % NUM_VC, o + 1, 1));
        short_packets[k].optional = 1;
      end
      wait_cycles(30);
      reg_write(out_address(o, 0, 0), 32'h0);
      model.cut_output(o);
      wait_cycles(300);
      if (long_packet.received == 0 || long_packet.received >= long_packet.expected.size())
        fail($sformatf("%s was not cut by the disable", long_packet.describe()));
      dropped = 0;
      foreach (short_packets[k])
        if (!short_packets[k].started)
          dropped++;
      if (dropped == 0)
        fail($sformatf("input %0d had no packet left for output %0d at the disable", other, o));
      resync_unroutable(other, dropped);
      reg_write(out_address(o, 0, 0), 32'h1);
      wait_idle(4000);
    end
  endtask

  // Output 1 is disabled while input 0 sends it a two-word packet on VC 1,
  // with the header stepped one cycle at a time from +40 to +49 cycles
  // after the start of the write's request frame. Input 2 holds VC 0 of
  // the output with a paused packet, which the disable cuts. At the last
  // offset whose first word is granted, the disable falls before the
  // committed grant of the second word, which must still leave, and VC 1
  // owes no error end. At the next offset the route came before the
  // disable and the grant did not, so the packet is discarded uncounted.
  // Later packets may be counted as unroutable, and once one is, every
  // later one is.
  //
  // The range is set by the disable, which reached the arbiter about 50
  // cycles after the frame start in runs of seeds 1 to 6. The step from
  // one offset to the next holds only while the disable lands in the same
  // cycle, so the error ends of the discarded packets, which mark it, may
  // differ by one cycle at most.
  task automatic disable_at_commit();
    localparam int OUTPUT  = 1;
    localparam int ROW     = 44;
    localparam int FIRST   = 40;
    localparam int OFFSETS = 10;
    rtr_packet pair;
    rtr_packet holder;
    longint    start;
    longint    last_request;
    longint    eep_cycle;
    longint    eep_low;
    longint    eep_high;
    int        counted;
    int        outcome;
    int        previous;
    int        whole;
    int        uncounted;
    string     result;
    write_row(ROW, field_row({2'b00, 8'(1 << OUTPUT)}));
    previous  = 0;
    whole     = 0;
    uncounted = 0;
    eep_low   = -1;
    eep_high  = -1;
    for (int k = 0; k < OFFSETS; k++) begin

      // Holder locks VC 0 and pauses
      holder = send_packet(2, 0, OUTPUT + 1, 12);
      holder.pause_at = 4;
      start = cycle;
      while (holder.received < 3 && cycle - start < 200)
        wait_cycles(1);
      if (holder.received != 3)
        fail($sformatf("%s did not reach its pause", holder.describe()));

      // Disable against the packet
      last_request = model.pending_cycle;
      counted      = model.unroutable[0];
      eep_cycle    = -1;
      pair         = null;
      fork
        begin
          reg_write(out_address(OUTPUT, 0, 0), 32'h0);
          model.cut_output(OUTPUT);
        end
        begin
          while (model.pending_cycle == last_request)
            wait_cycles(1);
          start = model.pending_cycle;
          while ((pair == null || eep_cycle < 0) && cycle < start + 400) begin
            if (pair == null && cycle >= start + FIRST + k) begin
              pair = send_packet(0, 1, ROW, 2);
              pair.latency_limit = 10;
              pair.latency_exact = 1;
            end
            wait_cycles(1);
            if (tx_valid[OUTPUT] && !tx_bcast[OUTPUT] && tx_vc[OUTPUT] == 3'd0 && tx_data[OUTPUT] === EEP_WORD)
              eep_cycle = cycle - start;
          end
        end
      join
      holder.pause_at = -1;
      wait_cycles(50);

      // Outcome
      if (pair.arrival_cycle < 0 || pair.end_rx_cycle != pair.arrival_cycle + 2)
        fail($sformatf("%s: second word not received two cycles after the header", pair.describe()));
      if (eep_cycle < 0)
        fail($sformatf("output %0d vc 0 sent no error end for %s", OUTPUT, holder.describe()));
      if (pair.received == 0) begin
        resync_unroutable(0, previous == 0 ? 0 : 1);
        outcome = model.unroutable[0] == counted ? 1 : 2;
        uncounted += outcome == 1;
        result = outcome == 1 ? "discarded uncounted" : "counted as unroutable";
        if (eep_cycle >= 0 && (eep_low < 0 || eep_cycle < eep_low))
          eep_low = eep_cycle;
        if (eep_cycle > eep_high)
          eep_high = eep_cycle;
      end else if (pair.received == 2) begin
        outcome = 0;
        whole++;
        if (eep_cycle >= 0 && eep_cycle + start < pair.last_cycle)
          fail($sformatf("output %0d sent the error end of vc 0 before the second word of %s", OUTPUT,
                         pair.describe()));
        result = $sformatf("sent whole at +%0d and +%0d", pair.first_cycle - start, pair.last_cycle - start);
      end else begin
        outcome = 0;
        fail($sformatf("%s was cut after its first word, which committed the second", pair.describe()));
        result = "cut";
      end
      if (outcome < previous)
        fail($sformatf("%s %s after a packet of an earlier offset was not sent", pair.describe(), result));
      previous = outcome;
      $display("BENCH NOTE disable at commit: header at +%0d, %s, error end of vc 0 at +%0d",
               pair.arrival_cycle - start, result, eep_cycle);

      reg_write(out_address(OUTPUT, 0, 0), 32'h1);
      wait_idle(2000);
    end

    // Window reached
    if (whole == 0 || whole == OFFSETS || uncounted == 0)
      fail($sformatf("disable at commit: %0d of %0d packets sent whole and %0d discarded uncounted, so the scan missed the window",
                     whole, OFFSETS, uncounted));
    if (eep_high - eep_low > 1)
      fail($sformatf("disable at commit: error ends at +%0d to +%0d, so the disable moved between offsets", eep_low,
                     eep_high));
  endtask

  // ----------------------------------------------------------------------
  // Test: error injection
  // ----------------------------------------------------------------------

  // Input port sends 10 words to output port + 3 on VC 1, which has no
  // credit, so word 4 is the first to reach the SRAM and takes the error.
  task automatic ecc_case(int port, logic [31:0] low, logic [15:0] high, bit double);
    rtr_packet   packet;
    logic [47:0] code;
    int          out;
    out = (port + 3) % PORTS;
    reg_write(counter_address(port, 5), low);
    reg_write(counter_address(port, 6), {15'h0, 1'b1, high});
    reg_check(counter_address(port, 6));
    ds_allow[out][1 % NUM_VC] = 0;
    packet = send_packet(port, 1 % NUM_VC, 32 + out, 10);
    code   = {high, low};
    if (double)
      packet.expected[4] = packet.expected[4] ^ code[42:7];
    wait_cycles(120);
    if (packet.received != 0)
      fail($sformatf("%s left while its output had no credit", packet.describe()));
    model.inject_hi[port][16] = 1'b0;
    reg_check(counter_address(port, 6));
    if (double)
      model.ecc_uncorr[port] = model.bump(model.ecc_uncorr[port]);
    else
      model.ecc_corr[port] = model.bump(model.ecc_corr[port]);
    ds_allow[out][1 % NUM_VC] = 10;
    wait_idle(3000);
    reg_check(counter_address(port, 0));
    reg_check(counter_address(port, 1));
  endtask

  task automatic test_ecc();
    set_rate(100);
    set_downstream(2, 2);
    write_direct_rows(0);
    ecc_case(0, 32'h1 << 20, 16'h0, 0);
    ecc_case(1, (32'h1 << 9) | (32'h1 << 27), 16'h0, 1);
    ecc_case(2, 32'h1 << 3, 16'h0, 0);
    ecc_case(3, 32'h0, 16'h1 << 6, 0);
    ecc_case(4, 32'h0, 16'h1 << 13, 0);
    ecc_case(5, (32'h1 << 1) | (32'h1 << 12), 16'h0, 1);
    ecc_case(6, 32'h0, 16'h1 << 9, 0);
    ecc_case(7, 32'h0, (16'h1 << 1) | (16'h1 << 6), 1);
    ecc_case(3, 32'h1 << 31, 16'h0, 0);
    ecc_case(3, 32'h1 << 0, 16'h1 << 15, 1);

    // Counters clear on a write
    reg_write(counter_address(3, 0), 32'h1234_5678);
    reg_check(counter_address(3, 0));
    reg_check(counter_address(3, 1));
    release_all_holds();
  endtask

  // ----------------------------------------------------------------------
  // Test: registers and tables
  // ----------------------------------------------------------------------

  task automatic ring_forward_frame(logic [63:0] frame);
    ring_frame_t expected;
    ring_expect_reply = 0;
    @(negedge ring_clk);
    expected.words       = frame;
    expected.start_cycle = ring_cycle + 1;
    expected.start_up    = 0;
    ring_forward.push_back(expected);
    ring_send(frame);
    repeat (8) @(negedge ring_clk);
    if (ring_forward.size() != 0) begin
      fail($sformatf("ring frame %016h was not forwarded", frame));
      ring_forward.delete();
    end
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [15:0] unnamed[$];
    logic [15:0] outside[$];
    rtr_packet   packet;
    set_rate(100);
    set_downstream(2, 2);

    // Reset values. The injection masks are unknown after power-up, so
    // INJECT_HI is judged by its arm bit and unused bits alone, and both
    // masks are cleared before any check that expects them at 0.
    reg_check(16'h0000);
    reg_check(REG_SLOT);
    for (int p = 0; p < PORTS; p++) begin
      reg_check(out_address(p, 0, 0));
      reg_check(counter_address(p, 5));
      reg_read(counter_address(p, 6), data);
      if (data[31:16] !== 16'h0)
        fail($sformatf("INJECT_HI of port %0d reads %08h after power-up, expected bits 31:16 at 0", p, data));
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_write(counter_address(p, 5), 32'h0);
      reg_write(counter_address(p, 6), 32'h0);
      reg_check(counter_address(p, 5));
      reg_check(counter_address(p, 6));
    end
    for (int v = 0; v < NUM_VC; v++)
      for (int k = 1; k < 4; k++) begin
        reg_check(out_address(0, v, k));
        reg_check(out_address(7, v, k));
      end

    // Writable bits
    reg_write(out_address(3, 0, 0), 32'hFFFF_FFFE);
    reg_check(out_address(3, 0, 0));
    reg_write(out_address(3, 0, 0), 32'hFFFF_FFFF);
    reg_check(out_address(3, 0, 0));

    // A value of its own in every output register, read back once all are
    // written, then the reset values again
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < NUM_VC; v++) begin
        reg_write(out_address(p, v, 1), 32'hFFFF_FF00 | 32'(16 * p + 4 * v + 1));
        reg_write(out_address(p, v, 2), 32'h1234_5678 ^ 32'(p << (4 * v)));
        reg_write(out_address(p, v, 3), 32'h9ABC_DEF0 ^ 32'(p << (16 + 4 * v)));
      end
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        for (int k = 1; k < 4; k++)
          reg_check(out_address(p, v, k));
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < NUM_VC; v++) begin
        reg_write(out_address(p, v, 1), 32'h0);
        reg_write(out_address(p, v, 2), 32'hFFFF_FFFF);
        reg_write(out_address(p, v, 3), 32'hFFFF_FFFF);
      end
    reg_write(counter_address(6, 5), 32'hFFFF_FFFF);
    reg_write(counter_address(6, 6), 32'hFFFE_FFFF);
    reg_check(counter_address(6, 5));
    reg_check(counter_address(6, 6));
    reg_write(counter_address(6, 5), 32'h0);
    reg_write(counter_address(6, 6), 32'h0);
    reg_check(counter_address(6, 6));

    // Unnamed addresses inside and outside the blocks
    unnamed = '{16'h0107, 16'h010F, 16'h017F, 16'h0204, 16'h0208, 16'h02FC, 16'h021F};
    if (NUM_VC < 8)
      unnamed.push_back(out_address(1, NUM_VC, 1));
    outside = '{16'h0002, 16'h00FF, 16'h0180, 16'h01FF, 16'h0300, 16'h0FFF, 16'h1200, 16'h8000, 16'hFFFF};
    foreach (unnamed[k]) begin
      reg_write(unnamed[k], 32'hFFFF_FFFF);
      reg_check(unnamed[k]);
    end
    foreach (outside[k]) begin
      reg_write(outside[k], 32'hFFFF_FFFF);
      reg_check(outside[k]);
    end
    reg_check(out_address(0, 1, 1));
    reg_check(out_address(7, 0, 0));

    // Table rows, staging and the unused top bits
    write_row(60, 64'hFFFF_FFFF_FFFF_FFFF);
    reg_check(row_address(60));
    reg_check(row_address(60) + 1);
    write_row(61, 64'h0123_4567_89AB_CDEF);
    reg_write(row_address(61), 32'h5555_AAAA);
    reg_check(row_address(61));
    reg_write(row_address(62) + 1, 32'h0000_0000);
    reg_check(row_address(62));
    reg_check(row_address(62) + 1);
    write_row(255, 64'hA5A5_5A5A_0F0F_F0F0);
    write_row(0, 64'h1111_2222_3333_4444);
    reg_check(row_address(255) + 1);
    reg_check(row_address(0));

    // A row written once routes both table groups
    write_row(70, {4'h0, 10'h020, 10'h010, 10'h108, 10'h080, 10'h102, 10'h040});
    write_row(71, field_row({2'b10, 8'hA0}));
    for (int v = 0; v < NUM_VC; v++) begin
      void'(send_packet(1, v, 70, 4));
      void'(send_packet(5, v, 70, 4));
    end
    void'(send_packet(2, 0, 71, 3));
    void'(send_packet(6, 1, 71, 3));
    wait_idle(4000);
    write_row(70, {4'h0, 10'h001, 10'h102, 10'h004, 10'h108, 10'h010, 10'h120});
    for (int v = 0; v < NUM_VC; v++) begin
      void'(send_packet(3, v, 70, 4));
      void'(send_packet(4, v, 70, 4));
    end
    wait_idle(4000);
    reg_check(row_address(70));
    reg_check(row_address(70) + 1);

    // Counters clear on a write, and the write reply echoes the data
    void'(send_packet(2, 0, 0, 3));
    void'(send_packet(2, 1, 25, 2));
    wait_idle(2000);
    reg_check(counter_address(2, 2));
    reg_write(counter_address(2, 2), 32'h0000_1234);
    reg_check(counter_address(2, 2));

    // Frames for other nodes, and replies, pass the core
    ring_forward_frame({RING_READ, 4'h0, 8'h05, 16'h0000, 32'h0});
    ring_forward_frame({RING_WRITE, 4'h0, 8'h00, 16'h0200, 32'hDEAD_BEEF});
    ring_forward_frame({RING_WRITE, 4'h0, 8'hFF, 16'h1001, 32'h0000_0001});
    ring_forward_frame({RING_READ_REPLY, 4'h0, RING_NODE, 16'h0000, 32'h1234_5678});
    ring_forward_frame({RING_WRITE_REPLY, 4'h1, RING_NODE, 16'h0300, 32'h0});
    reg_check(16'h0000);
    $display("FIGURE ring_reply_cycles %0d", ring_latency_max);
    row_write_in_flight();
  endtask

  // Packets of input 1 queue on one VC behind a packet for an output VC
  // that a paused packet of input 5 holds, and their row is rewritten
  // while they wait, from output 6 to output 2 with the header deleted.
  // Input 1 goes on sending by that row until the request of the write's
  // second access starts, and then queues four packets on its link that
  // it holds until the reply is back. Packets whose headers arrive after
  // the reply must take the new row, and the others may take either
  // (rtr_ref_model, retarget).
  task automatic row_write_in_flight();
    int early;
    int either;
    int moved;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      rtr_packet holder;
      rtr_packet late;
      int        row;
      bit        written;
      row = 72 + vc;
      write_row(row, field_row({2'b00, 8'h40}));
      holder = send_packet(5, vc, 7, 20);
      holder.pause_at = 4;
      wait_cycles(60);
      if (holder.received != 3)
        fail($sformatf("%s should hold output 6 with 3 words sent", holder.describe()));
      early  = model.rows_early;
      either = model.rows_either;
      moved  = model.rows_moved;
      for (int k = 0; k < 6; k++)
        void'(send_packet(1, vc, row, 2));
      wait_cycles(40);

      written = 0;
      late    = null;
      fork
        begin
          write_row(row, field_row({2'b01, 8'h04}));
          written = 1;
        end
        while (!written) begin
          if (late == null && model.write_pending && model.pending_address == row_address(row) + 1) begin
            late = send_packet(1, vc, row, 2);
            late.pause_at = 0;
            for (int k = 0; k < 3; k++)
              void'(send_packet(1, vc, row, 2));
          end else if (late == null)
            void'(send_packet(1, vc, row, 2));
          wait_cycles(8 + $urandom_range(8));
        end
      join
      late.pause_at = -1;
      for (int k = 0; k < 4; k++)
        void'(send_packet(1, vc, row, 2));
      wait_cycles(60);
      holder.pause_at = -1;
      wait_idle(4000);
      if (model.rows_early - early < 3 || model.rows_either - either < 6 || model.rows_moved - moved < 4)
        fail($sformatf("row %0d written under %0d early packets, %0d free to take either row and %0d due for the new one",
                       row, model.rows_early - early, model.rows_either - either, model.rows_moved - moved));
    end
    $display("BENCH NOTE row writes in flight: %0d of %0d packets free to choose took the new row, %0d of them early",
             model.rows_either_new, model.rows_either, model.rows_early_new);
    $display("FIGURE early_headers_on_new_row %0d", model.rows_early_new);
  endtask

  // ----------------------------------------------------------------------
  // Random traffic
  // ----------------------------------------------------------------------

  function automatic int random_address();
    int kind;
    kind = $urandom_range(99);
    if (kind < 45)
      return $urandom_range(1, 8);
    if (kind < 95)
      return 32 + $urandom_range(15);
    if (kind < 97)
      return 0;
    return $urandom_range(9, 31);
  endfunction

  task automatic random_rows();
    logic [63:0] row;
    logic [7:0]  mask;
    for (int r = 32; r < 48; r++) begin
      row = '0;
      for (int v = 0; v < 6; v++) begin
        mask = $urandom_range(9) == 0 ? 8'h0 : 8'(1 << $urandom_range(7));
        if ($urandom_range(3) == 0)
          mask = mask | 8'($urandom);
        row[10 * v +: 10] = {1'b0, 1'($urandom), mask};
      end
      write_row(r, row);
    end
  endtask

  task automatic random_traffic(int steps, bit frames, bit bad_vcs);
    for (int step = 0; step < steps; step++) begin
      for (int p = 0; p < PORTS; p++)
        for (int v = 0; v < NUM_VC; v++)
          if (lane_backlog(p, v) < 2 && $urandom_range(3) == 0)
            void'(send_packet(p, v, random_address(), $urandom_range(3) == 0 ? $urandom_range(1, 3)
                                                      : $urandom_range(4, 40)));
      if (frames && $urandom_range(5) == 0)
        void'(send_frame($urandom_range(PORTS - 1), 8'h50, $urandom_range(63), 0));
      if (bad_vcs && $urandom_range(30) == 0)
        send_bad_vc($urandom_range(PORTS - 1), $urandom_range(NUM_VC, 7));
      wait_cycles(16);
    end
  endtask

  task automatic test_random();
    random_rows();
    for (int p = 0; p < PORTS; p++) begin
      lane_rate[p]  = $urandom_range(30, 100);
      ds_delay[p]   = $urandom_range(0, 10);
      ds_jitter[p]  = $urandom_range(0, 30);
      for (int v = 0; v < NUM_VC; v++)
        reg_write(out_address(p, v, 1), $urandom);
    end

    // Schedules leave slots 0 and 63 open to every VC
    for (int k = 0; k < 6; k++) begin
      int p;
      int v;
      p = $urandom_range(PORTS - 1);
      v = $urandom_range(NUM_VC - 1);
      reg_write(out_address(p, v, 2), $urandom | 32'h1);
      reg_write(out_address(p, v, 3), $urandom | 32'h8000_0000);
    end
    model.schedule_check = 1;
    for (int phase = 0; phase < 6; phase++) begin
      for (int k = 0; k < 6; k++) begin
        int p;
        int v;
        p = $urandom_range(PORTS - 1);
        v = $urandom_range(NUM_VC - 1);
        ds_hold[p][v]  = $urandom_range(1);
        ds_allow[p][v] = 0;
      end
      if (phase % 2 == 1)
        void'(send_frame($urandom_range(PORTS - 1), BCAST_TIME, $urandom_range(62), 0));
      random_traffic(60, 1, 1);
      release_all_holds();
    end
    void'(send_frame(0, BCAST_TIME, 63, 1));
    wait_idle(30000);
    model.schedule_check = 0;
    for (int p = 0; p < PORTS; p++)
      reg_check(out_address(p, $urandom_range(NUM_VC - 1), 1));
    reg_check(REG_SLOT);
  endtask

  // ----------------------------------------------------------------------
  // Test: core reset
  // ----------------------------------------------------------------------

  bit rows_ready = 0;

  task automatic random_start_state();
    if (!rows_ready)
      random_rows();
    rows_ready = 1;
    set_rate(100);
    set_downstream(1, 10);
    reg_write(out_address(1, 0, 1), 32'h31);
    reg_write(out_address(3, 1, 3), 32'hFFFF_0000);
    reg_write(counter_address(2, 5), 32'h0000_0100);
    fork
      random_traffic(30, 1, 1);
    join_none
  endtask

  task automatic check_reset_values();
    reg_check(16'h0000);
    reg_check(REG_SLOT);
    reg_check(out_address(1, 0, 1));
    reg_check(out_address(3, 1, 3));
    reg_check(counter_address(2, 5));
    for (int p = 0; p < PORTS; p++) begin
      reg_check(out_address(p, 0, 0));
      reg_check(counter_address(p, 2));
      reg_check(counter_address(p, 3));
      reg_check(counter_address(p, 4));
    end
    reg_check(row_address(33));
    reg_check(row_address(40) + 1);
  endtask

  // Sends a header on every port in the first cycle of ready
  task automatic first_cycle_traffic();
    for (int p = 0; p < PORTS; p++)
      void'(send_packet(p, $urandom_range(NUM_VC - 1), 1 + (p + 2) % PORTS, $urandom_range(1, 8)));
    for (int p = 0; p < PORTS; p++)
      void'(send_frame(p, 8'h60, 0, 0));
  endtask

  // The write may land before the reset clears it or after, so either
  // value is accepted and taken into the model.
  task automatic check_either(logic [15:0] address, logic [31:0] first, logic [31:0] second);
    logic [31:0] data;
    logic [3:0]  status;
    ring_access(0, address, 32'h0, data, status);
    if (status != 4'h0 || (data !== first && data !== second))
      fail($sformatf("read of %04h after a cut write: %08h status %0d, expected %08h or %08h", address,
                     data, status, first, second));
    model.register_write(address, data);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [3:0]  status;
    int          crossing;
    longint      start;

    // Mid-traffic reset with a ring write in flight
    random_start_state();
    wait_cycles(300);
    fork
      begin
        ring_access(1, out_address(1, 1, 1), 32'h0000_0052, data, status);
        if (status != 4'h0)
          fail("ring write across a core reset: status not 0");
      end
      begin
        wait_cycles(20 + $urandom_range(40));
        core_reset_pulse(period_ns * ($urandom_range(99) / 100.0));
        first_cycle_traffic();
      end
    join
    wait_idle(8000);
    check_cut_write(out_address(1, 1, 1), 32'h0, 32'h0000_0052);
    check_reset_values();

    // The ring forwards during a long core reset, and a request sent
    // during it is answered after it
    fork
      begin
        core_reset_assert();
        repeat (60) @(negedge ring_clk);
        core_reset_release();
      end
      begin
        repeat (3) @(negedge ring_clk);
        ring_forward_frame({RING_READ, 4'h0, 8'h07, 16'h0001, 32'h0});
        ring_access(0, 16'h0000, 32'h0, data, status);
        if (status != 4'h0 || data !== CORE_ID)
          fail($sformatf("ID read during a core reset: %08h status %0d", data, status));
      end
    join
    wait_ready();
    junk_offers = 1;

    // Measure one access, then start the reset in each core cycle of it
    @(negedge ring_clk);
    start = cycle;
    ring_access(0, 16'h0000, 32'h0, data, status);
    crossing = int'(cycle - start) + 8;
    for (int offset = 0; offset < crossing; offset++) begin
      logic [31:0] value;
      logic [31:0] read_data;
      logic [3:0]  read_status;
      value = 32'h10 + 32'(offset % 64);
      fork
        if (offset % 3 == 0) begin
          ring_access(0, 16'h0000, 32'h0, read_data, read_status);
          if (read_status != 4'h0 || read_data !== CORE_ID)
            fail($sformatf("ID read across a core reset at cycle %0d: %08h status %0d", offset,
                           read_data, read_status));
        end else begin
          ring_access(1, out_address(6, 2 % NUM_VC, 1), value, read_data, read_status);
          if (read_status != 4'h0)
            fail($sformatf("write across a core reset at cycle %0d: status %0d", offset, read_status));
        end
        begin
          @(negedge ring_clk);
          wait_cycles(offset);
          core_reset_pulse(period_ns * ($urandom_range(99) / 100.0));
        end
      join
      wait_ready();
      if (offset % 3 != 0)
        check_cut_write(out_address(6, 2 % NUM_VC, 1), 32'h0, value & 32'hF3);
    end

    // Traffic after the sweep, then a reset with the links idle and the
    // far-end buffers empty. Only the credits announced at ready let the
    // outputs send again.
    junk_offers = 0;
    first_cycle_traffic();
    wait_idle(4000);
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        if (ds_occupied[p][v] != 0 || ds_owed[p][v] != 0)
          fail($sformatf("output %0d vc %0d: far end not empty before the idle reset", p, v));
    core_reset_pulse(0.0);
    first_cycle_traffic();
    for (int p = 0; p < PORTS; p++)
      void'(send_packet((p + 5) % PORTS, p % NUM_VC, 1 + p, DS_DEPTH + 20));
    wait_idle(4000);
    check_reset_values();
    reset_end_in_flight();
    reset_during_lookups();
    reset_behind_requested_header();
    inject_across_resets();
    table_write_across_reset();
  endtask

  // INJECT_LO of a port is written, then INJECT_HI with the arm bit, and
  // rst_n falls 'offset' core cycles after the first word of that request
  // on the ring. The masks are kept through the reset, the arm bit is
  // cleared, and the access is carried out again after the reset. A reset
  // while the request is still on the ring leaves the port armed. A later
  // one may leave it armed or not, which the read-back of INJECT_HI
  // tells. An armed port inverts the bits of both masks in the next word
  // that it writes into its SRAM, word 4 of a packet for an output
  // without credit.
  localparam int INJECT_ROW = 101;
  localparam int RING_FRAME = 28;     // core cycles of a request frame

  task automatic inject_across_reset(int port, int offset, logic [31:0] low, logic [15:0] high, bit double);
    rtr_packet   packet;
    logic [47:0] code;
    logic [31:0] data;
    logic [31:0] arm_value;
    logic [3:0]  status;
    bit          armed;
    int          out;
    int          vc;
    out       = (port + 3) % PORTS;
    vc        = 1 % NUM_VC;
    arm_value = {15'h0, 1'b1, high};
    write_row(INJECT_ROW, field_row({2'b00, 8'(1 << out)}));
    reg_write(counter_address(port, 5), low);
    ds_hold[out][vc]  = 1;
    ds_allow[out][vc] = 0;
    fork
      begin
        ring_access(1, counter_address(port, 6), arm_value, data, status);
        if (status != 4'h0)
          fail($sformatf("write of INJECT_HI of port %0d cut by a core reset: status %0d", port, status));
      end
      begin
        @(negedge ring_clk);
        wait_cycles(offset);
        core_reset_pulse(period_ns * ($urandom_range(99) / 100.0), 4 + offset % 5);
      end
    join
    wait_ready();
    model.register_write(counter_address(port, 6), arm_value);

    // Masks kept, arm bit as the access left it
    ring_access(0, counter_address(port, 6), 32'h0, data, status);
    armed = data[16];
    if (status != 4'h0 || data[15:0] !== high || (offset < RING_FRAME && !armed))
      fail($sformatf("INJECT_HI of port %0d after a core reset %0d cycles into its write: %08h status %0d, expected %08h",
                     port, offset, data, status, arm_value));
    model.inject_hi[port] = {armed, high};
    reg_check(counter_address(port, 5));

    packet = send_packet(port, vc, INJECT_ROW, 10);
    code   = {high, low};
    if (armed && double)
      packet.expected[4] = packet.expected[4] ^ code[42:7];
    wait_cycles(120);
    if (packet.received != 0)
      fail($sformatf("%s left while its output had no credit", packet.describe()));
    if (armed) begin
      model.inject_hi[port][16] = 1'b0;
      if (double)
        model.ecc_uncorr[port] = model.bump(model.ecc_uncorr[port]);
      else
        model.ecc_corr[port] = model.bump(model.ecc_corr[port]);
    end
    reg_check(counter_address(port, 6));
    ds_hold[out][vc] = 0;
    wait_idle(3000);
    reg_check(counter_address(port, 0));
    reg_check(counter_address(port, 1));
  endtask

  // Two resets while the request is on the ring, one after it
  task automatic inject_across_resets();
    inject_across_reset(3, 4, 32'h1 << 20, 16'h0, 0);
    inject_across_reset(6, 18, 32'h1 << 9, 16'h1 << 6, 1);
    inject_across_reset(1, 50, 32'h1 << 2, 16'h0, 0);
  endtask

  // Row CUT_ROW holds an old value. TABLE_LO is written and answered, and
  // then a write of TABLE_HI is cut by a core reset of 4 to 8 cycles that
  // falls at a swept point of the access, up to after its reply. The
  // staged low half is kept through the reset and rows are never cleared,
  // so whether the access was done before the reset or is carried out
  // again after it, the reply says done and the row reads back exactly as
  // written. A last round resets the core between the two writes, and
  // packets to the row then take it on every VC.
  localparam int          CUT_ROW     = 102;
  localparam logic [63:0] CUT_ROW_OLD = 64'h0100_0802_0402_0001;
  localparam logic [63:0] CUT_ROW_NEW = 64'h0200_2000_8802_0004;

  task automatic table_write_across_reset();
    rtr_packet   packets [$];
    logic [31:0] low;
    logic [31:0] high;
    logic [3:0]  status;
    logic [3:0]  low_status;
    logic [3:0]  high_status;
    longint      start;
    int          span;
    int          rounds;
    int          wrong;
    string       first;
    write_row(CUT_ROW, CUT_ROW_OLD);
    reg_write(row_address(CUT_ROW), CUT_ROW_NEW[31:0]);
    @(negedge ring_clk);
    start = cycle;
    reg_write(row_address(CUT_ROW) + 1, CUT_ROW_NEW[63:32]);
    span   = int'(cycle - start) + 8;
    rounds = 0;
    wrong  = 0;
    first  = "";
    for (int offset = 0; offset < span; offset += 5) begin
      write_row(CUT_ROW, CUT_ROW_OLD);
      reg_write(row_address(CUT_ROW), CUT_ROW_NEW[31:0]);
      fork
        ring_access(1, row_address(CUT_ROW) + 1, CUT_ROW_NEW[63:32], high, status);
        begin
          @(negedge ring_clk);
          wait_cycles(offset);
          core_reset_pulse(period_ns * ($urandom_range(99) / 100.0), 4 + offset % 5);
        end
      join
      wait_ready();
      model.register_write(row_address(CUT_ROW) + 1, CUT_ROW_NEW[63:32]);
      ring_access(0, row_address(CUT_ROW), 32'h0, low, low_status);
      ring_access(0, row_address(CUT_ROW) + 1, 32'h0, high, high_status);
      rounds++;
      if (status != 4'h0 || low_status != 4'h0 || high_status != 4'h0 || {high, low} !== CUT_ROW_NEW) begin
        wrong++;
        if (first == "")
          first = $sformatf("with the reset %0d cycles into the access: reply status %0d, row %08h%08h", offset, status,
                            high, low);
      end
    end
    if (wrong > 0)
      fail($sformatf("row %0d written across a core reset read back wrong in %0d of %0d rounds, first %s, expected %016h",
                     CUT_ROW, wrong, rounds, first, CUT_ROW_NEW));

    // Reset between the two halves
    write_row(CUT_ROW, CUT_ROW_OLD);
    reg_write(row_address(CUT_ROW), CUT_ROW_NEW[31:0]);
    core_reset_pulse(0.0);
    wait_ready();
    reg_write(row_address(CUT_ROW) + 1, CUT_ROW_NEW[63:32]);
    reg_check(row_address(CUT_ROW));
    reg_check(row_address(CUT_ROW) + 1);

    // A packet that a wrong row discards is reported once and forgotten,
    // with its count taken from the port
    for (int v = 0; v < NUM_VC; v++)
      packets.push_back(send_packet(2 + v, v, CUT_ROW, 3));
    start = cycle;
    while (unstarted(packets) > 0 && cycle - start < 400)
      wait_cycles(1);
    foreach (packets[k])
      if (!packets[k].started) begin
        fail($sformatf("%s did not leave by row %0d", packets[k].describe(), CUT_ROW));
        model.channel[packets[k].source][packets[k].vc].delete();
        resync_unroutable(packets[k].source, 1);
      end
    wait_idle(4000);
  endtask

  // Two-word packets of the paired output on every VC of every input at
  // full rate for 'steps' times 16 cycles, then a core reset
  task automatic reset_after_traffic(int addresses, int steps, int delay, real offset_ns);
    for (int step = 0; step < steps; step++) begin
      rotating_top_up(addresses, NUM_VC, 4, 1, 4);
      wait_cycles(16);
    end
    wait_cycles(delay);
    core_reset_pulse(offset_ns);
  endtask

  // Two-word packets on every VC of every input at full rate, headers
  // alternating two rows of the paired output, so lookups are in flight
  // in every cycle when the core reset lands. From the first cycle of
  // ready the inputs send by rows of another output, so a lookup reply
  // that outlived the reset would send a packet astray. Rows 32 to 47
  // hold random fields in this run, so the alias rows are used.
  task automatic reset_during_lookups();
    write_direct_rows(0, ALIAS_ROWS[1]);
    write_direct_rows(0, ALIAS_ROWS[2]);
    set_rate(100);
    set_downstream(2, 2);
    for (int round = 0; round < 8; round++) begin
      reset_after_traffic(2, 12, round % 4, period_ns * (0.1 * round));
      rotating_top_up(2, NUM_VC, 3, 1, 2);
      for (int step = 0; step < 6; step++) begin
        wait_cycles(16);
        rotating_top_up(2, NUM_VC, 3, 1, 2);
      end
      wait_idle(4000);
    end
  endtask

  // Two-word packets of one address on every VC of every input at full
  // rate, so that channels have requested the headers of their next
  // packets when the core reset lands. After the reset every channel
  // sends one packet alone and, once that has left, one to another output.
  task automatic reset_behind_requested_header();
    rtr_packet alone [$];
    longint    start;
    write_direct_rows(0, ALIAS_ROWS[1]);
    set_rate(100);
    set_downstream(2, 2);
    for (int round = 0; round < 16; round++) begin
      reset_after_traffic(1, 4, round % 4, period_ns * (0.06 * round));

      // One packet per channel, then the next once it has left
      alone.delete();
      for (int p = 0; p < PORTS; p++)
        for (int v = 0; v < NUM_VC; v++)
          alone.push_back(send_packet(p, v, ALIAS_ROWS[1] + (p + 4) % PORTS, 2));
      start = cycle;
      while (unstarted(alone) > 0 && cycle - start < 400)
        wait_cycles(1);
      wait_cycles(8);
      for (int p = 0; p < PORTS; p++)
        for (int v = 0; v < NUM_VC; v++)
          void'(send_packet(p, v, ALIAS_ROWS[1] + (p + 1 + v) % PORTS, 2));
      wait_idle(2000);
    end
  endtask

  // A core reset lands while the end of a packet has its grant but has
  // not reached tx. Each run starts from a clean reset with the same
  // traffic, so the first run, which is not cut, gives the cycle of that
  // end. Ports offer words in the first cycle of ready after the cut.
  task automatic reset_end_in_flight();
    rtr_packet packet;
    longint    release_cycle;
    longint    end_offset;
    longint    header_offset;
    write_row(48, field_row({2'b00, 8'h40}));
    set_rate(100);
    set_downstream(1, 0);
    end_offset    = -1;
    header_offset = -1;
    for (int run = 0; run < 4; run++) begin
      // The round-robin points of the links are set while the reset holds
      // them still, so that the credit pulses repeat.
      wait_idle(4000);
      #1;
      core_reset_assert();
      for (int p = 0; p < PORTS; p++) begin
        lane_rr[p] = 0;
        ds_rr[p]   = 0;
      end
      #(4.0 * period_ns);
      core_reset_release();
      release_cycle = cycle;
      packet = send_packet(2, 0, 48, 2);
      if (run == 0) begin
        while (packet.received < 2 && cycle - release_cycle < 200)
          wait_cycles(1);
        end_offset    = packet.last_cycle - release_cycle;
        header_offset = packet.first_cycle - release_cycle;
        if (packet.received < 2)
          fail($sformatf("%s did not leave after a clean reset", packet.describe()));
        continue;
      end

      // Cut 1 to 3 cycles before the end would be at tx, the end granted.
      // The core enters reset two or three rising edges after the fall,
      // so rst_n falls two cycles before that, 1 ns after the falling
      // edge, once the monitor has seen the words of that cycle.
      while (cycle < release_cycle + end_offset - run - 2)
        wait_cycles(1);
      #1;
      if (packet.received != (cycle - release_cycle >= header_offset ? 1 : 0)
          || (packet.received == 1 && packet.first_cycle - release_cycle != header_offset))
        fail($sformatf("%s, header after %0d cycles, does not repeat the first run (%0d and %0d), the reset cannot be placed",
                       packet.describe(), packet.first_cycle - release_cycle, header_offset, end_offset));
      core_reset_pulse(0.0);
      first_cycle_traffic();
      void'(send_packet(5, 0, 48, 3));
    end
    wait_idle(4000);
  endtask

  // ----------------------------------------------------------------------
  // Test: ring reset and both resets
  // ----------------------------------------------------------------------

  // A reply that turns up after the reset is caught by the ring monitor,
  // while one that came before it leaves the access done.
  task automatic cut_ring_access(int offset, logic [15:0] address, logic [31:0] value);
    ring_replies.delete();
    ring_expect_reply = 1;
    ring_stale_check  = 0;
    fork
      ring_send(ring_request(RING_WRITE, address, value));
      begin
        repeat (offset + 1) @(negedge ring_clk);
        ring_reset_pulse(RING_PERIOD_NS * ($urandom_range(99) / 100.0));
      end
    join
    ring_replies.delete();
  endtask

  task automatic sweep_ring_reset(int offset);
    logic [15:0] address;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0]  status;
    bit          known;
    address = out_address(2, 0, 2);
    void'(model.register_read(address, previous, known));
    value = 32'hC000_0000 | 32'(offset);
    cut_ring_access(offset, address, value);
    repeat (RING_SETTLE) @(negedge ring_clk);
    ring_access(0, address, 32'h0, data, status);
    if (status != 4'h0 || (data !== previous && data !== value))
      fail($sformatf("read after a ring reset at cycle %0d of a write: %08h status %0d, expected %08h or %08h",
                     offset, data, status, previous, value));
    model.register_write(address, data);
  endtask

  task automatic test_reset_ring();
    logic [31:0] data;
    logic [3:0]  status;
    longint      start;
    int          crossing;

    // Mid-traffic ring reset, with the next frame in the first ring cycle
    // after the release. Switching goes on.
    write_direct_rows(0);
    set_rate(100);
    set_downstream(1, 4);
    fork
      for (int step = 0; step < 120; step++) begin
        workload_top_up(10, 40);
        wait_cycles(16);
      end
      begin
        wait_cycles(200);
        cut_ring_access(1 + $urandom_range(8), out_address(4, 1, 1), 32'h0000_00A1);

        // The next frame is driven from the third falling edge after the
        // release, so the node samples its first word at the third or
        // fourth rising edge, the earliest it takes frames.
        repeat (RING_SETTLE) @(negedge ring_clk);
        ring_access(0, 16'h0000, 32'h0, data, status);
        if (status != 4'h0 || data !== CORE_ID)
          fail($sformatf("first read after a ring reset: %08h status %0d", data, status));
        check_either(out_address(4, 1, 1), 32'h0, 32'h0000_00A1);
      end
    join
    wait_idle(8000);

    // Sweep the reset start over one access
    start = ring_cycle;
    ring_access(0, 16'h0000, 32'h0, data, status);
    crossing = int'(ring_cycle - start) + 4;
    for (int offset = 0; offset < crossing; offset++)
      sweep_ring_reset(offset);

    // Both resets from a random start state
    junk_offers = 1;
    for (int order = 0; order < 4; order++) begin
      random_start_state();
      wait_cycles(200);
      ring_replies.delete();
      ring_expect_reply = 1;
      ring_stale_check  = 0;
      fork
        ring_send(ring_request(RING_WRITE, out_address(0, 0, 1), 32'h0000_0013));
        begin
          repeat ($urandom_range(2, 10)) @(negedge ring_clk);
          case (order)
            0: fork
                 core_reset_pulse(0.0);
                 ring_reset_pulse(0.0);
               join
            1: fork
                 core_reset_pulse(0.0);
                 ring_reset_pulse(3.0 * period_ns);
               join
            2: fork
                 ring_reset_pulse(0.0);
                 core_reset_pulse(RING_PERIOD_NS);
               join
            default: fork
                 ring_reset_pulse(0.0);
                 core_reset_pulse(RING_PERIOD_NS * 6.0);
               join
          endcase
        end
      join
      ring_replies.delete();
      first_cycle_traffic();
      repeat (RING_SETTLE) @(negedge ring_clk);
      ring_access(0, 16'h0000, 32'h0, data, status);
      if (status != 4'h0 || data !== CORE_ID)
        fail($sformatf("first read after both resets (order %0d): %08h status %0d", order, data, status));
      check_either(out_address(0, 0, 1), 32'h0, 32'h0000_0013);
      wait_idle(8000);
      check_reset_values();
    end
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.14;
    void'($urandom(seed));
    model = new();
    case (test_name)
      "regs", "qos":        watchdog_cycles = 80000;
      "resets":             watchdog_cycles = 130000;
      "ring_resets":        watchdog_cycles = 100000;
      "random":             watchdog_cycles = 50000;
      "two_vc":             watchdog_cycles = 70000;
      "workload":           watchdog_cycles = 150000;
      "rates":              watchdog_cycles = 100000;
      "latency":            watchdog_cycles = 60000;
      default:              watchdog_cycles = 30000;
    endcase

    // Inputs at rest
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    for (int p = 0; p < PORTS; p++) begin
      rx_valid[p]     = 1'b0;
      rx_data[p]      = '0;
      rx_vc[p]        = '0;
      rx_bcast[p]     = 1'b0;
      tx_credit[p]    = 1'b0;
      tx_credit_vc[p] = '0;
      lane_rate[p]    = 100;
      ds_delay[p]     = 2;
    end
    initial_holds();
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #1;

    // Power-on reset of both domains
    ring_rst_n = 1'b0;
    core_reset_assert();
    wait_cycles(8);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    first_reset_done = 1;
    core_reset_release();
    wait_ready();
    @(negedge ring_clk);

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "qos":        test_qos();
      "broadcast":  test_bcast();
      "deletion":   test_delete();
      "two_vc":     test_two_vc();
      "errors":     test_errors();
      "ecc":        test_ecc();
      "regs":       test_regs();
      "resets":     test_reset_core();
      "ring_resets": test_reset_ring();
      "random":     test_random();
      "rates":      test_rates();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // Closing checks
    release_all_holds();
    wait_idle(20000);
    check_counters();
    model.report_outstanding();
    if (resets_early > 0)
      fail($sformatf("the core entered reset before the second rising edge after rst_n fell in %0d of %0d core resets",
                     resets_early, resets_seen));
    $display("BENCH RESULT test %s: %0d packets, %0d frames, %0d cycles", test_name, model.packets_done,
             model.frames_done, cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", model.errors);
    $finish;
  end

  // ----------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------

  initial begin
    #1;
    #(period_ns * watchdog_cycles);
    $display("BENCH FAIL watchdog after %0d cycles, test %s", cycle, test_name);
    $finish;
  end

endmodule
