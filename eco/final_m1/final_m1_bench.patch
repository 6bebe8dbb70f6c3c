# ----------------------------------------------------------------------
# final_m1_bench.patch
# Bench additions of IN_CTRL.adaptive, after final_bench.patch
# ----------------------------------------------------------------------

diff -ruN a/tb/rtr_core_tb.sv b/tb/rtr_core_tb.sv
--- a/tb/rtr_core_tb.sv
+++ b/tb/rtr_core_tb.sv
@@ -3987,6 +3987,518 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Test: IN_CTRL.adaptive, revision final_m1
+  // ----------------------------------------------------------------------
+
+  localparam int ROW_PAIR_DELETE = 114;
+
+  function automatic logic [15:0] in_ctrl_address(int port);
+    return 16'h0100 + 16'(16 * port + 7);
+  endfunction
+
+  // Bits 31:1 carry noise, which the register ignores
+  task automatic set_adaptive(int port, bit value);
+    reg_write(in_ctrl_address(port), {31'($urandom), value});
+  endtask
+
+  task automatic check_in_ctrl();
+    for (int p = 0; p < PORTS; p++)
+      reg_check(in_ctrl_address(p));
+  endtask
+
+  // Output 2 of group {2, 5} locked by a paused packet of another input,
+  // output 5 free, then a group header of the source. With the bit at 1
+  // it takes member 5 at once. With the bit at 0 it waits at member 2 and
+  // claims it, so a path packet of the input after the holder, which
+  // round robin would serve first, arrives later and leaves after it.
+  task automatic lowest_locked(int source, int vc, bit value);
+    rtr_packet holder;
+    rtr_packet packet;
+    rtr_packet later;
+    holder = hold_output((source + 3) % PORTS, 2, vc);
+    wait_cycles(60);
+    check_holders('{holder});
+    packet = send_packet(source, vc, ROW_PAIR_LOW_HIGH, 3);
+    if (value) begin
+      packet.latency_limit = 10;
+      expect_member(packet, 5, 100);
+      holder.pause_at = -1;
+      wait_idle(4000);
+      return;
+    end
+    wait_cycles(30);
+    later = send_packet((source + 4) % PORTS, vc, 3, 3);
+    wait_cycles(30);
+    holder.pause_at = -1;
+    expect_member(packet, 2, 200);
+    wait_idle(4000);
+    if (later.first_cycle < packet.first_cycle)
+      fail($sformatf("%s left output 2 ahead of %s, which waited there first", later.describe(),
+                     packet.describe()));
+  endtask
+
+  // Every port: the reset value, bits 31:1, and a pattern that tells the
+  // ports apart. Then an access that reaches the core in its first cycles
+  // after a core reset, a read and then a write, each sent while rst_n is
+  // low, and the first ring frame after a ring reset, which finds the
+  // register as it was.
+  task automatic in_ctrl_reset();
+    logic [31:0] data;
+    logic [3:0]  status;
+    check_in_ctrl();
+    for (int p = 0; p < PORTS; p++)
+      reg_write(in_ctrl_address(p), p % 2 ? 32'hFFFF_FFFF : 32'hFFFF_FFFE);
+    check_in_ctrl();
+    for (int p = 0; p < PORTS; p++)
+      reg_write(in_ctrl_address(p), p % 2 ? 32'h0000_0000 : 32'h8000_0001);
+    check_in_ctrl();
+
+    // Core reset
+    for (int round = 0; round < 2; round++) begin
+      for (int p = 0; p < PORTS; p++)
+        set_adaptive(p, 0);
+      fork
+        begin
+          core_reset_assert();
+          repeat (60) @(negedge ring_clk);
+          core_reset_release();
+        end
+        begin
+          repeat (3) @(negedge ring_clk);
+          if (round == 0) begin
+            ring_access(0, in_ctrl_address(6), 32'h0, data, status);
+            if (status != 4'h0 || data !== 32'h1)
+              fail($sformatf("IN_CTRL of port 6 read across a core reset: %08h status %0d", data, status));
+          end else
+            reg_write(in_ctrl_address(3), 32'hFFFF_FFFE);
+        end
+      join
+      wait_ready();
+      check_in_ctrl();
+    end
+
+    // Ring reset
+    set_adaptive(5, 0);
+    ring_reset_pulse(RING_PERIOD_NS * ($urandom_range(99) / 100.0));
+    repeat (RING_SETTLE) @(negedge ring_clk);
+    reg_check(in_ctrl_address(5));
+    check_in_ctrl();
+    ring_reset_pulse(RING_PERIOD_NS * ($urandom_range(99) / 100.0));
+    repeat (RING_SETTLE) @(negedge ring_clk);
+    set_adaptive(3, 1);
+    check_in_ctrl();
+    set_adaptive(5, 1);
+  endtask
+
+  function automatic void top_up_stream(ref rtr_packet stream [$], input int vc, input int length);
+    while (lane_backlog(6, vc) < 8)
+      stream.push_back(send_packet(6, vc, 34, length));
+  endfunction
+
+  // Input 6 streams packets back to back to output 2, member 2 of input
+  // 0's group {2, 5}, with a backlog built behind a paused packet of input
+  // 4. In rounds of 20-word packets input 0's header arrives 8 cycles
+  // after one of them has started, so that lock is steady around it. With
+  // the bit at 1 the header takes member 5 at once. With the bit at 0 it
+  // waits at member 2 and claims it: a path packet of input 7, which round
+  // robin after input 6 would serve first, arrives 10 cycles later and
+  // leaves after it. With the bit at 0 and any length, no stream packet
+  // whose first word leaves more than CLAIM_BOUND cycles after the
+  // header's rx_valid cycle may go ahead of it.
+  task automatic streamed_round(int vc, int length, bit value, ref int worst);
+    localparam int CLAIM_BOUND = 16;
+    rtr_packet holder;
+    rtr_packet stream [$];
+    rtr_packet marker;
+    rtr_packet packet;
+    rtr_packet later;
+    int        first;
+    int        ahead;
+    int        earlier;
+    set_adaptive(0, value);
+
+    // Backlog behind the holder, then the stream alone
+    holder = hold_output(4, 2, vc);
+    wait_cycles(60);
+    check_holders('{holder});
+    for (int k = 0; k < 24 / length + 1; k++)
+      stream.push_back(send_packet(6, vc, 34, length));
+    wait_cycles(60);
+    holder.pause_at = -1;
+    for (int step = 0; step < 40; step++) begin
+      top_up_stream(stream, vc, length);
+      wait_cycles(4);
+    end
+
+    // Header 8 cycles after a long stream packet has started
+    if (length >= 20) begin
+      first = 0;
+      while (stream[first].started)
+        first++;
+      marker = stream[first];
+      while (!marker.started) begin
+        top_up_stream(stream, vc, length);
+        wait_cycles(1);
+      end
+      wait_cycles(7);
+    end
+    packet = send_packet(0, vc, ROW_PAIR_LOW_HIGH, 3);
+    if (value)
+      packet.latency_limit = 10;
+    while (packet.header_cycle < 0 || cycle < packet.header_cycle + 10) begin
+      top_up_stream(stream, vc, length);
+      wait_cycles(1);
+    end
+    if (length >= 20 && !value)
+      later = send_packet(7, vc, 3, 3);
+    while (cycle < packet.header_cycle + 300) begin
+      top_up_stream(stream, vc, length);
+      wait_cycles(4);
+    end
+    wait_idle(4000);
+
+    if (value) begin
+      if (packet.target != 5)
+        fail($sformatf("%s left on output %0d while a stream held member 2", packet.describe(), packet.target));
+      return;
+    end
+    if (length >= 20 && later.first_cycle < packet.first_cycle)
+      fail($sformatf("%s left output 2 ahead of %s, which claimed it first", later.describe(), packet.describe()));
+    ahead   = 0;
+    earlier = 0;
+    foreach (stream[k]) begin
+      if (stream[k].first_cycle >= 0 && stream[k].first_cycle <= packet.header_cycle)
+        earlier++;
+      if (stream[k].first_cycle > packet.header_cycle + CLAIM_BOUND
+          && (packet.first_cycle < 0 || stream[k].first_cycle < packet.first_cycle))
+        ahead++;
+    end
+    if (earlier == 0)
+      fail($sformatf("input 6 had not started its stream to output 2 vc %0d before %s arrived", vc,
+                     packet.describe()));
+    if (ahead > 0)
+      fail($sformatf("%0d packets of input 6 (%0d words each) left output 2 vc %0d ahead of %s more than %0d cycles after its header",
+                     ahead, length, vc, packet.describe(), CLAIM_BOUND));
+    if (packet.first_cycle - packet.header_cycle > worst)
+      worst = int'(packet.first_cycle - packet.header_cycle);
+  endtask
+
+  task automatic off_streamed_lowest();
+    int lengths [4];
+    int worst;
+    lengths = '{20, 2, 3, 6};
+    worst   = 0;
+    for (int vc = 0; vc < NUM_VC; vc++)
+      foreach (lengths[k]) begin
+        if (lengths[k] >= 20)
+          streamed_round(vc, lengths[k], 1, worst);
+        streamed_round(vc, lengths[k], 0, worst);
+      end
+    $display("FIGURE lowest_claim_wait_cycles %0d", worst);
+    set_adaptive(0, 1);
+  endtask
+
+  // Two inputs of one table, one at 0 and one at 1, send to group {2, 5}
+  // in the same cycle, first with member 2 locked by a paused packet of a
+  // third input and then with both members free. The input at 0 must
+  // leave on member 2 only, the input at 1 takes member 5 while member 2
+  // is locked.
+  task automatic two_ports_two_bits();
+    int pairs [4][2];
+    pairs = '{'{0, 1}, '{1, 0}, '{6, 7}, '{7, 6}};
+    foreach (pairs[k]) begin
+      int off_port;
+      int on_port;
+      int vc;
+      off_port = pairs[k][0];
+      on_port  = pairs[k][1];
+      vc       = k % NUM_VC;
+      set_adaptive(off_port, 0);
+      set_adaptive(on_port, 1);
+      for (int locked = 1; locked >= 0; locked--) begin
+        rtr_packet holder;
+        rtr_packet off_packet;
+        rtr_packet on_packet;
+        longint    start;
+        if (locked) begin
+          holder = hold_output(off_port < 4 ? 4 : 3, 2, vc);
+          wait_cycles(60);
+          check_holders('{holder});
+        end
+        start = cycle + 4;
+        lane_release[off_port] = start;
+        lane_release[on_port]  = start;
+        off_packet = send_packet(off_port, vc, ROW_PAIR_LOW_HIGH, 6);
+        on_packet  = send_packet(on_port, vc, ROW_PAIR_LOW_HIGH, 6);
+        if (locked) begin
+          on_packet.latency_limit = 13;
+          expect_member(on_packet, 5, 100);
+          wait_cycles(60);
+          holder.pause_at = -1;
+        end
+        expect_member(off_packet, 2, 200);
+        wait_idle(4000);
+      end
+      set_adaptive(off_port, 1);
+    end
+  endtask
+
+  // A group header waits at an arbiter while its input's bit is written.
+  // From 1 to 0 with both members locked: it keeps its group and takes
+  // member 5, which frees first. From 0 to 1 with member 2 locked and
+  // member 5 free: it keeps member 2. Last, a group packet paused on
+  // member 5 keeps it when the bit is cleared and member 2 frees.
+  task automatic write_while_waiting();
+    for (int vc = 0; vc < NUM_VC; vc++) begin
+      rtr_packet holders [$];
+      rtr_packet packet;
+      int        source;
+      source = vc == 0 ? 3 : 7;
+      set_adaptive(source, 1);
+      holders.push_back(hold_output(4, 2, vc));
+      holders.push_back(hold_output(6, 5, vc));
+      wait_cycles(60);
+      check_holders(holders);
+      packet = send_packet(source, vc, ROW_PAIR_LOW_HIGH, 4);
+      wait_cycles(60);
+      set_adaptive(source, 0);
+      wait_cycles(20);
+      holders[1].pause_at = -1;
+      expect_member(packet, 5, 200);
+      holders[0].pause_at = -1;
+      wait_idle(4000);
+
+      holders.delete();
+      holders.push_back(hold_output(4, 2, vc));
+      wait_cycles(60);
+      check_holders(holders);
+      packet = send_packet(source, vc, ROW_PAIR_LOW_HIGH, 4);
+      wait_cycles(60);
+      set_adaptive(source, 1);
+      wait_cycles(100);
+      holders[0].pause_at = -1;
+      expect_member(packet, 2, 200);
+      wait_idle(4000);
+
+      // A packet that holds its output
+      holders.delete();
+      holders.push_back(hold_output(4, 2, vc));
+      wait_cycles(60);
+      check_holders(holders);
+      packet = send_packet(source, vc, ROW_PAIR_LOW_HIGH, 20);
+      packet.pause_at = 6;
+      expect_member(packet, 5, 100);
+      set_adaptive(source, 0);
+      holders[0].pause_at = -1;
+      wait_cycles(60);
+      packet.pause_at = -1;
+      wait_idle(4000);
+      set_adaptive(source, 1);
+    end
+  endtask
+
+  // Input 1 sends on one VC a path packet to output 6, which a paused
+  // packet of input 5 holds, and then seven two-word packets to group
+  // {2, 5}. Four take the route queue's entries and three are counted
+  // without one. An eighth is held on the link until the write's reply.
+  // The bit is written while all of them wait. From 1 to 0 with member 2
+  // locked: the queued packets keep their group and take member 5, and
+  // the others are looked up at the head and wait at member 2. From 0 to
+  // 1 with credit for two packets at output 2: the queued packets keep
+  // member 2 and wait there for credit, and once credit for two more has
+  // come and gone the others take member 5.
+  task automatic write_while_queued();
+    for (int vc = 0; vc < NUM_VC; vc++)
+      for (int value = 0; value < 2; value++) begin
+        rtr_packet holders [$];
+        rtr_packet queued [$];
+        rtr_packet unqueued [$];
+        set_adaptive(1, !value);
+        holders.push_back(hold_output(5, 6, vc));
+        if (value)
+          drain_credit(3, 2, vc, 4);
+        else
+          holders.push_back(hold_output(4, 2, vc));
+        wait_cycles(60);
+        check_holders(holders);
+        void'(send_packet(1, vc, 7, 3));
+        for (int k = 0; k < 8; k++)
+          if (k < 4)
+            queued.push_back(send_packet(1, vc, ROW_PAIR_LOW_HIGH, 2));
+          else
+            unqueued.push_back(send_packet(1, vc, ROW_PAIR_LOW_HIGH, 2));
+        unqueued[3].pause_at = 0;
+        wait_cycles(60);
+        set_adaptive(1, value);
+        unqueued[3].pause_at = -1;
+        wait_cycles(20);
+        holders[0].pause_at = -1;
+        wait_cycles(150);
+
+        if (value) begin
+          ds_allow[2][vc] = 4;
+          foreach (unqueued[k])
+            expect_member(unqueued[k], 5, 200);
+          ds_hold[2][vc] = 0;
+        end else begin
+          foreach (queued[k])
+            if (!queued[k].started || queued[k].target != 5)
+              fail($sformatf("%s, queued before IN_CTRL.adaptive was cleared, did not take member 5",
+                             queued[k].describe()));
+          foreach (unqueued[k])
+            if (unqueued[k].started)
+              fail($sformatf("%s, looked up after IN_CTRL.adaptive was cleared, left on output %0d",
+                             unqueued[k].describe(), unqueued[k].target));
+          holders[1].pause_at = -1;
+          foreach (unqueued[k])
+            expect_member(unqueued[k], 2, 200);
+        end
+        wait_idle(4000);
+      end
+    set_adaptive(1, 1);
+  endtask
+
+  // Output 2 disabled: a group header of every input with the bit at 0 is
+  // unroutable and counted, deleting field or not, and with the bit at 1
+  // takes member 5. Then a header with the bit at 0 waits at member 2,
+  // locked by a paused packet, when output 2 is disabled: the holder is
+  // cut and the header dropped without a count.
+  task automatic off_lowest_disabled();
+    rtr_packet holder;
+    rtr_packet packet;
+    reg_write(out_address(2, 0, 0), 32'h0);
+    for (int p = 0; p < PORTS; p++) begin
+      set_adaptive(p, 0);
+      void'(send_packet(p, p % NUM_VC, ROW_PAIR_LOW_HIGH, 3));
+      void'(send_packet(p, (p + 1) % NUM_VC, ROW_PAIR_DELETE, 4));
+      wait_cycles(40);
+      reg_check(counter_address(p, 2));
+      set_adaptive(p, 1);
+      packet = send_packet(p, p % NUM_VC, ROW_PAIR_DELETE, 3);
+      expect_member(packet, 5, 100);
+      reg_check(counter_address(p, 2));
+    end
+    wait_idle(4000);
+    reg_write(out_address(2, 0, 0), 32'h1);
+
+    set_adaptive(1, 0);
+    holder = hold_output(5, 2, 0);
+    wait_cycles(60);
+    check_holders('{holder});
+    packet = send_packet(1, 0, ROW_PAIR_LOW_HIGH, 4);
+    wait_cycles(60);
+    reg_write(out_address(2, 0, 0), 32'h0);
+    model.cut_output(2);
+    holder.pause_at = -1;
+    wait_cycles(100);
+    reg_check(counter_address(1, 2));
+    reg_write(out_address(2, 0, 0), 32'h1);
+    wait_idle(4000);
+    for (int p = 0; p < PORTS; p++)
+      set_adaptive(p, 1);
+  endtask
+
+  // Every input and VC with the bit at 0: group {2, 5} with output 2
+  // locked and output 5 free. Output 6, which differs from 2 in bit 2 of
+  // the port number alone, is free too, and the header must appear on
+  // neither.
+  task automatic off_every_port();
+    for (int p = 0; p < PORTS; p++) begin
+      set_adaptive(p, 0);
+      for (int vc = 0; vc < NUM_VC; vc++)
+        lowest_locked(p, vc, 0);
+      set_adaptive(p, 1);
+    end
+  endtask
+
+  // Group, deleting group, single-port and path packets from every
+  // input, with frames
+  task automatic group_mix(int steps);
+    int addresses[$];
+    addresses = '{ROW_PAIR_LOW_HIGH, ROW_PAIR_DELETE, ROW_LOW_THREE, ROW_SPREAD, ROW_HIGH_PAIR, 32, 0};
+    for (int step = 0; step < steps; step++) begin
+      for (int p = 0; p < PORTS; p++)
+        for (int v = 0; v < NUM_VC; v++)
+          if (lane_backlog(p, v) < 2 && $urandom_range(2) == 0) begin
+            int address;
+            address = addresses[$urandom_range(addresses.size() - 1)];
+            if (address == 0)
+              address = 1 + $urandom_range(PORTS - 1);
+            else if (address == 32)
+              address = 32 + $urandom_range(PORTS - 1);
+            void'(send_packet(p, v, address, $urandom_range(1, 12)));
+          end
+      if (step % 3 == 0)
+        void'(send_frame($urandom_range(PORTS - 1), 8'h5A, 0, 0));
+      wait_cycles(16);
+    end
+  endtask
+
+  // Every bit at 0 and group traffic running when a core reset lands:
+  // every bit reads 1 after it, and a header of every input takes member
+  // 5 while member 2 is locked. Every bit at 0 again and traffic running
+  // when a ring reset lands: the first frame after it reads 0, and
+  // headers wait at member 2.
+  task automatic reset_alone_bit_cleared();
+    for (int p = 0; p < PORTS; p++)
+      set_adaptive(p, 0);
+    fork
+      group_mix(40);
+      begin
+        wait_cycles(200 + $urandom_range(200));
+        core_reset_pulse(period_ns * ($urandom_range(99) / 100.0));
+        first_cycle_traffic();
+      end
+    join
+    wait_idle(8000);
+    check_in_ctrl();
+    model.group_order_check = 1;
+    for (int p = 0; p < PORTS; p++)
+      lowest_locked(p, p % NUM_VC, 1);
+
+    for (int p = 0; p < PORTS; p++)
+      set_adaptive(p, 0);
+    fork
+      group_mix(40);
+      begin
+        wait_cycles(200 + $urandom_range(200));
+        ring_reset_pulse(RING_PERIOD_NS * ($urandom_range(99) / 100.0));
+        repeat (RING_SETTLE) @(negedge ring_clk);
+        check_in_ctrl();
+      end
+    join
+    wait_idle(8000);
+    for (int p = 0; p < PORTS; p++)
+      lowest_locked(p, (p + 1) % NUM_VC, 0);
+    for (int p = 0; p < PORTS; p++)
+      set_adaptive(p, 1);
+  endtask
+
+  task automatic test_in_ctrl();
+    if (!model.in_ctrl_present) begin
+      fail("test in_ctrl needs +revision=final_m1");
+      return;
+    end
+    set_rate(100);
+    set_downstream(2, 2);
+    write_direct_rows(0);
+    write_group_rows();
+    write_row(ROW_PAIR_DELETE, field_row({2'b11, 8'h24}));
+    in_ctrl_reset();
+    model.group_order_check = 1;
+    off_streamed_lowest();
+    two_ports_two_bits();
+    write_while_waiting();
+    write_while_queued();
+    off_lowest_disabled();
+    off_every_port();
+    reset_alone_bit_cleared();
+    model.group_order_check = 0;
+    $display("BENCH NOTE IN_CTRL writes under waiting group packets: %0d kept their route, %0d took the new value, %0d free to take either",
+             model.adaptive_kept, model.adaptive_taken, model.adaptive_either);
+  endtask
+
+  // ----------------------------------------------------------------------
   // Run
   // ----------------------------------------------------------------------
 
@@ -4001,7 +4513,8 @@
     model = new();
 
     case (test_name)
-      "regs", "qos":        watchdog_cycles = 80000;
+      "qos":                watchdog_cycles = 80000;
+      "regs", "in_ctrl":    watchdog_cycles = 200000;
       "resets", "ring_resets": watchdog_cycles = 100000;
       "random", "two_vc":   watchdog_cycles = 50000;
       "workload":           watchdog_cycles = 60000;
@@ -4043,7 +4556,8 @@
     @(negedge ring_clk);
 
     // The bench has twelve runs at most, so the final revision runs its
-    // group cases after the deletion test
+    // group cases after the deletion test, and final_m1 its IN_CTRL cases
+    // after the register test
     case (test_name)
       "workload":   test_workload();
       "latency":    test_latency();
@@ -4056,11 +4570,15 @@
       "two_vc":     test_two_vc();
       "errors":     test_errors();
       "ecc":        test_ecc();
-      "regs":       test_regs();
+      "regs": begin
+        test_regs();
+        test_in_ctrl();
+      end
       "resets":     test_reset_core();
       "ring_resets": test_reset_ring();
       "random":     test_random();
       "groups":     test_groups();
+      "in_ctrl":    test_in_ctrl();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/rtr_ref_model.sv b/tb/rtr_ref_model.sv
--- a/tb/rtr_ref_model.sv
+++ b/tb/rtr_ref_model.sv
@@ -20,10 +20,11 @@
   localparam logic [35:0] EEP_WORD   = rtr_pkg::EEP_WORD;
 
   // ----------------------------------------------------------------------
-  // Revision, base or final (+revision=final)
+  // Revision, base, final or final_m1 (+revision=final_m1)
   // ----------------------------------------------------------------------
 
   bit          final_revision;
+  bit          in_ctrl_present;
   string       revision;
 
   // ----------------------------------------------------------------------
@@ -39,6 +40,7 @@
   logic [63:0] schedule [PORTS][VCS];
   logic [31:0] inject_lo [PORTS];
   logic [16:0] inject_hi [PORTS];
+  bit          adaptive [PORTS];
 
   // Slot history, so words granted around a change are judged fairly
   int          slot;
@@ -61,6 +63,12 @@
   int          rows_either_new;
   int          rows_moved;
 
+  // Group packets that a write of IN_CTRL.adaptive reached while they
+  // waited, by the route that the model gave them
+  int          adaptive_kept;
+  int          adaptive_taken;
+  int          adaptive_either;
+
   // ----------------------------------------------------------------------
   // Expected counters
   // ----------------------------------------------------------------------
@@ -137,10 +145,14 @@
     rows_either_new = 0;
     rows_moved      = 0;
     frame_order_check = 0;
-    revision = "final";
+    adaptive_kept   = 0;
+    adaptive_taken  = 0;
+    adaptive_either = 0;
+    revision = "final_m1";
     void'($value$plusargs("revision=%s", revision));
-    final_revision = revision == "final";
-    if (revision != "base" && revision != "final")
+    final_revision  = revision == "final" || revision == "final_m1";
+    in_ctrl_present = revision == "final_m1";
+    if (revision != "base" && revision != "final" && revision != "final_m1")
       fail($sformatf("unknown revision %s", revision));
     for (int r = 0; r < 256; r++) begin
       table_row[r]   = '0;
@@ -180,6 +192,7 @@
       out_enable[p]  = 1;
       inject_lo[p]   = '0;
       inject_hi[p]   = '0;
+      adaptive[p]    = 1;
       unroutable[p]  = 0;
       bad_vc[p]      = 0;
       bcast_drop[p]  = 0;
@@ -232,6 +245,7 @@
         4: bcast_drop[n] = 0;
         5: inject_lo[n]  = data;
         6: inject_hi[n]  = data[16:0];
+        7: if (in_ctrl_present) write_adaptive(n, data[0]);
         default: ;
       endcase
     end else if (address >= 16'h0200 && address <= 16'h02FF) begin
@@ -282,6 +296,7 @@
         4: data = 32'(bcast_drop[n]);
         5: data = inject_lo[n];
         6: data = {15'b0, inject_hi[n]};
+        7: data = in_ctrl_present ? {31'b0, adaptive[n]} : '0;
         default: ;
       endcase
       return 1;
@@ -321,8 +336,9 @@
 
   // The final revision takes a field with the group bit as an adaptive
   // group. The target is then the lowest enabled member, and the member
-  // taken is judged when the first word leaves.
-  function int route(int vc, logic [35:0] header, output bit drop_header, output logic [7:0] group);
+  // taken is judged when the first word leaves. In final_m1 an input whose
+  // IN_CTRL.adaptive is 0 routes such a field as the base revision does.
+  function int route(int source, int vc, logic [35:0] header, output bit drop_header, output logic [7:0] group);
     logic [7:0] address;
     logic [9:0] field;
     int         target;
@@ -340,7 +356,7 @@
         fail($sformatf("bench uses row %0d before writing it", address));
       field = table_row[address][10 * vc +: 10];
       drop_header = field[8] && !one_word;
-      if (final_revision && field[9]) begin
+      if (final_revision && field[9] && adaptive[source]) begin
         for (int k = 7; k >= 0; k--)
           if (field[k] && out_enable[k])
             target = k;
@@ -362,7 +378,7 @@
     logic [7:0] group;
     packet       = new(next_id++, source, vc);
     packet.words = words;
-    packet.target  = route(vc, words[0], drop_header, group);
+    packet.target  = route(source, vc, words[0], drop_header, group);
     packet.group   = group;
     packet.deleted = drop_header;
     if (packet.target < 0) begin
@@ -411,7 +427,7 @@
           packet = channel[s][v][k];
           if (packet.started || row < 32 || packet.words[0][7:0] != 8'(row))
             continue;
-          target = route(v, packet.words[0], drop_header, group);
+          target = route(s, v, packet.words[0], drop_header, group);
           if (target < 0 || group != '0 || packet.group != '0) begin
             fail($sformatf("bench rewrites row %0d under %s to a value it cannot judge", row, packet.describe()));
             continue;
@@ -442,6 +458,59 @@
     packet.either_row = 0;
   endfunction
 
+  // ----------------------------------------------------------------------
+  // IN_CTRL.adaptive written under traffic
+  // ----------------------------------------------------------------------
+
+  // The bit is read when a header's lookup returns. A group packet whose
+  // header reaches the core after the write's reply takes the new value,
+  // and one that arrived before the request with at most ROUTE_QUEUE
+  // packets ahead had its route by then and keeps it. Any other may take
+  // either value, so it may leave on any member.
+  function void write_adaptive(int source, bit value);
+    rtr_packet  packet;
+    rtr_packet  kept [$];
+    logic [9:0] field;
+    logic [7:0] group;
+    bit         drop_header;
+    int         target;
+    if (adaptive[source] == value)
+      return;
+    adaptive[source] = value;
+    for (int v = 0; v < VCS; v++) begin
+      kept.delete();
+      foreach (channel[source][v][k]) begin
+        packet = channel[source][v][k];
+        kept.push_back(packet);
+        if (packet.started || packet.words[0][7:0] < 32)
+          continue;
+        field = table_row[packet.words[0][7:0]][10 * v +: 10];
+        if (!field[9])
+          continue;
+        target = route(source, v, packet.words[0], drop_header, group);
+        if (packet.arrival_cycle < 0) begin
+          adaptive_taken++;
+          packet.target = target;
+          packet.group  = group;
+          if (target < 0) begin
+            unroutable[source] = bump(unroutable[source]);
+            void'(kept.pop_back());
+          end
+        end else if (packet.arrival_cycle < pending_cycle && packet.ahead >= 0 && packet.ahead <= ROUTE_QUEUE)
+          adaptive_kept++;
+        else if (target < 0 || packet.target < 0)
+          fail($sformatf("bench writes IN_CTRL of input %0d under %s, which it cannot judge", source,
+                         packet.describe()));
+        else begin
+          adaptive_either++;
+          if (group != '0)
+            packet.group = group;
+        end
+      end
+      channel[source][v] = kept;
+    end
+  endfunction
+
   function rtr_frame add_frame(int source, logic [35:0] first, logic [35:0] second, bit must_deliver);
     rtr_frame frame;
     frame = new(next_id++, source, first, second);
