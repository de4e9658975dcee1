Release 1.1 bench: a command taken in the first ready cycle after a reset,
two resets close together, a command offered while rst_n falls and is low,
a consumer that keeps four commands of each store outstanding under random
output ready, random traffic with the ignored command bits set and resets of
one to three cycles, the atoms that a stream of an open halo cell returns, and
a check that the bench never releases a halo cell while another stream of it
is outstanding, with a release in the cycle after such a stream ends.

diff --git a/tb/pcc_tb.sv b/tb/pcc_tb.sv
index eaca9e1..5db7386 100644
--- a/tb/pcc_tb.sv
+++ b/tb/pcc_tb.sv
@@ -115,6 +115,7 @@ class pcc_bench;
   localparam int WRITEBACK_BURST_RATE = 75;
   localparam int REFILL_SETTLE = 400;
   localparam int CELL_REFILL_SETTLE = 100;
+  localparam int CONSUMER_CYCLES = 8000;
 
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
@@ -166,6 +167,18 @@ class pcc_bench;
   longint command_ready_fell = -1;
   longint command_ready_rose = -1;
 
+  // a command offered while rst_n is low
+  bit reset_offer = 0;
+  bit [31:0] reset_offer_command = 0;
+  longint reset_offer_met = 0;
+
+  // ignored command bits
+  bit command_noise = 0;
+
+  // halo release rule
+  longint halo_ended[HALO_CELLS];
+  longint halo_freed[HALO_CELLS];
+
   // writeback port
   writeback_t writeback_queue[$];
   writeback_t writeback_held;
@@ -503,6 +516,10 @@ class pcc_bench;
     command_queue.delete();
     command_holding = 0;
     command_ready_seen = 0;
+    for (int n = 0; n < HALO_CELLS; n++) begin
+      halo_ended[n] = -1;
+      halo_freed[n] = -1;
+    end
     writeback_queue.delete();
     writeback_holding = 0;
     router_started = 0;
@@ -714,6 +731,8 @@ class pcc_bench;
     end
     integrator_take(output_index, result, last, empty, slot, record);
     if (last) begin
+      if (result.halo)
+        check_halo_release(result, 1);
       result.ended = cycle;
       result.ended_empty = empty;
       result.done = 1;
@@ -792,11 +811,72 @@ class pcc_bench;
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
+  // streams of a halo cell outstanding on either output
+  function int halo_streams(int halo_cell);
+    int count = 0;
+    for (int o = 0; o < 2; o++)
+      foreach (active[o][i])
+        if (active[o][i].halo && active[o][i].cell_index == halo_cell)
+          count++;
+    return count;
+  endfunction
+
+  // No halo cell may be released while another stream of it is outstanding
+  // on either output. The bench's own commands are judged when a release is
+  // accepted and again when its stream ends and frees the halo cell. A stream
+  // counts as outstanding through the cycle of its last transfer.
+  function void check_halo_release(stream_result result, bit ending);
+    int halo_cell = result.cell_index;
+    int others = halo_streams(halo_cell) - (ending ? 1 : 0) + (halo_ended[halo_cell] == cycle ? 1 : 0);
+    if (ending) begin
+      release_ends_alone: assert (!result.release_at_end || others == 0)
+      else fail($sformatf("bench: the release of halo cell %0d ended on output %0d with %0d other streams of it outstanding",
+                          halo_cell, result.output_index, others));
+      halo_ended[halo_cell] = cycle;
+      if (result.release_at_end)
+        halo_freed[halo_cell] = cycle;
+    end else begin
+      release_accepted_alone: assert (!result.release_at_end || others == 0)
+      else fail($sformatf("bench: a release of halo cell %0d was accepted on output %0d with %0d other streams of it outstanding",
+                          halo_cell, result.output_index, others));
+      stream_after_free: assert (halo_freed[halo_cell] != cycle)
+      else fail($sformatf("bench: a stream of halo cell %0d was accepted on output %0d in the cycle that a release freed it",
+                          halo_cell, result.output_index));
+    end
+  endfunction
+
+  // The reserved bits, bit 9 of a tile command and bits [6:4] of a halo
+  // command are random. The model reads the command as it is on the pins.
+  function void add_noise(stream_result result);
+    bit [31:0] noise = random_word();
+    result.command[31:10] = noise[31:10];
+    if (result.halo)
+      result.command[6:4] = noise[6:4];
+    else
+      result.command[9] = noise[9];
+  endfunction
+
   function void drive_command();
     pins.command_valid = 0;
     if (!command_holding && command_queue.size() > 0) begin
       command_held = command_queue.pop_front();
       command_holding = 1;
