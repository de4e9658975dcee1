Release 1.1 bench: a command taken in the first ready cycle after a reset,
two resets close together, and a command offered while rst_n falls and is low.

diff --git a/tb/pcc_tb.sv b/tb/pcc_tb.sv
index eaca9e1..ed043fa 100644
--- a/tb/pcc_tb.sv
+++ b/tb/pcc_tb.sv
@@ -166,6 +166,11 @@ class pcc_bench;
   longint command_ready_fell = -1;
   longint command_ready_rose = -1;
 
+  // a command offered while rst_n is low
+  bit reset_offer = 0;
+  bit [31:0] reset_offer_command = 0;
+  longint reset_offer_met = 0;
+
   // writeback port
   writeback_t writeback_queue[$];
   writeback_t writeback_held;
@@ -792,6 +797,20 @@ class pcc_bench;
     last_acceptance = cycle;
   endfunction
 
+  // The model hears nothing of this command, as the reset discards it even
+  // when command_ready meets it in the cycle rst_n falls. The top is in
+  // reset from the next cycle, and command_ready must be low from there.
+  function void offer_in_reset();
+    if (!reset_offer)
+      return;
+    pins.command_valid = 1;
+    pins.command_data = reset_offer_command;
+    if (pins.command_ready && reset_age == 1)
+      reset_offer_met++;
+    else if (pins.command_ready)
+      fail($sformatf("command_ready high with a command offered in cycle %0d of a reset", reset_age));
+  endfunction
+
   function void drive_command();
     pins.command_valid = 0;
     if (!command_holding && command_queue.size() > 0) begin
@@ -904,6 +923,7 @@ class pcc_bench;
       pins.stream0_ready = 0;
       pins.stream1_ready = 0;
       pins.network_out_credit = 0;
+      offer_in_reset();
       return;
     end
     // up to cycle 2 after a reset the top is still held, so nothing there is a transfer
diff --git a/tb/pcc_tests.svh b/tb/pcc_tests.svh
index 75301dd..66ded4e 100644
--- a/tb/pcc_tests.svh
+++ b/tb/pcc_tests.svh
@@ -2546,6 +2546,279 @@
     final_check();
   endtask
 
