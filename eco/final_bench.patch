# ----------------------------------------------------------------------
# final_bench.patch
# Bench additions of the final revision, on a copy of tb/
# ----------------------------------------------------------------------

diff -ruN a/tb/rtr_core_tb.sv b/tb/rtr_core_tb.sv
--- a/tb/rtr_core_tb.sv
+++ b/tb/rtr_core_tb.sv
@@ -3127,6 +3127,865 @@
     end
   endtask
 
+
+  // ----------------------------------------------------------------------
+  // Test: adaptive port groups, final revision
+  // ----------------------------------------------------------------------
+
+  // Group rows, the same field in every virtual network
+  localparam int ROW_LOW_THREE  = 80;
+  localparam int ROW_LOW_DELETE = 81;
+  localparam int ROW_HIGH_PAIR  = 82;
+  localparam int ROW_LOW_PAIR   = 111;
+  localparam int ROW_MID_PAIR   = 83;
+  localparam int ROW_SPREAD     = 84;
+  localparam int ROW_FOUR       = 85;
+  localparam int ROW_LATENCY    = 86;
+  localparam int ROW_WORKLOAD   = 100;
+
+  // Groups whose lowest members differ within each table group: 4, 5,
+  // 6 and 1 for inputs 0 to 3, and 0, 1, 2 and 3 for inputs 4 to 7
+  localparam logic [7:0] LATENCY_MASKS [8] = '{8'h30, 8'h60, 8'hC0, 8'h82, 8'h03, 8'h06, 8'h0C, 8'h28};
+  localparam int         ROW_PAIR_LOW_HIGH = 110;
+  localparam int         ROW_ODD_PAIR      = 112;
+  localparam int         ROW_TWO_FOUR      = 113;
+
+  task automatic write_group_rows();
+    write_row(ROW_LOW_THREE,  field_row({2'b10, 8'h0E}));
+    write_row(ROW_LOW_DELETE, field_row({2'b11, 8'h0E}));
+    write_row(ROW_HIGH_PAIR,  field_row({2'b10, 8'h30}));
+    write_row(ROW_MID_PAIR,   field_row({2'b10, 8'h0C}));
+    write_row(ROW_SPREAD,     field_row({2'b10, 8'h4C}));
+    write_row(ROW_FOUR,       field_row({2'b10, 8'h4E}));
+    foreach (LATENCY_MASKS[k])
+      write_row(ROW_LATENCY + k, field_row({2'b10, LATENCY_MASKS[k]}));
+    for (int p = 0; p < PORTS; p++)
+      write_row(ROW_WORKLOAD + p, field_row({2'b10, 8'(1 << (p + 4) % PORTS) | 8'(1 << (p + 5) % PORTS)}));
+    write_row(ROW_PAIR_LOW_HIGH, field_row({2'b10, 8'h24}));
+    write_row(ROW_LOW_PAIR, field_row({2'b10, 8'h03}));
+    write_row(ROW_ODD_PAIR, field_row({2'b10, 8'h0A}));
+    write_row(ROW_TWO_FOUR, field_row({2'b10, 8'h14}));
+  endtask
+
+  // Locks output VC (port, vc) with a path packet that pauses after its
+  // fourth word, so three words have left
+  function automatic rtr_packet hold_output(int source, int port, int vc);
+    rtr_packet holder;
+    holder = send_packet(source, vc, port + 1, 40);
+    holder.pause_at = 4;
+    return holder;
+  endfunction
+
+  task automatic check_holders(rtr_packet holders[$]);
+    foreach (holders[k])
+      if (holders[k].received != 3)
+        fail($sformatf("%s should hold its output with 3 words sent", holders[k].describe()));
+  endtask
+
+  task automatic expect_member(rtr_packet packet, int port, int limit);
+    longint start;
+    start = cycle;
+    while (!packet.started && cycle - start < limit)
+      wait_cycles(1);
+    if (!packet.started)
+      fail($sformatf("%s did not leave within %0d cycles", packet.describe(), limit));
+    else if (packet.target != port)
+      fail($sformatf("%s left on output %0d, expected output %0d", packet.describe(), packet.target, port));
+  endtask
+
+  task automatic wait_started(rtr_packet packets[$], int limit);
+    longint start;
+    bit     all;
+    start = cycle;
+    all   = 0;
+    while (!all && cycle - start < limit) begin
+      wait_cycles(1);
+      all = 1;
+      foreach (packets[k])
+        all = all && packets[k].started;
+    end
+    if (!all)
+      fail($sformatf("group packets did not all leave within %0d cycles", limit));
+  endtask
+
+  // Stops the far end's credit of output VC (port, vc), then uses up all
+  // but 'leave' of the credit that the output holds with a path packet
+  task automatic drain_credit(int source, int port, int vc, int leave);
+    rtr_packet filler;
+    longint    start;
+    ds_hold[port][vc]  = 1;
+    ds_allow[port][vc] = 0;
+    wait_cycles(4);
+    if (tx_balance[port][vc] > leave) begin
+      filler = send_packet(source, vc, port + 1, tx_balance[port][vc] - leave + 1);
+      start  = cycle;
+      while (filler.received < filler.expected.size() && cycle - start < 1000)
+        wait_cycles(1);
+    end
+    wait_cycles(20);
+    if (tx_balance[port][vc] != leave)
+      fail($sformatf("output %0d vc %0d holds %0d credits, expected %0d", port, vc, tx_balance[port][vc], leave));
+  endtask
+
+  // Members 1 to 3 of one group, each free or locked by another input
+  task automatic group_free_and_busy();
+    for (int pattern = 0; pattern < 7; pattern++) begin
+      rtr_packet holders [$];
+      rtr_packet packet;
+      int        expected;
+      expected = -1;
+      for (int k = 0; k < 3; k++)
+        if ((pattern >> k) & 1)
+          holders.push_back(hold_output(5 + k, 1 + k, 0));
+        else if (expected < 0)
+          expected = 1 + k;
+      wait_cycles(60);
+      check_holders(holders);
+      packet = send_packet(0, 0, ROW_LOW_THREE, 4);
+      packet.latency_limit = 10;
+      expect_member(packet, expected, 100);
+      foreach (holders[k])
+        holders[k].pause_at = -1;
+      wait_idle(4000);
+    end
+  endtask
+
+  // One member of three free and the other two locked, from inputs 0 to
+  // 4 on every VC, so that the member held out of the request is checked
+  // at every port and VC
+  task automatic group_one_free_member();
+    for (int source = 0; source < 5; source++)
+      for (int vc = 0; vc < NUM_VC; vc++)
+        for (int free_member = 1; free_member <= 3; free_member++) begin
+          rtr_packet holders [$];
+          rtr_packet packet;
+          for (int k = 0; k < 3; k++)
+            if (1 + k != free_member)
+              holders.push_back(hold_output(5 + k, 1 + k, vc));
+          wait_cycles(60);
+          check_holders(holders);
+          packet = send_packet(source, vc, ROW_LOW_THREE, 3);
+          expect_member(packet, free_member, 100);
+          foreach (holders[k])
+            holders[k].pause_at = -1;
+          wait_idle(4000);
+        end
+  endtask
+
+  // Members 1 and 3 on one VC, member 3 locked throughout. A path packet
+  // of input 6 takes member 1 at a swept offset to the group header, from
+  // well before its lookup to just after it, so the header finds member 1
+  // locked or loses its first request for it. Either way it is held out of
+  // the request until the path packet ends, and must then take member 1.
+  task automatic group_held_member();
+    int lost;
+    lost = 0;
+    for (int vc = 0; vc < NUM_VC; vc++) begin
+      rtr_packet holder;
+      holder = hold_output(7, 3, vc);
+      wait_cycles(60);
+      check_holders('{holder});
+      for (int source = 0; source < 6; source++)
+        for (int offset = -3; offset <= 6; offset++) begin
+          rtr_packet rival;
+          rtr_packet packet;
+          longint    start;
+          start = cycle + 4;
+          lane_release[6]      = start + (offset < 0 ? -offset : 0);
+          lane_release[source] = start + (offset > 0 ? offset : 0);
+          rival  = send_packet(6, vc, 2, 6);
+          packet = send_packet(source, vc, ROW_ODD_PAIR, 3);
+          expect_member(packet, 1, 100);
+          if (rival.started && rival.first_cycle < packet.first_cycle)
+            lost++;
+          start = cycle;
+          while ((packet.received < packet.expected.size() || rival.received < rival.expected.size())
+                 && cycle - start < 200)
+            wait_cycles(1);
+        end
+      holder.pause_at = -1;
+      wait_idle(4000);
+    end
+    $display("BENCH NOTE group header waited behind the path packet on member 1 in %0d of %0d rounds",
+             lost, NUM_VC * 6 * 10);
+    if (lost == 0)
+      fail("no group header waited for member 1");
+  endtask
+
+  // Every member locked, then the holder of one member ends
+  task automatic group_all_busy();
+    for (int freed = 1; freed <= 3; freed++) begin
+      rtr_packet holders [$];
+      rtr_packet packet;
+      for (int k = 0; k < 3; k++)
+        holders.push_back(hold_output(5 + k, 1 + k, 0));
+      wait_cycles(60);
+      check_holders(holders);
+      packet = send_packet(0, 0, ROW_LOW_THREE, 4);
+      wait_cycles(100);
+      if (packet.started)
+        fail($sformatf("%s left while every member was locked", packet.describe()));
+      holders[freed - 1].pause_at = -1;
+      expect_member(packet, freed, 200);
+      foreach (holders[k])
+        holders[k].pause_at = -1;
+      wait_idle(4000);
+    end
+  endtask
+
+  // Output 4 VC 1 without credit, then both members without credit and
+  // credit coming back to member 5 alone
+  task automatic group_without_credit();
+    rtr_packet packet;
+    drain_credit(6, 4, 1, 0);
+    packet = send_packet(1, 1, ROW_HIGH_PAIR, 5);
+    packet.latency_limit = 10;
+    expect_member(packet, 5, 100);
+    wait_idle(4000);
+    drain_credit(6, 5, 1, 0);
+    packet = send_packet(1, 1, ROW_HIGH_PAIR, 5);
+    wait_cycles(100);
+    if (packet.started)
+      fail($sformatf("%s left while no member had credit", packet.describe()));
+    ds_allow[5][1] = 20;
+    expect_member(packet, 5, 100);
+    ds_hold[4][1] = 0;
+    ds_hold[5][1] = 0;
+    wait_idle(4000);
+    packet = send_packet(1, 1, ROW_HIGH_PAIR, 5);
+    expect_member(packet, 4, 100);
+    wait_idle(4000);
+  endtask
+
+  // Inputs of both table groups route to one free member in the same
+  // cycle. The packets are long, so the loser must take another member.
+  task automatic group_same_cycle();
+    for (int round = 0; round < 4; round++) begin
+      rtr_packet packets [$];
+      longint    start;
+      start = cycle + 4;
+      lane_release[0] = start;
+      lane_release[4] = start;
+      packets.push_back(send_packet(0, round % NUM_VC, ROW_MID_PAIR, 20));
+      packets.push_back(send_packet(4, round % NUM_VC, ROW_MID_PAIR, 20));
+      wait_started(packets, 200);
+      if (packets[0].target == packets[1].target)
+        fail($sformatf("%s and %s took one member", packets[0].describe(), packets[1].describe()));
+      wait_idle(4000);
+    end
+
+    // Four inputs, two in each cycle, over four members
+    for (int round = 0; round < 2; round++) begin
+      rtr_packet packets [$];
+      longint    start;
+      int        sources [4];
+      sources = '{0, 4, 1, 5};
+      start   = cycle + 4;
+      foreach (sources[k]) begin
+        lane_release[sources[k]] = start + k / 2;
+        packets.push_back(send_packet(sources[k], round, ROW_FOUR, 20));
+      end
+      wait_started(packets, 300);
+      for (int a = 0; a < 4; a++)
+        for (int b = a + 1; b < 4; b++)
+          if (packets[a].target == packets[b].target)
+            fail($sformatf("%s and %s took one member", packets[a].describe(), packets[b].describe()));
+      wait_idle(4000);
+    end
+  endtask
+
+  // One output VC keeps one credit. A one-word packet of another input
+  // for it and a group header whose lower member it is arrive close
+  // together, and one more credit comes back to that output at a swept
+  // cycle. The group header can lose the last credit, move to its other
+  // member, and still see a grant of the first member that was on its way.
+  // A header that arrives 1 to 4 cycles after the one-word packet is
+  // granted by the first member in the last cycle of its hold-off when the
+  // credit comes back in a window of one to three cycles, so that window
+  // is swept with margin on both sides, for a group header of every input.
+  task automatic lost_credit_round(int source, int offset, int back, ref int moved, ref int kept);
+    rtr_packet rival;
+    rtr_packet packet;
+    longint    start;
+    int        low;
+    int        rival_port;
+    int        filler_port;
+    low         = source < 4 ? 4 : 0;
+    rival_port  = (source & 4) + (source + 1) % 4;
+    filler_port = (source & 4) + (source + 2) % 4;
+    drain_credit(filler_port, low, 1, 1);
+    start = cycle + 4;
+    lane_release[rival_port] = start + (offset > 0 ? offset : 0);
+    lane_release[source]     = start + (offset < 0 ? -offset : 0);
+    rival  = send_packet(rival_port, 1, low + 1, 1);
+    packet = send_packet(source, 1, source < 4 ? ROW_HIGH_PAIR : ROW_LOW_PAIR, 3);
+    while (cycle < start + 8 + back)
+      wait_cycles(1);
+    ds_allow[low][1] = 1;
+    wait_cycles(100);
+    if (packet.started && packet.target == low + 1 && rival.started)
+      moved++;
+    else if (packet.started && packet.target == low)
+      kept++;
+    ds_allow[low][1] = 8;
+    wait_idle(4000);
+  endtask
+
+  task automatic group_lost_credit();
+    int moved;
+    int kept;
+    moved = 0;
+    kept  = 0;
+    for (int source = 0; source < PORTS; source++) begin
+      for (int offset = -4; offset < 0; offset++)
+        for (int back = -2; back <= 2; back++)
+          lost_credit_round(source, offset, back, moved, kept);
+      ds_hold[source < 4 ? 4 : 0][1] = 0;
+    end
+    for (int offset = 0; offset <= 2; offset++)
+      for (int back = 0; back <= 4; back++)
+        lost_credit_round(2, offset, back, moved, kept);
+    ds_hold[4][1] = 0;
+    $display("BENCH NOTE group header moved after losing the last credit in %0d rounds, kept its first member in %0d",
+             moved, kept);
+    if (moved == 0)
+      fail("no group header moved after losing the last credit");
+  endtask
+
+  // Member 2 disabled, then every enabled member locked and disabled
+  // under a waiting group packet, then a packet with no enabled member
+  task automatic group_disabled_member();
+    rtr_packet packet;
+    rtr_packet holders [$];
+    reg_write(out_address(2, 0, 0), 32'h0);
+    packet = send_packet(0, 0, ROW_SPREAD, 4);
+    expect_member(packet, 3, 100);
+    wait_idle(4000);
+
+    holders.push_back(hold_output(5, 3, 0));
+    holders.push_back(hold_output(7, 6, 0));
+    wait_cycles(60);
+    check_holders(holders);
+    packet = send_packet(0, 0, ROW_SPREAD, 4);
+    wait_cycles(60);
+    if (packet.started)
+      fail($sformatf("%s left while every enabled member was locked", packet.describe()));
+    reg_write(out_address(3, 0, 0), 32'h0);
+    model.cut_output(3);
+    wait_cycles(60);
+    if (packet.started)
+      fail($sformatf("%s left on output %0d after member 3 was disabled", packet.describe(), packet.target));
+    reg_write(out_address(6, 0, 0), 32'h0);
+    model.cut_output(6);
+    foreach (holders[k])
+      holders[k].pause_at = -1;
+    wait_cycles(200);
+    reg_check(counter_address(0, 2));
+    packet = send_packet(0, 0, ROW_SPREAD, 3);
+    wait_cycles(100);
+    reg_check(counter_address(0, 2));
+    reg_write(out_address(2, 0, 0), 32'h1);
+    reg_write(out_address(3, 0, 0), 32'h1);
+    reg_write(out_address(6, 0, 0), 32'h1);
+    wait_idle(4000);
+  endtask
+
+  // One input streams two-word group packets to members 2 and 5 while a
+  // paused packet of another input holds member 2, so the packets take
+  // member 5 and queue with that member already chosen. At least four
+  // must have left on member 5 when output 5 is then disabled. The packet
+  // in progress there is cut, and every later packet must choose its
+  // member again at its start and leave whole on member 2 once the holder
+  // goes on. Every input on both VCs.
+  task automatic group_stream_member_out();
+    for (int source = 0; source < PORTS; source++)
+      for (int vc = 0; vc < NUM_VC; vc++) begin
+        rtr_packet holder;
+        rtr_packet stream [$];
+        int        kept;
+        int        moved;
+        bit        written;
+        holder = hold_output((source + 3) % PORTS, 2, vc);
+        wait_cycles(60);
+        check_holders('{holder});
+        for (int step = 0; step < 10; step++) begin
+          while (lane_backlog(source, vc) < 6)
+            stream.push_back(send_packet(source, vc, ROW_PAIR_LOW_HIGH, 2));
+          wait_cycles(4);
+        end
+
+        // The stream goes on until the disable is done
+        written = 0;
+        fork
+          begin
+            wait_cycles(20);
+            kept = 0;
+            foreach (stream[k])
+              if (stream[k].started && stream[k].target == 5)
+                kept++;
+            if (kept < 4)
+              fail($sformatf("%0d group packets of input %0d vc %0d left on member 5 while it was free, expected 4",
+                             kept, source, vc));
+            reg_write(out_address(5, 0, 0), 32'h0);
+            model.cut_output(5);
+            written = 1;
+          end
+          while (!written) begin
+            while (lane_backlog(source, vc) < 6)
+              stream.push_back(send_packet(source, vc, ROW_PAIR_LOW_HIGH, 2));
+            wait_cycles(4);
+          end
+        join
+        wait_cycles(40);
+        holder.pause_at = -1;
+        wait_idle(4000);
+        reg_write(out_address(5, 0, 0), 32'h1);
+        moved = 0;
+        foreach (stream[k])
+          if (stream[k].target == 2)
+            moved++;
+        if (moved == 0)
+          fail($sformatf("no group packet of input %0d vc %0d took member 2 after member 5 was disabled", source, vc));
+      end
+  endtask
+
+  // Members 4 and 5 on one VC. Output 4 has no credit and a paused packet
+  // of another input holds output 5, so six two-word group packets of one
+  // input wait there, five of them in the route queue. Once credit comes
+  // back to output 4, all six must leave on it. Then output 4 is held
+  // instead and the same input streams group packets, which must all take
+  // member 5. Every input on both VCs.
+  task automatic group_queued_members();
+    longint rate_worst;
+    rate_worst = 1000;
+    for (int source = 0; source < PORTS; source++)
+      for (int vc = 0; vc < NUM_VC; vc++) begin
+        rtr_packet holder;
+        rtr_packet stream [$];
+        longint    start;
+        longint    freed;
+        int        words;
+        holder = hold_output((source + 3) % PORTS, 5, vc);
+        drain_credit((source + 5) % PORTS, 4, vc, 0);
+        wait_cycles(40);
+        check_holders('{holder});
+        for (int k = 0; k < 6; k++)
+          stream.push_back(send_packet(source, vc, ROW_HIGH_PAIR, 2));
+        wait_cycles(80);
+        foreach (stream[k])
+          if (stream[k].started)
+            fail($sformatf("%s left while output 4 had no credit and output 5 was locked", stream[k].describe()));
+        ds_hold[4][vc] = 0;
+        foreach (stream[k])
+          expect_member(stream[k], 4, 200);
+        holder.pause_at = -1;
+        wait_idle(4000);
+
+        // Member 4 held, the stream on member 5
+        stream.delete();
+        holder = hold_output((source + 3) % PORTS, 4, vc);
+        wait_cycles(60);
+        check_holders('{holder});
+        for (int step = 0; step < 60; step++) begin
+          while (lane_backlog(source, vc) < 6)
+            stream.push_back(send_packet(source, vc, ROW_HIGH_PAIR, 2));
+          if (step == 20)
+            start = cycle;
+          wait_cycles(4);
+        end
+        words = 0;
+        foreach (stream[k])
+          if (stream[k].first_cycle >= start)
+            words += stream[k].received;
+        if (words * 1000 / (cycle - start) < rate_worst)
+          rate_worst = words * 1000 / (cycle - start);
+        freed = cycle;
+        holder.pause_at = -1;
+        wait_idle(4000);
+        foreach (stream[k])
+          if (stream[k].first_cycle < freed && stream[k].target != 5)
+            fail($sformatf("%s took member %0d while member 4 was locked", stream[k].describe(), stream[k].target));
+      end
+    $display("FIGURE words_per_kcycle_group_stream %0d", rate_worst);
+  endtask
+
+  // One round of the last-credit cases. With 'shared' set, a long path
+  // packet of another input takes output 4's other VC, so the first
+  // packet's words leave there every fourth cycle.
+  task automatic last_credit_round(int source, int vc, int length, bit shared);
+    rtr_packet first;
+    rtr_packet packet;
+    longint    start;
+    drain_credit((source + 5) % PORTS, 4, vc, length - 1);
+    if (shared) begin
+      start = cycle + 4;
+      lane_release[(source + 1) % PORTS] = start;
+      lane_release[source]               = start + 2;
+      void'(send_packet((source + 1) % PORTS, (vc + 1) % NUM_VC, 5, 40));
+    end
+    first  = send_packet(source, vc, 5, length);
+    packet = send_packet(source, vc, ROW_HIGH_PAIR, 3);
+    expect_member(packet, 5, 200);
+    if (first.received != length - 1)
+      fail($sformatf("%s sent %0d words, expected %0d", first.describe(), first.received, length - 1));
+    ds_hold[4][vc] = 0;
+    wait_idle(4000);
+  endtask
+
+  // A path packet of one input takes the last credits of output 4, and a
+  // group packet for members 4 and 5 follows it on the same VC, so its
+  // route is decided while output 4 is still locked to that input. When
+  // the path packet ends, output 4 has no credit, and the group packet
+  // must take member 5. Every input on both VCs.
+  task automatic group_after_last_credit();
+    for (int source = 0; source < PORTS; source++)
+      for (int vc = 0; vc < NUM_VC; vc++)
+        last_credit_round(source, vc, 7, 0);
+  endtask
+
+  // The same with output 4 shared, so member 4 still qualifies when the
+  // group packet's route is decided. It must move to member 5 once the
+  // path packet has used up the credit.
+  task automatic group_behind_slow_packet();
+    for (int source = 0; source < PORTS; source++)
+      for (int vc = 0; vc < NUM_VC; vc++)
+        last_credit_round(source, vc, 12, 1);
+  endtask
+
+  // Members 2 and 4 on one VC, each locked by a paused packet of another
+  // input. A packet of the same input waits at output 6 behind a third
+  // paused packet, so the group packet waits in the route queue and
+  // chooses its member when that packet has left. It must wait at member
+  // 2, the lowest open one, and claim it. A path packet of a fourth input,
+  // which round robin after member 2's holder would serve first, reaches
+  // output 2 later and must leave there after the group packet. Every
+  // input on both VCs.
+  task automatic group_queued_claim();
+    for (int source = 0; source < PORTS; source++)
+      for (int vc = 0; vc < NUM_VC; vc++) begin
+        rtr_packet holders [$];
+        rtr_packet first;
+        rtr_packet packet;
+        rtr_packet later;
+        longint    start;
+        holders.push_back(hold_output((source + 1) % PORTS, 6, vc));
+        holders.push_back(hold_output((source + 5) % PORTS, 2, vc));
+        holders.push_back(hold_output((source + 2) % PORTS, 4, vc));
+        wait_cycles(60);
+        check_holders(holders);
+        first  = send_packet(source, vc, 7, 3);
+        packet = send_packet(source, vc, ROW_TWO_FOUR, 3);
+        wait_cycles(40);
+        if (first.started || packet.started)
+          fail($sformatf("%s or %s passed a lock", first.describe(), packet.describe()));
+
+        // Output 6 frees, then the group packet waits for member 2
+        holders[0].pause_at = -1;
+        start = cycle;
+        while (first.received < first.expected.size() && cycle - start < 400)
+          wait_cycles(1);
+        wait_cycles(30);
+        later = send_packet((source + 6) % PORTS, vc, 3, 3);
+        wait_cycles(30);
+        if (packet.started || later.started)
+          fail($sformatf("%s or %s passed the lock of %s", packet.describe(), later.describe(),
+                         holders[1].describe()));
+        holders[1].pause_at = -1;
+        expect_member(packet, 2, 200);
+        start = cycle;
+        while (!later.started && cycle - start < 200)
+          wait_cycles(1);
+        if (!later.started)
+          fail($sformatf("%s did not leave within 200 cycles", later.describe()));
+        else if (later.first_cycle < packet.first_cycle)
+          fail($sformatf("%s left output 2 ahead of %s, which waited there first", later.describe(),
+                         packet.describe()));
+        holders[2].pause_at = -1;
+        wait_idle(4000);
+      end
+  endtask
+
+  // Members 2 and 5 on VC 0. Member 2 is disabled while member 5 is
+  // locked for a while, so the header waits uncounted and takes member 5
+  // once it frees. Then back-to-back packets of one input, first with
+  // member 2 disabled and then with it locked. Queued headers that see
+  // member 2 free up may take either member, a later one takes member 2.
+  // Last, member 2 frees close to the cycle in which a header takes
+  // member 5.
+  task automatic group_low_member_out();
+    rtr_packet holder;
+    rtr_packet packet;
+    rtr_packet stream [$];
+    longint    freed;
+    reg_write(out_address(2, 0, 0), 32'h0);
+    holder = hold_output(6, 5, 0);
+    wait_cycles(60);
+    check_holders('{holder});
+    packet = send_packet(0, 0, ROW_PAIR_LOW_HIGH, 4);
+    wait_cycles(150);
+    if (packet.started)
+      fail($sformatf("%s left while member 2 was disabled and member 5 locked", packet.describe()));
+    reg_check(counter_address(0, 2));
+    holder.pause_at = -1;
+    expect_member(packet, 5, 200);
+    wait_idle(4000);
+
+    for (int k = 0; k < 6; k++)
+      stream.push_back(send_packet(0, 0, ROW_PAIR_LOW_HIGH, 2));
+    foreach (stream[k])
+      expect_member(stream[k], 5, 200);
+    wait_idle(4000);
+    reg_write(out_address(2, 0, 0), 32'h1);
+
+    stream.delete();
+    holder = hold_output(6, 2, 0);
+    wait_cycles(60);
+    check_holders('{holder});
+    for (int k = 0; k < 12; k++)
+      stream.push_back(send_packet(0, 0, ROW_PAIR_LOW_HIGH, 2));
+    wait_cycles(40);
+    holder.pause_at = -1;
+    while (holder.received < holder.expected.size())
+      wait_cycles(1);
+    freed = cycle;
+    wait_idle(4000);
+    foreach (stream[k])
+      if (stream[k].first_cycle < freed && stream[k].target != 5)
+        fail($sformatf("%s took member %0d while member 2 was locked", stream[k].describe(), stream[k].target));
+    packet = send_packet(0, 0, ROW_PAIR_LOW_HIGH, 2);
+    expect_member(packet, 2, 100);
+    wait_idle(4000);
+
+    for (int offset = 0; offset < 12; offset++) begin
+      rtr_packet passing;
+      longint    start;
+      start = cycle + 4;
+      lane_release[6] = start;
+      lane_release[0] = start + offset;
+      passing = send_packet(6, 0, 3, 3);
+      packet  = send_packet(0, 0, ROW_PAIR_LOW_HIGH, 3);
+      wait_idle(4000);
+    end
+  endtask
+
+  // Headers of one table group in one cycle, the lowest member of each
+  // group free, then with the lowest member locked
+  task automatic group_latency();
+    for (int round = 0; round < 4; round++) begin
+      longint start;
+      start = cycle + 4;
+      for (int k = 0; k < 4; k++) begin
+        rtr_packet packet;
+        int        source;
+        source = (round % 2 == 0 ? 0 : 4) + k;
+        lane_release[source] = start;
+        packet = send_packet(source, round / 2, ROW_LATENCY + source, $urandom_range(1, 6));
+        packet.latency_limit = 13;
+      end
+      wait_idle(2000);
+    end
+    for (int round = 0; round < 2; round++) begin
+      rtr_packet holders [$];
+      rtr_packet packets [$];
+      longint    start;
+      holders.push_back(hold_output(5, 4, round));
+      holders.push_back(hold_output(7, 6, round));
+      wait_cycles(60);
+      check_holders(holders);
+      start = cycle + 4;
+      lane_release[0] = start;
+      lane_release[2] = start;
+      packets.push_back(send_packet(0, round, ROW_LATENCY, 4));
+      packets.push_back(send_packet(2, round, ROW_LATENCY + 2, 4));
+      foreach (packets[k])
+        packets[k].latency_limit = 13;
+      expect_member(packets[0], 5, 100);
+      expect_member(packets[1], 7, 100);
+      foreach (holders[k])
+        holders[k].pause_at = -1;
+      wait_idle(4000);
+    end
+  endtask
+
+  // Group, deleted-header group and path packets of random lengths on
+  // both VCs of every input, with broadcast frames
+  task automatic group_traffic();
+    int addresses[$];
+    addresses = '{ROW_LOW_THREE, ROW_LOW_DELETE, ROW_SPREAD, ROW_FOUR, ROW_HIGH_PAIR, ROW_MID_PAIR, 0, 0};
+    for (int step = 0; step < 120; step++) begin
+      for (int p = 0; p < PORTS; p++)
+        for (int v = 0; v < NUM_VC; v++)
+          if (lane_backlog(p, v) < 2 && $urandom_range(2) == 0) begin
+            int address;
+            address = addresses[$urandom_range(addresses.size() - 1)];
+            if (address == 0)
+              address = 1 + $urandom_range(PORTS - 1);
+            void'(send_packet(p, v, address, $urandom_range(1, 12)));
+          end
+      if (step % 2 == 0)
+        void'(send_frame($urandom_range(PORTS - 1), 8'h5A, 0, 0));
+      wait_cycles(16);
+    end
+    wait_idle(20000);
+  endtask
+
+  // Long packets of every input to its two-member group, both VCs
+  task automatic group_workload();
+    longint words_start;
+    longint window_start;
+    for (int step = 0; step < 120; step++) begin
+      for (int p = 0; p < PORTS; p++)
+        for (int v = 0; v < NUM_VC; v++)
+          if (lane_backlog(p, v) < 2)
+            void'(send_packet(p, v, ROW_WORKLOAD + p, $urandom_range(80, 160)));
+      if (step == 30) begin
+        window_start = cycle;
+        words_start  = tx_words;
+      end
+      wait_cycles(16);
+    end
+    $display("FIGURE words_per_kcycle_group %0d", (tx_words - words_start) * 1000 / (cycle - window_start));
+    wait_idle(20000);
+  endtask
+
+  // A paused packet of the holder input locks VC v of output 0. A header
+  // of the input three ports after the holder reaches it and claims it,
+  // and 30 cycles later a header of the input next after the holder waits
+  // there too. Round robin after the holder would take that one first,
+  // but the claim stands while the claimer requests, so the claimer's
+  // packet must leave first. The claim mask is formed per input, so
+  // every holder is swept, on both VCs.
+  task automatic claim_before_round_robin();
+    for (int holder_port = 0; holder_port < PORTS; holder_port++)
+      for (int vc = 0; vc < NUM_VC; vc++) begin
+        rtr_packet holder;
+        rtr_packet claimer;
+        rtr_packet later;
+        holder = hold_output(holder_port, 0, vc);
+        wait_cycles(60);
+        check_holders('{holder});
+        claimer = send_packet((holder_port + 3) % PORTS, vc, 1, 3);
+        wait_cycles(30);
+        later = send_packet((holder_port + 1) % PORTS, vc, 1, 3);
+        wait_cycles(30);
+        if (claimer.started || later.started)
+          fail($sformatf("%s or %s passed the lock of %s", claimer.describe(), later.describe(), holder.describe()));
+        holder.pause_at = -1;
+        wait_idle(4000);
+        if (claimer.first_cycle < 0 || later.first_cycle < claimer.first_cycle)
+          fail($sformatf("%s left output 0 ahead of %s, which claimed the vc first", later.describe(),
+                         claimer.describe()));
+      end
+  endtask
+
+  // Members 2 and 5 of a group on one VC, each held by an input that sends
+  // packets of 2 to 6 words back to back. Each streamer first queues behind a
+  // paused packet of another input, so it keeps a backlog in its input and
+  // the next header is always there when an end word leaves. Input 0 then
+  // has one group packet and nothing else, and waits at the placeholder,
+  // member 2, the lowest enabled member, to which no third input sends.
+  // No packet of another input whose first word leaves output 2 more than
+  // GROUP_BOUND cycles after the group header's rx_valid cycle may go there
+  // ahead of the group packet. The streams go on for 300 cycles after the
+  // group header.
+  task automatic group_wait_bound();
+    localparam int GROUP_BOUND = 16;
+    int streamers [2];
+    int members   [2];
+    int lengths   [4];
+    int worst;
+    streamers = '{6, 7};
+    lengths   = '{2, 3, 4, 6};
+    members   = '{2, 5};
+    worst     = 0;
+    foreach (members[m])
+      write_row(32 + members[m], field_row({2'b00, 8'(1 << members[m])}));
+    for (int round = 0; round < 8; round++) begin
+      rtr_packet streams [2][$];
+      rtr_packet holders [$];
+      rtr_packet group_packet;
+      int        vc;
+      int        length;
+      int        ahead;
+      vc     = round / 4 % NUM_VC;
+      length = lengths[round % 4];
+
+      // Backlog behind the holders, then the streams alone
+      foreach (members[m])
+        holders.push_back(hold_output(4 + m, members[m], vc));
+      wait_cycles(60);
+      check_holders(holders);
+      foreach (streamers[m])
+        for (int k = 0; k < 24 / length; k++)
+          streams[m].push_back(send_packet(streamers[m], vc, 32 + members[m], length));
+      wait_cycles(60);
+      foreach (holders[m])
+        holders[m].pause_at = -1;
+      for (int step = 0; step < 40 + round; step++) begin
+        foreach (streamers[m])
+          while (lane_backlog(streamers[m], vc) < 8)
+            streams[m].push_back(send_packet(streamers[m], vc, 32 + members[m], length));
+        wait_cycles(4);
+      end
+      foreach (holders[m])
+        if (holders[m].received != holders[m].expected.size())
+          fail($sformatf("%s did not end before the group header", holders[m].describe()));
+
+      group_packet = send_packet(0, vc, ROW_PAIR_LOW_HIGH, 3);
+      while (group_packet.header_cycle < 0 || cycle < group_packet.header_cycle + 300) begin
+        foreach (streamers[m])
+          while (lane_backlog(streamers[m], vc) < 8)
+            streams[m].push_back(send_packet(streamers[m], vc, 32 + members[m], length));
+        wait_cycles(4);
+      end
+      wait_idle(4000);
+
+      ahead = 0;
+      foreach (streams[0][k])
+        if (streams[0][k].first_cycle > group_packet.header_cycle + GROUP_BOUND
+            && (group_packet.first_cycle < 0 || streams[0][k].first_cycle < group_packet.first_cycle))
+          ahead++;
+      if (ahead > 0)
+        fail($sformatf("%0d packets of input %0d (%0d words each) left output 2 vc %0d ahead of %s more than %0d cycles after its header",
+                       ahead, streamers[0], length, vc, group_packet.describe(), GROUP_BOUND));
+      if (group_packet.first_cycle - group_packet.header_cycle > worst)
+        worst = int'(group_packet.first_cycle - group_packet.header_cycle);
+    end
+    $display("FIGURE group_wait_cycles %0d", worst);
+  endtask
+
+  task automatic test_groups();
+    if (!model.final_revision) begin
+      fail("test groups needs +revision=final");
+      return;
+    end
+    set_rate(100);
+    set_downstream(2, 2);
+    write_group_rows();
+    model.group_order_check = 1;
+    group_free_and_busy();
+    group_one_free_member();
+    group_held_member();
+    group_all_busy();
+    group_without_credit();
+    group_same_cycle();
+    group_lost_credit();
+    group_disabled_member();
+    group_stream_member_out();
+    group_queued_members();
+    group_after_last_credit();
+    group_behind_slow_packet();
+    group_queued_claim();
+    group_low_member_out();
+    group_latency();
+    group_traffic();
+    group_workload();
+    claim_before_round_robin();
+    group_wait_bound();
+    model.group_order_check = 0;
+    $display("FIGURE group_header_cycles %0d", model.max_latency);
+  endtask
+
   // ----------------------------------------------------------------------
   // Run
   // ----------------------------------------------------------------------
@@ -3140,11 +3999,13 @@
       period_ns = 7.14;
     void'($urandom(seed));
     model = new();
+
     case (test_name)
       "regs", "qos":        watchdog_cycles = 80000;
       "resets", "ring_resets": watchdog_cycles = 100000;
       "random", "two_vc":   watchdog_cycles = 50000;
       "workload":           watchdog_cycles = 60000;
+      "deletion", "groups": watchdog_cycles = 180000;
       default:              watchdog_cycles = 30000;
     endcase
 
@@ -3181,12 +4042,17 @@
     wait_ready();
     @(negedge ring_clk);
 
+    // The bench has twelve runs at most, so the final revision runs its
+    // group cases after the deletion test
     case (test_name)
       "workload":   test_workload();
       "latency":    test_latency();
       "qos":        test_qos();
       "broadcast":  test_bcast();
-      "deletion":   test_delete();
+      "deletion": begin
+        test_delete();
+        test_groups();
+      end
       "two_vc":     test_two_vc();
       "errors":     test_errors();
       "ecc":        test_ecc();
@@ -3194,6 +4060,7 @@
       "resets":     test_reset_core();
       "ring_resets": test_reset_ring();
       "random":     test_random();
+      "groups":     test_groups();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/rtr_ref_model.sv b/tb/rtr_ref_model.sv
--- a/tb/rtr_ref_model.sv
+++ b/tb/rtr_ref_model.sv
@@ -137,7 +137,7 @@
     rows_either_new = 0;
     rows_moved      = 0;
     frame_order_check = 0;
-    revision = "base";
+    revision = "final";
     void'($value$plusargs("revision=%s", revision));
     final_revision = revision == "final";
     if (revision != "base" && revision != "final")