+      if (command_noise)
+        add_noise(command_held);
     end
     if (!command_holding)
       return;
@@ -808,6 +888,8 @@ class pcc_bench;
     end
     model.note_command(cycle, command_held.command);
     command_held.accepted = cycle;
+    if (command_held.halo)
+      check_halo_release(command_held, 0);
     if (command_held.want_pass && !command_held.halo && pass_allowed(command_held.cell_index)) begin
       pass_count++;
       command_held.pass = pass_count;
@@ -904,6 +986,7 @@ class pcc_bench;
       pins.stream0_ready = 0;
       pins.stream1_ready = 0;
       pins.network_out_credit = 0;
+      offer_in_reset();
       return;
     end
     // up to cycle 2 after a reset the top is still held, so nothing there is a transfer
diff --git a/tb/pcc_tests.svh b/tb/pcc_tests.svh
index 75301dd..20e09c2 100644
--- a/tb/pcc_tests.svh
+++ b/tb/pcc_tests.svh
@@ -2458,8 +2458,13 @@
   // random traffic
 
   task test_random(int seed);
+    random_rounds(10, seed % 2 == 0 ? 3 : -1, 5);
+  endtask
+
+  // rounds of 1,000 cycles of mixed traffic, with a reset at the end of
+  // reset_round in place of its halo releases
+  task random_rounds(int rounds, int reset_round, int reset_length);
     bit release_pending[HALO_CELLS];
-    int rounds = 10;
 
     for (int n = 0; n < HALO_CELLS; n++)
       release_pending[n] = 0;
@@ -2488,7 +2493,10 @@
               void'(stream_cell(random_cell(), o, chance(70)));
             end else begin
               int n = random_below(HALO_CELLS);
-              bit release_at_end = model.halo_state[n] == HALO_CLOSED && !release_pending[n] && chance(60);
+              // A halo cell with a stream outstanding is streamed without
+              // release. The test follows the draw, so the draws stay as
+              // they were.
+              bit release_at_end = model.halo_state[n] == HALO_CLOSED && !release_pending[n] && chance(60) && halo_streams(n) == 0;
               if (!release_pending[n]) begin
                 void'(stream_halo(n, o, release_at_end));
                 release_pending[n] = release_at_end;
@@ -2511,9 +2519,9 @@
         if (random_below(1000) < 2)
           send_packet(chance(50) ? 2'd3 : 2'd2, configuration_packet(5 + random_below(2), random_below(256), 0, random_word(), 0, 0));
       end
-      if (seed % 2 == 0 && round == 3) begin
+      if (round == reset_round) begin
         reset_request = 1;
-        tick(5);
+        tick(reset_length);
         reset_request = 0;
         for (int n = 0; n < HALO_CELLS; n++)
           release_pending[n] = 0;
