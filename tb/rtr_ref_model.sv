// ----------------------------------------------------------------------
// rtr_ref_model.sv
// Reference model and scoreboard of the switch core
// ----------------------------------------------------------------------

class rtr_ref_model;

  // ----------------------------------------------------------------------
  // Sizes and codes
  // ----------------------------------------------------------------------

  localparam int          PORTS      = rtr_pkg::NUM_PORTS;
  localparam int          VCS        = rtr_pkg::NUM_VC;
  localparam int          COUNT_MAX  = 16'hFFFF;
  localparam int          BALANCE_LO = -64;
  localparam int          BALANCE_HI = 63;
  localparam int          SLOT_SETTLE = 8;
  localparam int          WAIT_SETTLE = 14;
  localparam int          GROUP_SETTLE = 10;
  localparam logic [35:0] EEP_WORD   = rtr_pkg::EEP_WORD;

  // ----------------------------------------------------------------------
  // Revision, base or final (+revision=final)
  // ----------------------------------------------------------------------

  bit          final_revision;
  string       revision;

  // ----------------------------------------------------------------------
  // Configuration shadow
  // ----------------------------------------------------------------------

  logic [63:0] table_row [256];
  bit          row_written [256];
  logic [31:0] table_stage;
  bit          out_enable [PORTS];
  logic [1:0]  qos_priority [PORTS][VCS];
  logic [3:0]  qos_reserve [PORTS][VCS];
  logic [63:0] schedule [PORTS][VCS];
  logic [31:0] inject_lo [PORTS];
  logic [16:0] inject_hi [PORTS];
  bit          inject_lo_written [PORTS];
  bit          inject_hi_written [PORTS];

  // Slot history, so words granted around a change are judged fairly
  int          slot;
  int          previous_slot;
  longint      slot_cycle;
  int          pending_slots [$];

  // A register write on its way through the ring may already be in force.
  // pending_cycle is the core cycle in which its request frame started.
  bit          write_pending;
  logic [15:0] pending_address;
  logic [31:0] pending_data;
  longint      pending_cycle;

  // Packets that a table row write reached while they waited. Early ones
  // arrived before the request with a route queue entry free for them.
  int          rows_early;
  int          rows_early_new;
  int          rows_either;
  int          rows_either_new;
  int          rows_moved;

  // ----------------------------------------------------------------------
  // Expected counters
  // ----------------------------------------------------------------------

  int          unroutable [PORTS];
  int          bad_vc [PORTS];
  int          bcast_drop [PORTS];
  int          ecc_corr [PORTS];
  int          ecc_uncorr [PORTS];

  // ----------------------------------------------------------------------
  // Scoreboard state
  // ----------------------------------------------------------------------

  rtr_packet   channel [PORTS][8][$];
  rtr_packet   current [PORTS][8];
  bit          eep_owed [PORTS][8];
  int          next_id;

  rtr_frame    waiting_frames [PORTS][$];
  rtr_frame    taken_frames [$];
  rtr_frame    partial_frame [PORTS];
  int          last_frame_source;
  bit          frame_order_check;

  // Arbitration state
  int          balance [PORTS][VCS];
  int          last_vc [PORTS];
  int          last_port [PORTS][VCS];
  bit          order_check [PORTS];
  int          order_remaining [PORTS][VCS];
  bit          port_check [PORTS];
  bit          schedule_check;

  // Headers waiting for an output VC that another channel releases
  bit          wait_check [PORTS];
  int          wait_limit;

  // Last cycle in which each output VC did not qualify as a group member,
  // for every input port and for one port alone (a lock of another port)
  longint      unusable_cycle [PORTS][VCS];
  longint      foreign_lock_cycle [PORTS][VCS][PORTS];
  bit [3:0]    recent_pulses [PORTS][VCS];
  bit          group_order_check;

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------

  longint      cycle;
  int          errors;
  int          packets_done;
  int          frames_done;
  int          max_latency;
  int          latency_count;
  int          max_wait;
  int          wait_count;

  function new();
    cycle         = 0;
    errors        = 0;
    next_id       = 0;
    packets_done  = 0;
    frames_done   = 0;
    max_latency   = 0;
    latency_count = 0;
    max_wait      = 0;
    wait_count    = 0;
    wait_limit    = 0;
    pending_cycle = 0;
    rows_early      = 0;
    rows_early_new  = 0;
    rows_either     = 0;
    rows_either_new = 0;
    rows_moved      = 0;
    frame_order_check = 0;
    revision = "base";
    void'($value$plusargs("revision=%s", revision));
    final_revision = revision == "final";
    if (revision != "base" && revision != "final")
      fail($sformatf("unknown revision %s", revision));
    for (int r = 0; r < 256; r++) begin
      table_row[r]   = '0;
      row_written[r] = 0;
    end
    table_stage = '0;
    for (int p = 0; p < PORTS; p++) begin
      inject_lo[p]         = '0;
      inject_hi[p]         = '0;
      inject_lo_written[p] = 0;
      inject_hi_written[p] = 0;
    end
    core_reset();
  endfunction

  // ----------------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------------

  // The run ends at the twentieth mismatch to keep broken runs short
  function void fail(string message);
    errors++;
    $display("BENCH MISMATCH cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d mismatches, run stopped", errors);
      $finish;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------

  // The staged low half of a row and the injection masks are kept, and
  // the arm bit is cleared.
  function void core_reset();
    slot          = 0;
    previous_slot = 0;
    slot_cycle    = cycle;
    pending_slots.delete();
    write_pending  = 0;
    schedule_check = 0;
    group_order_check = 0;
    for (int p = 0; p < PORTS; p++) begin
      out_enable[p]  = 1;
      inject_hi[p][16] = 1'b0;
      unroutable[p]  = 0;
      bad_vc[p]      = 0;
      bcast_drop[p]  = 0;
      ecc_corr[p]    = 0;
      ecc_uncorr[p]  = 0;
      last_vc[p]     = -1;
      order_check[p] = 0;
      port_check[p]  = 0;
      wait_check[p]  = 0;
      partial_frame[p] = null;
      waiting_frames[p].delete();
      for (int v = 0; v < VCS; v++) begin
        qos_priority[p][v]    = '0;
        qos_reserve[p][v]     = '0;
        schedule[p][v]        = '1;
        balance[p][v]         = 0;
        last_port[p][v]       = -1;
        order_remaining[p][v] = 0;
        unusable_cycle[p][v]  = cycle;
        recent_pulses[p][v]   = '0;
        for (int s = 0; s < PORTS; s++)
          foreign_lock_cycle[p][v][s] = cycle;
      end
      for (int v = 0; v < 8; v++) begin
        channel[p][v].delete();
        current[p][v]  = null;
        eep_owed[p][v] = 0;
      end
    end
    taken_frames.delete();
    last_frame_source = -1;
  endfunction

  // ----------------------------------------------------------------------
  // Register shadow
  // ----------------------------------------------------------------------

  function void register_write(logic [15:0] address, logic [31:0] data);
    int n;
    int offset;
    int v;
    if (address >= 16'h0100 && address <= 16'h017F) begin
      n      = (address >> 4) & 7;
      offset = address & 16'h000F;
      case (offset)
        0: ecc_corr[n]   = 0;
        1: ecc_uncorr[n] = 0;
        2: unroutable[n] = 0;
        3: bad_vc[n]     = 0;
        4: bcast_drop[n] = 0;
        5: begin
          inject_lo[n]         = data;
          inject_lo_written[n] = 1;
        end
        6: begin
          inject_hi[n]         = data[16:0];
          inject_hi_written[n] = 1;
        end
        default: ;
      endcase
    end else if (address >= 16'h0200 && address <= 16'h02FF) begin
      n      = (address >> 5) & 7;
      offset = address & 16'h001F;
      v      = offset / 4;
      if (offset == 0)
        out_enable[n] = data[0];
      else if (v < VCS && offset % 4 == 1) begin
        qos_priority[n][v] = data[1:0];
        qos_reserve[n][v]  = data[7:4];
      end else if (v < VCS && offset % 4 == 2)
        schedule[n][v][31:0] = data;
      else if (v < VCS && offset % 4 == 3)
        schedule[n][v][63:32] = data;
    end else if (address >= 16'h1000 && address <= 16'h11FF) begin
      if (address[0] == 1'b0)
        table_stage = data;
      else begin
        if (row_written[address[8:1]])
          retarget(address[8:1], {data, table_stage});
        table_row[address[8:1]]   = {data, table_stage};
        row_written[address[8:1]] = 1;
      end
    end
  endfunction

  // Returns 0 for an address outside the blocks. A value that the bench
  // cannot know (a row or an injection mask never written) clears known.
  function bit register_read(logic [15:0] address, output logic [31:0] data, output bit known);
    int n;
    int offset;
    int v;
    data  = '0;
    known = 1;
    if (address <= 16'h0001) begin
      data = address[0] ? 32'(slot) : rtr_pkg::CORE_ID;
      return 1;
    end
    if (address >= 16'h0100 && address <= 16'h017F) begin
      n      = (address >> 4) & 7;
      offset = address & 16'h000F;
      case (offset)
        0: data = 32'(ecc_corr[n]);
        1: data = 32'(ecc_uncorr[n]);
        2: data = 32'(unroutable[n]);
        3: data = 32'(bad_vc[n]);
        4: data = 32'(bcast_drop[n]);
        5: begin
          data  = inject_lo[n];
          known = inject_lo_written[n];
        end
        6: begin
          data  = {15'b0, inject_hi[n]};
          known = inject_hi_written[n];
        end
        default: ;
      endcase
      return 1;
    end
    if (address >= 16'h0200 && address <= 16'h02FF) begin
      n      = (address >> 5) & 7;
      offset = address & 16'h001F;
      v      = offset / 4;
      if (offset == 0)
        data = {31'b0, out_enable[n]};
      else if (v < VCS && offset % 4 == 1)
        data = {24'b0, qos_reserve[n][v], 2'b0, qos_priority[n][v]};
      else if (v < VCS && offset % 4 == 2)
        data = schedule[n][v][31:0];
      else if (v < VCS && offset % 4 == 3)
        data = schedule[n][v][63:32];
      return 1;
    end
    if (address >= 16'h1000 && address <= 16'h11FF) begin
      known = row_written[address[8:1]];
      if (address[0] == 1'b0)
        data = table_row[address[8:1]][31:0];
      else
        data = {4'b0, table_row[address[8:1]][59:32]};
      return 1;
    end
    return 0;
  endfunction

  function int bump(int counter);
    return counter < COUNT_MAX ? counter + 1 : counter;
  endfunction

  // ----------------------------------------------------------------------
  // Routing
  // ----------------------------------------------------------------------

  // The final revision takes a field with the group bit as an adaptive
  // group. The target is then the lowest enabled member, and the member
  // taken is judged when the first word leaves.
  function int route(int vc, logic [35:0] header, output bit drop_header, output logic [7:0] group);
    logic [7:0] address;
    logic [9:0] field;
    int         target;
    bit         one_word;
    address  = header[7:0];
    one_word = |header[35:32];
    drop_header = 0;
    group    = '0;
    target   = -1;
    if (address >= 1 && address <= 8) begin
      target = address - 1;
      drop_header = !one_word;
    end else if (address >= 32) begin
      if (!row_written[address])
        fail($sformatf("bench uses row %0d before writing it", address));
      field = table_row[address][10 * vc +: 10];
      drop_header = field[8] && !one_word;
      if (final_revision && field[9]) begin
        for (int k = 7; k >= 0; k--)
          if (field[k] && out_enable[k])
            target = k;
        group = target >= 0 ? field[7:0] : '0;
        return target;
      end
      for (int k = 7; k >= 0; k--)
        if (field[k])
          target = k;
    end
    if (target >= 0 && !out_enable[target])
      target = -1;
    return target;
  endfunction

  function rtr_packet add_packet(int source, int vc, logic [35:0] words[$]);
    rtr_packet  packet;
    bit         drop_header;
    logic [7:0] group;
    packet       = new(next_id++, source, vc);
    packet.words = words;
    packet.target  = route(vc, words[0], drop_header, group);
    packet.group   = group;
    packet.deleted = drop_header;
    if (packet.target < 0) begin
      unroutable[source] = bump(unroutable[source]);
      return packet;
    end
    for (int k = drop_header ? 1 : 0; k < words.size(); k++)
      packet.expected.push_back(words[k]);
    channel[source][vc].push_back(packet);
    return packet;
  endfunction

  // Packets ahead of this one on its channel that have not yet left at tx
  function int packets_ahead(rtr_packet packet);
    foreach (channel[packet.source][packet.vc][k])
      if (channel[packet.source][packet.vc][k] == packet)
        return k;
    return -1;
  endfunction

  // ----------------------------------------------------------------------
  // Table row written under traffic
  // ----------------------------------------------------------------------

  // A packet whose header arrives after the write's reply takes the new
  // row, and any other waiting packet may take either. Called once the
  // reply is back, so a header not yet received arrives after it. A header
  // that arrived before the request, with fewer than ROUTE_QUEUE packets
  // ahead on its channel, is counted as early, since a route queue entry
  // would have had it looked up before the write. Rows that the bench
  // rewrites under traffic route every packet, by the old and by the new
  // value, and hold no group.
  localparam int ROUTE_QUEUE = 4;

  function void retarget(int row, logic [63:0] value);
    logic [63:0] old_value;
    rtr_packet   packet;
    bit          drop_header;
    logic [7:0]  group;
    int          target;
    old_value      = table_row[row];
    table_row[row] = value;
    for (int s = 0; s < PORTS; s++)
      for (int v = 0; v < VCS; v++)
        foreach (channel[s][v][k]) begin
          packet = channel[s][v][k];
          if (packet.started || row < 32 || packet.words[0][7:0] != 8'(row))
            continue;
          target = route(v, packet.words[0], drop_header, group);
          if (target < 0 || group != '0 || packet.group != '0) begin
            fail($sformatf("bench rewrites row %0d under %s to a value it cannot judge", row, packet.describe()));
            continue;
          end
          packet.new_target  = target;
          packet.new_deleted = drop_header;
          packet.new_expected.delete();
          for (int w = drop_header ? 1 : 0; w < packet.words.size(); w++)
            packet.new_expected.push_back(packet.words[w]);
          if (packet.arrival_cycle < 0) begin
            take_new_row(packet);
            rows_moved++;
          end else begin
            packet.either_row = 1;
            packet.early      = packet.arrival_cycle < pending_cycle && packet.ahead >= 0
                                && packet.ahead < ROUTE_QUEUE;
            rows_either++;
            rows_early += packet.early;
          end
        end
    table_row[row] = old_value;
  endfunction

  function void take_new_row(rtr_packet packet);
    packet.target     = packet.new_target;
    packet.deleted    = packet.new_deleted;
    packet.expected   = packet.new_expected;
    packet.either_row = 0;
  endfunction

  function rtr_frame add_frame(int source, logic [35:0] first, logic [35:0] second, bit must_deliver);
    rtr_frame frame;
    frame = new(next_id++, source, first, second);
    frame.must_deliver = must_deliver;
    for (int p = 0; p < PORTS; p++)
      frame.targets[p] = out_enable[p] && p != source;
    waiting_frames[source].push_back(frame);
    if (frame.is_time())
      pending_slots.push_back(first[13:8]);
    return frame;
  endfunction

  // ----------------------------------------------------------------------
  // Output disable
  // ----------------------------------------------------------------------

  // Called once the disable write has been acknowledged. Every packet that
  // is part way through the output is cut there and owes an error end. A
  // packet at the head of its channel that was routed there but has not
  // started is dropped without a count. The bench makes sure that every
  // such head has its route.
  // A group packet that has not started is dropped only when the disable
  // leaves no enabled member, and otherwise moves to another member.
  function void cut_output(int port);
    rtr_packet packet;
    rtr_packet kept [$];
    for (int s = 0; s < PORTS; s++)
      for (int v = 0; v < VCS; v++) begin
        if (channel[s][v].size() > 0 && cut_drops(channel[s][v][0], port))
          void'(channel[s][v].pop_front());
        kept.delete();
        foreach (channel[s][v][k])
          if (!(channel[s][v][k].optional && cut_drops(channel[s][v][k], port)))
            kept.push_back(channel[s][v][k]);
        channel[s][v] = kept;
      end
    for (int v = 0; v < VCS; v++) begin
      packet = current[port][v];
      if (packet == null)
        continue;
      if (channel[packet.source][v].size() == 0 || channel[packet.source][v][0] != packet)
        fail($sformatf("cut %s is not at the head of its channel", packet.describe()));
      else
        void'(channel[packet.source][v].pop_front());
      current[port][v]  = null;
      eep_owed[port][v] = 1;
    end
  endfunction

  function bit cut_drops(rtr_packet packet, int port);
    logic [7:0] left;
    if (packet.started || !packet.routes_to(port))
      return 0;
    if (packet.group == '0)
      return 1;
    left = packet.group & ~(8'b1 << port);
    for (int o = 0; o < PORTS; o++)
      if (!out_enable[o])
        left[o] = 1'b0;
    return left == '0;
  endfunction

  function bit disable_pending(int port);
    return write_pending && pending_address == 16'h0200 + 16'(32 * port) && !pending_data[0];
  endfunction

  // ----------------------------------------------------------------------
  // Schedule and arbitration
  // ----------------------------------------------------------------------

  function bit in_slot(int port, int vc, int slot_number);
    logic [15:0] base;
    base = 16'h0200 + 16'(32 * port + 4 * vc);
    if (write_pending && pending_address == base + 16'd2 && slot_number < 32)
      return schedule[port][vc][slot_number] || pending_data[slot_number];
    if (write_pending && pending_address == base + 16'd3 && slot_number >= 32)
      return schedule[port][vc][slot_number] || pending_data[slot_number - 32];
    return schedule[port][vc][slot_number];
  endfunction

  // A word granted close to a slot change may follow either schedule.
  function bit scheduled_now(int port, int vc);
    if (in_slot(port, vc, slot))
      return 1;
    if (cycle <= slot_cycle + SLOT_SETTLE && in_slot(port, vc, previous_slot))
      return 1;
    foreach (pending_slots[k])
      if (in_slot(port, vc, pending_slots[k]))
        return 1;
    return 0;
  endfunction

  // Returns the winner, and in any the VCs that may win when round robin
  // has no start point yet.
  function int expected_winner(int port, output bit [7:0] any);
    bit eligible [VCS];
    int best;
    bit positive;
    int winner;
    best     = -1;
    positive = 0;
    any      = 0;
    for (int v = 0; v < VCS; v++) begin
      eligible[v] = order_remaining[port][v] > 0 && scheduled_now(port, v);
      if (eligible[v] && int'(qos_priority[port][v]) > best)
        best = qos_priority[port][v];
    end
    for (int v = 0; v < VCS; v++) begin
      eligible[v] = eligible[v] && int'(qos_priority[port][v]) == best;
      if (eligible[v] && balance[port][v] > 0)
        positive = 1;
    end
    if (positive)
      for (int v = 0; v < VCS; v++)
        eligible[v] = eligible[v] && balance[port][v] > 0;
    winner = -1;
    for (int k = 1; k <= VCS; k++) begin
      int v;
      v = (last_vc[port] + k + VCS) % VCS;
      if (eligible[v] && winner < 0)
        winner = v;
    end
    if (last_vc[port] < 0)
      for (int v = 0; v < VCS; v++)
        any[v] = eligible[v];
    return winner;
  endfunction

  // A word that leaves two cycles after its packet's previous word may be
  // a committed one when it is the packet's second word, committed by the
  // grant of the first, or its last word. A committed word skips the
  // schedule and the VC order. Its credit and request conditions are not
  // seen at the ports, so every such word is let through. It still moves
  // the balance and the round robin.
  function void data_word_sent(int port, int vc);
    int        winner;
    bit [7:0]  any;
    int        next;
    rtr_packet packet;
    bit        committed;
    packet    = current[port][vc];
    committed = packet != null && packet.received > 0 && cycle - packet.last_cycle == 2
                && (packet.received == 1 || packet.received == packet.expected.size() - 1);
    if (schedule_check && !committed && !scheduled_now(port, vc))
      fail($sformatf("output %0d sent vc %0d, which is not scheduled in slot %0d", port, vc, slot));
    if (order_check[port] && !committed) begin
      winner = expected_winner(port, any);
      if (winner < 0)
        fail($sformatf("output %0d sent vc %0d while the bench expected no eligible vc", port, vc));
      else if (any != 0 ? !any[vc] : winner != vc)
        fail($sformatf("output %0d sent vc %0d, expected vc %0d (priority %p, balance %p, last vc %0d)",
                       port, vc, winner, qos_priority[port], balance[port], last_vc[port]));
    end
    if (order_check[port] && order_remaining[port][vc] > 0)
      order_remaining[port][vc]--;
    for (int v = 0; v < VCS; v++) begin
      next = balance[port][v] + int'(qos_reserve[port][v]) - (v == vc ? 16 : 0);
      if (next < BALANCE_LO)
        next = BALANCE_LO;
      if (next > BALANCE_HI)
        next = BALANCE_HI;
      balance[port][v] = next;
    end
    last_vc[port] = vc;
  endfunction

  function void check_port_order(int port, int vc, int source);
    int expected;
    rtr_packet head;
    expected = -1;
    if (last_port[port][vc] >= 0) begin
      for (int k = 1; k <= PORTS && expected < 0; k++) begin
        int s;
        s = (last_port[port][vc] + k) % PORTS;
        if (channel[s][vc].size() > 0) begin
          head = channel[s][vc][0];
          if (!head.started && head.group == '0 && head.target == port)
            expected = s;
        end
      end
    end
    if (expected >= 0 && expected != source)
      fail($sformatf("output %0d vc %0d took a packet from input %0d, round robin after input %0d expects input %0d",
                     port, vc, source, last_port[port][vc], expected));
  endfunction

  // ----------------------------------------------------------------------
  // Adaptive group members
  // ----------------------------------------------------------------------

  // Scheduled under the old and the new value of a slot or schedule that
  // is changing, so the arbiter surely sees the bit set
  function bit surely_in_slot(int port, int vc, int slot_number);
    logic [15:0] base;
    base = 16'h0200 + 16'(32 * port + 4 * vc);
    if (!schedule[port][vc][slot_number])
      return 0;
    if (write_pending && pending_address == base + 16'd2 && slot_number < 32)
      return pending_data[slot_number];
    if (write_pending && pending_address == base + 16'd3 && slot_number >= 32)
      return pending_data[slot_number - 32];
    return 1;
  endfunction

  // Called every cycle with the credit that the far end has given and the
  // output has not yet used at tx, and with this cycle's credit pulse.
  // Words granted in the last three cycles and pulses of the last four
  // may not have reached the arbiter's count, so the credit is taken as
  // sure only above those. A lock is seen when the first word leaves,
  // three cycles after the arbiter set it, which the window of
  // check_member covers.
  function void note_status(int port, int vc, int credit, bit pulse);
    bit scheduled;
    recent_pulses[port][vc] = {recent_pulses[port][vc][2:0], pulse};
    scheduled = surely_in_slot(port, vc, slot)
                && (cycle > slot_cycle + SLOT_SETTLE || surely_in_slot(port, vc, previous_slot));
    foreach (pending_slots[k])
      scheduled = scheduled && surely_in_slot(port, vc, pending_slots[k]);
    if (!scheduled || credit - 2 - $countones(recent_pulses[port][vc]) <= 0 || !out_enable[port]
        || disable_pending(port) || eep_owed[port][vc])
      unusable_cycle[port][vc] = cycle;
    if (current[port][vc] != null)
      for (int s = 0; s < PORTS; s++)
        if (s != current[port][vc].source)
          foreign_lock_cycle[port][vc][s] = cycle;
  endfunction

  // The member taken is fixed by the first word. With the order check on,
  // no lower member may have qualified in every cycle from GROUP_SETTLE
  // cycles before the header arrived until now.
  function void check_member(int port, int vc, rtr_packet packet);
    longint from;
    packet.target = port;
    if (!group_order_check)
      return;
    from = packet.arrival_cycle - GROUP_SETTLE;
    for (int m = 0; m < port; m++)
      if (packet.group[m] && unusable_cycle[m][vc] < from && foreign_lock_cycle[m][vc][packet.source] < from)
        fail($sformatf("%s took output %0d while member %0d qualified since cycle %0d", packet.describe(), port,
                       m, from));
  endfunction

  // ----------------------------------------------------------------------
  // Transmit side
  // ----------------------------------------------------------------------

  function void observe_tx(int port, logic [2:0] vc, logic [35:0] data, logic bcast);
    rtr_packet packet;
    rtr_packet head;
    int        latency;
    if (bcast) begin
      observe_bcast(port, vc, data);
      return;
    end
    if (vc >= VCS) begin
      fail($sformatf("output %0d sent word %09h on vc %0d", port, data, vc));
      return;
    end

    // An output being disabled can send its first error end before the
    // write is acknowledged, and that word marks the cut
    if (data === EEP_WORD && out_enable[port] && disable_pending(port)) begin
      cut_output(port);
      out_enable[port] = 0;
    end

    // Error end of a cut packet
    if (eep_owed[port][vc]) begin
      if (data !== EEP_WORD)
        fail($sformatf("output %0d vc %0d owes an error end but sent %09h", port, vc, data));
      eep_owed[port][vc] = 0;
      return;
    end

    if (!out_enable[port])
      fail($sformatf("disabled output %0d sent data word %09h on vc %0d", port, data, vc));
    data_word_sent(port, vc);

    // First word of a packet
    if (current[port][vc] == null) begin
      packet = null;
      for (int s = 0; s < PORTS && packet == null; s++) begin
        if (channel[s][vc].size() == 0)
          continue;
        head = channel[s][vc][0];
        if (!head.started && head.routes_to(port) && head.expected[0] === data)
          packet = head;
        else if (!head.started && head.either_row && head.new_target == port && head.new_expected[0] === data) begin
          rows_early_new += head.early;
          take_new_row(head);
          rows_either_new++;
          packet = head;
        end
      end
      if (packet == null) begin
        string heads;
        heads = "";
        for (int s = 0; s < PORTS; s++)
          if (channel[s][vc].size() > 0)
            heads = {heads, $sformatf(" [%s, next word %09h]", channel[s][vc][0].describe(),
                                      channel[s][vc][0].expected[channel[s][vc][0].received])};
        fail($sformatf("output %0d vc %0d sent unexpected first word %09h; channel heads:%s",
                       port, vc, data, heads));
        return;
      end
      if (port_check[port])
        check_port_order(port, vc, packet.source);
      if (packet.group != '0)
        check_member(port, vc, packet);
      last_port[port][vc] = packet.source;
      packet.either_row   = 0;
      packet.started      = 1;
      packet.first_cycle  = cycle;
      current[port][vc]   = packet;
      if (packet.wait_start >= 0) begin
        wait_count++;
        if (cycle - packet.wait_start > max_wait)
          max_wait = int'(cycle - packet.wait_start);
        packet.wait_start = -1;
      end
      if (packet.latency_limit > 0) begin
        latency = int'(cycle - packet.header_cycle);
        latency_count++;
        if (latency > max_latency)
          max_latency = latency;
        if (latency > packet.latency_limit)
          fail($sformatf("%s left after %0d cycles, limit %0d", packet.describe(), latency,
                         packet.latency_limit));
        else if (packet.latency_exact && latency != packet.latency_limit)
          fail($sformatf("%s left after %0d cycles, expected exactly %0d", packet.describe(), latency,
                         packet.latency_limit));
      end
    end

    // Following words
    packet = current[port][vc];
    if (packet.received >= packet.expected.size()) begin
      fail($sformatf("output %0d vc %0d sent %09h beyond the end of %s", port, vc, data, packet.describe()));
      return;
    end
    if (data !== packet.expected[packet.received])
      fail($sformatf("output %0d vc %0d word %0d of %s: expected %09h, got %09h", port, vc,
                     packet.received, packet.describe(), packet.expected[packet.received], data));
    if (packet.burst_check && packet.received > 0 && cycle - packet.last_cycle != 2)
      fail($sformatf("output %0d vc %0d word %0d of %s left %0d cycles after the one before, expected 2",
                     port, vc, packet.received, packet.describe(), cycle - packet.last_cycle));
    packet.last_cycle = cycle;
    packet.received++;
    if (packet.received == packet.expected.size()) begin
      current[port][vc] = null;
      void'(channel[packet.source][vc].pop_front());
      if (channel[packet.source][vc].size() > 0)
        channel[packet.source][vc][0].head_cycle = cycle;
      packets_done++;
      if (wait_check[port])
        arm_waits(port, vc, packet.source);
    end
  endfunction

  // ----------------------------------------------------------------------
  // Headers waiting at a packet end
  // ----------------------------------------------------------------------

  // A header that has been in its input, and at the head of its channel,
  // long enough to have its route waits from the end of another input's
  // packet on its output VC, and must be at tx at most wait_limit cycles
  // after that end.
  function void arm_waits(int port, int vc, int source);
    rtr_packet head;
    for (int s = 0; s < PORTS; s++) begin
      if (s == source || channel[s][vc].size() == 0)
        continue;
      head = channel[s][vc][0];
      if (!head.started && head.group == '0 && head.target == port && head.wait_start < 0 && head.header_cycle >= 0
          && cycle - head.header_cycle >= WAIT_SETTLE && (head.head_cycle < 0 || cycle - head.head_cycle >= WAIT_SETTLE))
        head.wait_start = cycle;
    end
  endfunction

  function void check_waits();
    rtr_packet head;
    for (int s = 0; s < PORTS; s++)
      for (int v = 0; v < VCS; v++) begin
        if (channel[s][v].size() == 0)
          continue;
        head = channel[s][v][0];
        if (head.wait_start >= 0 && !head.started && cycle - head.wait_start >= wait_limit) begin
          fail($sformatf("%s waits more than %0d cycles after a packet end on its output vc", head.describe(),
                         wait_limit));
          head.wait_start = -1;
        end
      end
  endfunction

  // ----------------------------------------------------------------------
  // Broadcast
  // ----------------------------------------------------------------------

  function void observe_bcast(int port, logic [2:0] vc, logic [35:0] data);
    rtr_frame frame;
    rtr_frame oldest;
    int       index;
    int       source;
    if (vc != 0)
      fail($sformatf("output %0d sent a broadcast word on vc %0d", port, vc));

    // Second word
    if (partial_frame[port] != null) begin
      frame = partial_frame[port];
      if (data !== frame.words[1])
        fail($sformatf("output %0d second word of %s: expected %09h, got %09h", port, frame.describe(),
                       frame.words[1], data));
      frame.finished[port] = 1;
      partial_frame[port]  = null;
      while (taken_frames.size() > 0 && taken_frames[0].finished == taken_frames[0].targets) begin
        void'(taken_frames.pop_front());
        frames_done++;
      end
      return;
    end

    // First word of a frame already taken
    oldest = null;
    foreach (taken_frames[k])
      if (oldest == null && taken_frames[k].targets[port] && !taken_frames[k].started[port])
        oldest = taken_frames[k];
    if (oldest != null && oldest.words[0] === data) begin
      oldest.started[port] = 1;
      partial_frame[port]  = oldest;
      return;
    end

    // First word of a newly taken frame
    frame  = null;
    source = -1;
    index  = -1;
    for (int s = 0; s < PORTS && frame == null; s++)
      foreach (waiting_frames[s][k])
        if (frame == null && waiting_frames[s][k].words[0] === data) begin
          frame  = waiting_frames[s][k];
          source = s;
          index  = k;
        end
    if (frame == null) begin
      fail($sformatf("output %0d sent unexpected broadcast word %09h%s", port, data,
                     oldest == null ? "" : $sformatf(", expected %s", oldest.describe())));
      return;
    end
    if (oldest != null)
      fail($sformatf("output %0d started %s before %s", port, frame.describe(), oldest.describe()));
    if (!frame.targets[port])
      fail($sformatf("output %0d received %s, which excludes it", port, frame.describe()));
    foreach (taken_frames[k])
      if (taken_frames[k].finished != taken_frames[k].targets)
        fail($sformatf("%s started before %s was sent to all its outputs", frame.describe(),
                       taken_frames[k].describe()));

    if (frame_order_check && last_frame_source >= 0)
      for (int k = 1; k <= PORTS; k++) begin
        int s;
        s = (last_frame_source + k) % PORTS;
        if (s == source)
          break;
        if (waiting_frames[s].size() > 0) begin
          fail($sformatf("%s taken while input %0d, next in round robin after input %0d, waits with %s",
                         frame.describe(), s, last_frame_source, waiting_frames[s][0].describe()));
          break;
        end
      end
    last_frame_source = source;

    // Frames of the same input that were passed over were dropped
    for (int k = 0; k < index; k++) begin
      rtr_frame dropped;
      dropped = waiting_frames[source].pop_front();
      bcast_drop[source] = bump(bcast_drop[source]);
      if (dropped.must_deliver)
        fail($sformatf("%s was dropped", dropped.describe()));
      if (dropped.is_time())
        forget_slot(dropped.words[0][13:8]);
    end
    void'(waiting_frames[source].pop_front());
    taken_frames.push_back(frame);
    frame.started[port] = 1;
    partial_frame[port] = frame;
    if (frame.is_time()) begin
      forget_slot(data[13:8]);
      previous_slot = slot;
      slot          = data[13:8];
      slot_cycle    = cycle;
    end
  endfunction

  function void forget_slot(int slot_number);
    foreach (pending_slots[k])
      if (pending_slots[k] == slot_number) begin
        pending_slots.delete(k);
        return;
      end
  endfunction

  // Frames still waiting once the inputs are idle were dropped.
  function void settle_frames();
    rtr_frame frame;
    for (int s = 0; s < PORTS; s++)
      while (waiting_frames[s].size() > 0) begin
        frame = waiting_frames[s].pop_front();
        bcast_drop[s] = bump(bcast_drop[s]);
        if (frame.must_deliver)
          fail($sformatf("%s was never sent", frame.describe()));
        if (frame.is_time())
          forget_slot(frame.words[0][13:8]);
      end
  endfunction

  // ----------------------------------------------------------------------
  // Idle state
  // ----------------------------------------------------------------------

  function bit idle();
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < 8; v++)
        if (channel[p][v].size() > 0 || eep_owed[p][v])
          return 0;
      if (partial_frame[p] != null)
        return 0;
    end
    return taken_frames.size() == 0;
  endfunction

  function void report_outstanding();
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < 8; v++) begin
        if (channel[p][v].size() > 0)
          fail($sformatf("never delivered: %s and %0d more on input %0d vc %0d",
                         channel[p][v][0].describe(), channel[p][v].size() - 1, p, v));
        if (eep_owed[p][v])
          fail($sformatf("output %0d vc %0d never sent its error end", p, v));
      end
      if (partial_frame[p] != null)
        fail($sformatf("output %0d never sent the second word of %s", p, partial_frame[p].describe()));
    end
    foreach (taken_frames[k])
      if (taken_frames[k].finished != taken_frames[k].targets)
        fail($sformatf("never finished: %s", taken_frames[k].describe()));
  endfunction

endclass