+  // stores across resets
+
+  // four commands of one store: tile cells of one partition in its four
+  // banks, or halo cells 0 to 3
+  function void queue_store(ref stream_result results[$], input int source, int output_index, int row);
+    results.delete();
+    for (int k = 0; k < 4; k++)
+      results.push_back(source < 4 ? stream_cell(cell_in(source, k, row), output_index) : stream_halo(k, output_index));
+  endfunction
+
+  function string source_name(int source);
+    return source < 4 ? $sformatf("partition %0d", source) : "the halo reader";
+  endfunction
+
+  task expect_empty_streams(stream_result results[$], string what);
+    foreach (results[k])
+      if (results[k].records.size() != 0 || !results[k].ended_empty)
+        fail($sformatf("%s: command %0d returned %0d records, expected one empty transfer from the emptied cache", what, k,
+                       results[k].records.size()));
+  endtask
+
+  // The first command waits at the port through the reset and is taken in
+  // the first cycle that command_ready is high, and the three behind it in
+  // the three cycles after. The cells are then filled and streamed again
+  // through the same store.
+  task test_ready_after_reset();
+    stream_result results[$];
+    string what;
+
+    fresh_tile();
+    for (int length = 1; length <= 10; length += 9)
+      for (int source = 0; source < 5; source++)
+        for (int o = 0; o < 2; o++) begin
+          what = $sformatf("%s, output %0d, after a reset of %0d cycles", source_name(source), o, length);
+
+          // commands waiting through the reset
+          reset_request = 1;
+          tick(length);
+          queue_store(results, source, o, 2 + o);
+          reset_request = 0;
+          wait_streams();
+          if (command_ready_rose <= released_cycle + 2 || results[0].accepted != command_ready_rose)
+            fail($sformatf("%s: first command taken in cycle %0d, command_ready first high in cycle %0d, rst_n high from cycle %0d",
+                           what, results[0].accepted, command_ready_rose, released_cycle));
+          for (int k = 1; k < 4; k++)
+            if (results[k].accepted != results[0].accepted + k)
+              fail($sformatf("%s: command %0d taken in cycle %0d, expected cycle %0d with at most four outstanding", what, k,
+                             results[k].accepted, results[0].accepted + k));
+          if (results[0].first - results[0].accepted > LATENCY_LIMIT)
+            fail($sformatf("%s: first transfer %0d cycles after the first command was taken, limit %0d", what,
+                           results[0].first - results[0].accepted, LATENCY_LIMIT));
+          expect_empty_streams(results, what);
+          check_cells_in_order(results, what);
+
+          // the same store with records
+          for (int k = 0; k < 4; k++)
+            if (source < 4)
+              fill_cell(cell_in(source, k, 2 + o), 16);
+            else
+              fill_halo(3 + k);
+          wait_network();
+          wait_idle();
+          queue_store(results, source, o, 2 + o);
+          wait_streams();
+          check_cells_in_order(results, what);
+          if (results[0].first - results[0].accepted > LATENCY_LIMIT)
+            fail($sformatf("%s: first transfer of a filled cell %0d cycles after acceptance, limit %0d", what,
+                           results[0].first - results[0].accepted, LATENCY_LIMIT));
+          for (int k = 0; k < 4; k++)
+            if (source < 4 && k < 3)
+              check_back_to_back(results[k], results[k + 1], what);
+            else if (source == 4 && results[k].records.size() != 3 + k)
+              fail($sformatf("%s: halo cell %0d returned %0d records, expected %0d", what, k, results[k].records.size(), 3 + k));
+          wait_idle();
+        end
+    final_check();
+  endtask
+
+  // After two resets close together: four cells of partition a on output 0
+  // and of partition b on output 1 wait in held stores beside two halo cells
+  // on each output, the same cells then stream at full rate with a pass, and
+  // partition a takes the writebacks at the burst rate. The cells and the
+  // cells that records moved to are streamed again once the cache is idle.
+  task traffic_after_reset(int a, int b, string what);
+    stream_result held[$];
+    stream_result fast[2][$];
+    stream_result after[$];
+    int destinations[$];
+    longint refused;
+    longint taken;
+
+    for (int k = 0; k < 4; k++) begin
+      fill_cell(cell_in(a, k, 1), 10);
+      fill_cell(cell_in(b, k, 2), 8);
+    end
+    fill_halo(2);
+    fill_halo(3);
+    wait_network();
+    wait_idle();
+
+    // held stores
+    ready_mode[0] = READY_STALL;
+    ready_mode[1] = READY_STALL;
+    refused = command_refused;
+    for (int k = 0; k < 4; k++) begin
+      held.push_back(stream_cell(cell_in(a, k, 1), 0));
+      held.push_back(stream_cell(cell_in(b, k, 2), 1));
+    end
+    for (int n = 0; n < 2; n++) begin
+      held.push_back(stream_halo(n, 0));
+      held.push_back(stream_halo(1 - n, 1));
+    end
+    wait_commands();
+    tick(30);
+    expect_no_refusal(refused, what);
+    ready_mode[0] = READY_ALWAYS;
+    ready_mode[1] = READY_ALWAYS;
+    wait_streams();
+    check_cells_in_order(held, what);
+    foreach (held[i])
+      if (held[i].halo && held[i].records.size() != 2 + held[i].cell_index)
+        fail($sformatf("%s: halo cell %0d returned %0d records, expected %0d", what, held[i].cell_index, held[i].records.size(),
+                       2 + held[i].cell_index));
+    wait_idle();
+
+    // full rate
+    for (int k = 0; k < 4; k++) begin
+      fast[0].push_back(stream_cell(cell_in(a, k, 1), 0, 1));
+      fast[1].push_back(stream_cell(cell_in(b, k, 2), 1, 1));
+    end
+    wait_streams();
+    for (int o = 0; o < 2; o++) begin
+      if (fast[o][0].first - fast[o][0].accepted > LATENCY_LIMIT)
+        fail($sformatf("%s: output %0d gave its first transfer %0d cycles after acceptance, limit %0d", what, o,
+                       fast[o][0].first - fast[o][0].accepted, LATENCY_LIMIT));
+      for (int k = 0; k < 3; k++)
+        check_back_to_back(fast[o][k], fast[o][k + 1], $sformatf("%s, output %0d", what, o));
+    end
+
+    // writeback burst into partition a
+    moved_to.delete();
+    writeback_offered = 0;
+    writeback_blocked = 0;
+    foreach (fast[0][k]) begin
+      need_pass(fast[0][k]);
+      foreach (fast[0][k].records[i])
+        move_record(fast[0][k].cell_index, int'(fast[0][k].slots[i]), fast[0][k].records[i], fast[0][k].pass,
+                    i % 4 == 1 ? leave_or_stay(fast[0][k].cell_index) : STAY);
+    end
+    wait_writebacks();
+    taken = writeback_offered - writeback_blocked;
+    if (taken * 100 < writeback_offered * WRITEBACK_BURST_RATE)
+      fail($sformatf("%s: writebacks into partition %0d were taken in %0d of %0d cycles, expected at least %0d%%", what, a, taken,
+                     writeback_offered, WRITEBACK_BURST_RATE));
+    wait_idle();
+
+    // records after the moves
+    for (int k = 0; k < 4; k++)
+      destinations.push_back(cell_in(a, k, 1));
+    foreach (moved_to[i])
+      if (!(moved_to[i] inside {destinations}))
+        destinations.push_back(moved_to[i]);
+    moved_to.delete();
+    foreach (destinations[i])
+      after.push_back(stream_cell(destinations[i], i % 2));
+    wait_streams();
+    check_cells_in_order(after, what);
+    wait_idle();
+  endtask
+
+  // rst_n falls again 1 to 15 cycles after it rose, while the partitions
+  // still return their credits and the top raises its readies. Commands and
+  // packets queued in the first reset are offered in between as far as the
+  // readies and credits allow.
+  task test_second_reset();
+    int a;
+    int b;
+    int first_length;
+
+    fresh_tile();
+    for (int offset = 0; offset < 15; offset++) begin
+      a = offset % 4;
+      b = (offset + 1) % 4;
+      first_length = offset % 2 == 0 ? 10 : 1;
+
+      // two resets
+      reset_request = 1;
+      tick(first_length);
+      void'(stream_cell(cell_in(a, 0, 1), 0));
+      void'(stream_halo(0, 1));
+      for (int i = 0; i < 4; i++)
+        send_atom(new_atom(cell_in(b, 1, 2)));
+      send_halo(new_halo_atom(0));
+      reset_request = 0;
+      tick(offset + 1);
+      reset_request = 1;
+      tick(11 - first_length);
+      reset_request = 0;
+      wait_credits();
+      traffic_after_reset(a, b, $sformatf("rst_n high for %0d cycles between resets of %0d and %0d cycles", offset + 1,
+                                          first_length, 11 - first_length));
+    end
+    final_check();
+  endtask
+
+  // A command is offered in the cycle that rst_n falls, while the
+  // registered command_ready is still high, and in every later cycle of the
+  // reset. The reset discards it, so nothing of it may come out. In half of
+  // the rounds the port goes on offering it after the reset, and it must
+  // then be taken once and stream the emptied cell.
+  task test_command_in_reset();
+    stream_result offered;
+    stream_result results[$];
+    longint met;
+    longint refused;
+    bit kept;
+    int c;
+    string what;
+
+    fresh_tile();
+    for (int length = 1; length <= 10; length += 9)
+      for (int source = 0; source < 5; source++)
+        for (int o = 0; o < 2; o++) begin
+          kept = o != (length == 10);
+          c = cell_in(source & 3, 1, 6 + o);
+          what = $sformatf("%s, output %0d, offered through a reset of %0d cycles%s", source_name(source), o, length,
+                           kept ? " and after it" : "");
+          if (source < 4)
+            fill_cell(c, 10);
+          else
+            fill_halo(10);
+          wait_network();
+          wait_idle();
+
+          // the offer
+          offered = new(source < 4 ? c : 0, source == 4, 0, o, 0);
+          reset_offer_command = offered.command;
+          reset_offer = 1;
+          met = reset_offer_met;
+          reset_request = 1;
+          tick(length);
+          reset_offer = 0;
+          if (kept)
+            command_queue.push_back(offered);
+          reset_request = 0;
+          wait_credits();
+          if (reset_offer_met == met)
+            fail($sformatf("bench: %s: command_ready was low in the cycle rst_n fell, so the case was not met", what));
+
+          // nothing of the discarded command
+          if (kept) begin
+            wait_stream(offered);
+            if (offered.records.size() != 0 || !offered.ended_empty)
+              fail($sformatf("%s: the command taken after the reset returned %0d records, expected one empty transfer", what,
+                             offered.records.size()));
+          end
+          tick(40);
+
+          // the store as after any reset
+          refused = command_refused;
+          queue_store(results, source, o, 6 + o);
+          wait_streams();
+          expect_no_refusal(refused, what);
+          if (results[0].first - results[0].accepted > LATENCY_LIMIT)
+            fail($sformatf("%s: first transfer %0d cycles after acceptance, limit %0d", what, results[0].first - results[0].accepted,
+                           LATENCY_LIMIT));
+          expect_empty_streams(results, what);
+          check_cells_in_order(results, what);
+          wait_idle();
+        end
+    final_check();
+  endtask
+
   task run_test(string name, int seed);
     case (name)
       "workload": test_workload();
@@ -2567,6 +2840,9 @@
         test_reset();
         test_store_reset();
         test_stream_credits();
+        test_ready_after_reset();
+        test_second_reset();
+        test_command_in_reset();
       end
       "registers": test_registers();
       "idle": begin
@@ -2580,6 +2856,9 @@
       "blocked_head": test_blocked_head();
       "store_reset": test_store_reset();
       "stream_credits": test_stream_credits();
+      "ready_after_reset": test_ready_after_reset();
+      "second_reset": test_second_reset();
+      "command_in_reset": test_command_in_reset();
       "halo_stores": test_halo_stores();
       "idle_stores": test_idle_stores();
       default: fail($sformatf("no test named %s", name));