@@ -2546,6 +2554,576 @@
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
+  // consumer rule
+
+  // outstanding commands by store
+  function void store_outstanding(ref int counts[10]);
+    for (int k = 0; k < 10; k++)
+      counts[k] = 0;
+    for (int o = 0; o < 2; o++)
+      foreach (active[o][i])
+        counts[(active[o][i].halo ? 8 : 2 * (active[o][i].cell_index & 3)) + o]++;
+  endfunction
+
+  // records that a stream of a settled cell or halo cell returns
+  function int settled_records(stream_result result);
+    if (!result.halo)
+      return model.population[result.cell_index];
+    return model.halo_state[result.cell_index] == HALO_FREE ? 0 : model.halo_count[result.cell_index];
+  endfunction
+
+  // A consumer keeps up to four commands of each store outstanding and offers
+  // each in the first cycle that its store has fewer, picking the oldest of
+  // eight wanted commands that may go. Half of the wanted commands are for one
+  // store, which changes with the ready rates of both outputs.
+  task test_consumer_rule(int cycles);
+    stream_result results[$];
+    int wanted[$];
+    int counts[10];
+    int late[$];
+    int incomplete[$];
+    longint ended[2];
+    longint refused;
+    longint first_refusal = -1;
+    longint stop;
+    longint next_phase;
+    longint fourth = 0;
+    int hot = 0;
+    int chosen;
+    int k;
+
+    fresh_tile();
+    for (int cell_index = 0; cell_index < CELLS; cell_index++)
+      fill_cell(cell_index, random_below(17));
+    for (int n = 0; n < 12; n++)
+      fill_halo(random_below(25));
+    wait_network();
+    wait_idle();
+
+    for (int i = 0; i < 8; i++)
+      wanted.push_back(random_below(10));
+    refused = command_refused;
+    stop = cycle + cycles;
+    next_phase = cycle;
+    while (cycle < stop) begin
+      tick();
+      if (first_refusal < 0 && command_refused != refused)
+        first_refusal = cycle;
+
+      // ready rates from 10% to 100%
+      if (cycle >= next_phase) begin
+        for (int o = 0; o < 2; o++) begin
+          ready_mode[o] = READY_RANDOM;
+          ready_percent[o] = 10 + random_below(91);
+        end
+        hot = random_below(10);
+        next_phase = cycle + 500 + random_below(1000);
+      end
+
+      // next command to offer
+      if (command_queue.size() > 0 || command_holding)
+        continue;
+      store_outstanding(counts);
+      chosen = -1;
+      foreach (wanted[i])
+        if (chosen < 0 && counts[wanted[i]] < 4)
+          chosen = i;
+      if (chosen < 0)
+        continue;
+      k = wanted[chosen];
+      wanted.delete(chosen);
+      fourth += counts[k] == 3 ? 1 : 0;
+      if (k >= 8)
+        results.push_back(stream_halo(random_below(HALO_CELLS), k % 2));
+      else
+        results.push_back(stream_cell((random_below(32) << 2) | (k / 2), k % 2));
+      wanted.push_back(chance(50) ? hot : random_below(10));
+    end
+    ready_mode[0] = READY_ALWAYS;
+    ready_mode[1] = READY_ALWAYS;
+    wait_streams();
+    $display("consumer rule: %0d commands in %0d cycles, %0d of them the fourth outstanding of their store", results.size(), cycles,
+             fourth);
+    if (fourth < results.size() / 4)
+      fail($sformatf("bench: only %0d of %0d commands were the fourth outstanding of their store", fourth, results.size()));
+    if (command_refused != refused)
+      fail($sformatf("consumer rule: command_ready was low in %0d cycles with a command offered, first in cycle %0d",
+                     command_refused - refused, first_refusal));
+
+    // whole cells in command order
+    ended[0] = -1;
+    ended[1] = -1;
+    foreach (results[i]) begin
+      if (!results[i].done || results[i].records.size() != settled_records(results[i]) ||
+          results[i].ended_empty != (settled_records(results[i]) == 0))
+        incomplete.push_back(i);
+      if (results[i].done && results[i].first <= ended[results[i].output_index])
+        late.push_back(i);
+      ended[results[i].output_index] = results[i].ended;
+    end
+    foreach (incomplete[j]) begin
+      stream_result result = results[incomplete[j]];
+      fail($sformatf("consumer rule: %s %0d on output %0d returned %0d records%s, expected %0d", result.halo ? "halo cell" : "cell",
+                     result.cell_index, result.output_index, result.records.size(), result.done ? "" : " and has not ended",
+                     settled_records(result)));
+    end
+    foreach (late[j])
+      fail($sformatf("consumer rule: command %0d on output %0d started in cycle %0d, before the command ahead of it ended",
+                     late[j], results[late[j]].output_index, results[late[j]].first));
+    wait_idle();
+    final_check();
+  endtask
+
+  // ignored command bits
+
+  // Random traffic as in the random run, with passes, migrations and halo
+  // releases, while every command carries random reserved bits, tile commands
+  // a random bit 9 and halo commands random bits [6:4]. Odd seeds reset the
+  // tile for one to three cycles at the end of the second round.
+  task test_command_fields(int seed);
+    fresh_tile();
+    command_noise = 1;
+    random_rounds(4, seed % 2 == 1 ? 1 : -1, 1 + (seed - 1) % 3);
+    command_noise = 0;
+  endtask
+
+  // open halo cells
+
+  // halo atoms without a marker
+  task send_open_halo(int count, ref record_t atoms[$]);
+    record_t atom;
+    for (int i = 0; i < count; i++) begin
+      atom = new_halo_atom(0);
+      atoms.push_back(atom);
+      send_halo(atom);
+    end
+  endtask
+
+  task check_open_halo(stream_result result, record_t held[$], record_t late[$], string what);
+    int missing[$];
+    int extra[$];
+    foreach (held[i])
+      if (!result.holds(atom_of(held[i])))
+        missing.push_back(atom_of(held[i]));
+    foreach (late[i])
+      if (result.holds(atom_of(late[i])))
+        extra.push_back(atom_of(late[i]));
+    if (!result.done || result.records.size() != held.size() || missing.size() != 0 || extra.size() != 0)
+      fail($sformatf("%s: returned %0d atoms, expected the %0d held when the halo reader took the command (%0d missing, %0d later ones returned)",
+                     what, result.records.size(), held.size(), missing.size(), extra.size()));
+  endtask
+
+  // A stream of an open halo cell returns the atoms that the halo cell holds
+  // when the halo reader takes the command. On each output the command first
+  // waits in the halo store behind two held streams of halo cells of 20 atoms,
+  // which hold both command slots of the halo reader. Ten atoms arrive while
+  // it waits, and five more once its first transfer shows that it has been
+  // taken. A second command, for a halo cell of 12 atoms, finds the halo
+  // reader idle and is taken at once, and four atoms arrive 30 cycles after
+  // its acceptance while its output is held.
+  task test_open_halo_count();
+    stream_result ahead[$];
+    stream_result waiting;
+    stream_result taken;
+    record_t held[$];
+    record_t late[$];
+    longint refused;
+    longint start;
+    int n;
+    string what;
+
+    fresh_tile();
+    for (int o = 0; o < 2; o++) begin
+      n = 4 * o + 2;
+      fill_halo(20);
+      fill_halo(20);
+      held.delete();
+      late.delete();
+      send_open_halo(2, held);
+      wait_network();
+      wait_idle();
+
+      // the command waits in the halo store
+      what = $sformatf("open halo cell %0d on output %0d, waiting in the halo store", n, o);
+      ready_mode[o] = READY_STALL;
+      refused = command_refused;
+      ahead.delete();
+      ahead.push_back(stream_halo(n - 2, o));
+      ahead.push_back(stream_halo(n - 1, o));
+      waiting = stream_halo(n, o);
+      wait_commands();
+      expect_no_refusal(refused, what);
+      tick(20);
+      send_open_halo(10, held);
+      wait_network(1);
+      tick(20);
+      expect_register(7, 8'h40 + n, 12, $sformatf("%s, after ten more atoms", what));
+
+      // No atom arrives from the release of the output to the first
+      // transfer. The command may then be in the halo reader's second
+      // command slot, and whether it counts as taken there is left open.
+      ready_mode[o] = READY_ALWAYS;
+      start = cycle;
+      while (waiting.first < 0 && cycle - start < 2000)
+        tick();
+
+      // atoms after the command was taken
+      ready_mode[o] = READY_STALL;
+      send_open_halo(5, late);
+      send_halo(new_halo_atom(1));
+      wait_network(1);
+      tick(20);
+      ready_mode[o] = READY_ALWAYS;
+      wait_streams();
+      foreach (ahead[i])
+        if (ahead[i].records.size() != 20)
+          fail($sformatf("%s: halo cell %0d ahead of it returned %0d atoms, expected 20", what, n - 2 + i, ahead[i].records.size()));
+      check_open_halo(waiting, held, late, what);
+      wait_idle();
+
+      // the command is taken at once
+      what = $sformatf("open halo cell %0d on output %0d, taken by an idle halo reader", n + 1, o);
+      held.delete();
+      late.delete();
+      send_open_halo(12, held);
+      wait_network(1);
+      tick(20);
+      ready_mode[o] = READY_STALL;
+      taken = stream_halo(n + 1, o);
+      wait_accepted(taken);
+      tick(30);
+      send_open_halo(4, late);
+      send_halo(new_halo_atom(1));
+      wait_network(1);
+      tick(20);
+      expect_register(7, 8'h40 + n + 1, 16, $sformatf("%s, after four more atoms", what));
+      ready_mode[o] = READY_ALWAYS;
+      wait_streams();
+      check_open_halo(taken, held, late, what);
+      wait_idle();
+    end
+    final_check();
+  endtask
+
+  // release after a stream
+
+  // A release of a halo cell is accepted in the first cycle after the last
+  // transfer of another stream of it, the earliest that the release rule
+  // allows. The stream ahead of it runs on each output, and the release
+  // follows on each.
+  task test_release_after_stream();
+    stream_result ahead;
+    stream_result freeing;
+    bit [31:0] value;
+    int n;
+    string what;
+
+    fresh_tile();
+    for (n = 0; n < 4; n++)
+      fill_halo(5 + 3 * n);
+    wait_network();
+    wait_idle();
+
+    for (int o = 0; o < 2; o++)
+      for (int r = 0; r < 2; r++) begin
+        n = 2 * o + r;
+        what = $sformatf("halo cell %0d streamed on output %0d and released on output %0d", n, o, r);
+        ahead = stream_halo(n, o);
+        wait_stream(ahead);
+        freeing = stream_halo(n, r, 1);
+        wait_stream(freeing);
+        if (freeing.accepted != ahead.ended + 1)
+          fail($sformatf("bench: %s, the release was accepted in cycle %0d, not in the cycle after the last transfer in cycle %0d",
+                         what, freeing.accepted, ahead.ended));
+        if (ahead.records.size() != 5 + 3 * n || freeing.records.size() != 5 + 3 * n)
+          fail($sformatf("%s: the streams returned %0d and %0d atoms, expected %0d", what, ahead.records.size(),
+                         freeing.records.size(), 5 + 3 * n));
+      end
+
+    // the freed halo cells
+    wait_idle();
+    config_read(7, 8'h32, value);
+    if (value[19:4] != 0)
+      fail($sformatf("closed halo cells %h after the releases, expected none", value[19:4]));
+    for (n = 0; n < 4; n++)
+      expect_empty(stream_halo(n, n % 2), $sformatf("released halo cell %0d", n));
+    wait_idle();
+    final_check();
+  endtask
+
   task run_test(string name, int seed);
     case (name)
       "workload": test_workload();
@@ -2562,26 +3140,42 @@
       "halo": begin
         test_halo();
         test_halo_stores();
+        test_open_halo_count();
+        test_release_after_stream();
       end
       "reset": begin
         test_reset();
         test_store_reset();
         test_stream_credits();
+        test_ready_after_reset();
+        test_second_reset();
+        test_command_in_reset();
       end
       "registers": test_registers();
       "idle": begin
         test_idle();
         test_idle_stores();
       end
-      "random": test_random(seed);
+      "random": begin
+        test_random(seed);
+        test_consumer_rule(CONSUMER_CYCLES);
+        test_command_fields(seed);
+      end
       "busy_partition": test_busy_partition();
       "alternating_outputs": test_alternating_outputs();
       "full_stores": test_full_stores();
       "blocked_head": test_blocked_head();
       "store_reset": test_store_reset();
       "stream_credits": test_stream_credits();
+      "ready_after_reset": test_ready_after_reset();
+      "second_reset": test_second_reset();
+      "command_in_reset": test_command_in_reset();
       "halo_stores": test_halo_stores();
       "idle_stores": test_idle_stores();
+      "consumer_rule": test_consumer_rule(CONSUMER_CYCLES);
+      "command_fields": test_command_fields(seed);
+      "open_halo_count": test_open_halo_count();
+      "release_after_stream": test_release_after_stream();
       default: fail($sformatf("no test named %s", name));
     endcase
   endtask
