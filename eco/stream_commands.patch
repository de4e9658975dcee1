Release 1.1: a store of two commands for each source and output in the top's
command decoder, nine stream credits, and the bench runs for them.

diff --git a/rtl/pcc_command_decoder.v b/rtl/pcc_command_decoder.v
index 9762d00..38e0332 100644
--- a/rtl/pcc_command_decoder.v
+++ b/rtl/pcc_command_decoder.v
@@ -19,25 +19,33 @@ module pcc_command_decoder (
 );
 
   // command fields: [6:0] cell, [7] output, [8] halo, [9] release
+  // sources 0 to 3 are the partitions and source 4 the halo reader
   reg        head_valid;
   reg  [9:0] head;
   reg        skid_valid;
   reg  [9:0] skid;
-  reg        priority_output;
-  wire [1:0] parked_valid;
   wire [1:0] order_full;
-  wire [1:0] candidate_valid;
-  wire [1:0] candidate_ready;
-  wire [1:0] candidate_halo;
-  wire [1:0] credit_ok;
-  wire [1:0] issue;
-  wire [15:0] candidate;
-  wire [5:0] candidate_source;
-  wire [7:0] partition_credit_ok;
+  wire [9:0] store_full;
+  wire [9:0] store_empty;
+  wire [9:0] ready;
+  wire [9:0] issue;
+  wire [49:0] entry;
+  wire [9:0] credit_ok;
+
+  wire       head_output = head[7];
+  wire [2:0] head_source = head[8] ? 3'd4 : {1'b0, head[1:0]};
+  wire [3:0] head_store = {head_source, head_output};
+  wire [4:0] head_entry = head[8] ? {head[9], head[3:0]} : head[6:2];
+  wire       head_open = head_valid && !order_full[head_output];
+
+  // the head goes straight out when its store is empty and it wins the
+  // source, and waits in the store otherwise
+  wire head_issue = head_open && store_empty[head_store] && issue[head_store];
+  wire head_waits = head_open && !head_issue && !store_full[head_store];
+  wire head_leaves = head_issue || head_waits;
 
   // command register with skid
   wire accept = command_valid && command_ready;
-  wire head_leaves = head_valid && !parked_valid[head[7]];
   wire head_free = !head_valid || head_leaves;
   wire skid_next = skid_valid ? !head_free : (accept && !head_free);
 
@@ -61,51 +69,89 @@ module pcc_command_decoder (
     end
   end
 
-  // a command that cannot issue is parked, so commands for the other output go on
-  genvar o;
+  // command stores, one for each source and output
+  // store k serves source k/2 and output k%2
+  genvar k;
   generate
-    for (o = 0; o < 2; o = o + 1) begin : g_output
-      localparam [0:0] SIDE = o;
-      reg       parked_here;
-      reg [8:0] parked;
-      reg [1:0] halo_credits;
-      wire      from_head = head_valid && (head[7] == SIDE);
-      wire [8:0] command = parked_here ? parked : {head[9:8], head[6:0]};
+    for (k = 0; k < 10; k = k + 1) begin : g_store
+      reg  [1:0] count;
+      reg  [4:0] first;
+      reg  [4:0] second;
+      wire       push = head_waits && (head_store == k);
+      wire       pop = issue[k] && (count != 2'd0);
+      wire [1:0] slot = count - {1'b0, pop};
 
-      assign parked_valid[o] = parked_here;
-      assign candidate[o*8 +: 8] = {command[8], command[6:0]};
-      assign candidate_halo[o] = command[7];
-      assign candidate_valid[o] = parked_here || from_head;
-      assign candidate_source[o*3 +: 3] = command[7] ? 3'd4 : {1'b0, command[1:0]};
-      assign credit_ok[o] = command[7] ? (halo_credits != 2'd0) : partition_credit_ok[{command[1:0], SIDE}];
-      assign candidate_ready[o] = candidate_valid[o] && credit_ok[o] && !order_full[o];
+      always @(posedge clk) begin
+        if (!reset_n) begin
+          count <= 2'd0;
+          first <= 5'd0;
+          second <= 5'd0;
+        end else begin
+          count <= count + {1'b0, push} - {1'b0, pop};
+          if (pop) begin
+            first <= second;
+          end
+          if (push && slot == 2'd0) begin
+            first <= head_entry;
+          end
+          if (push && slot == 2'd1) begin
+            second <= head_entry;
+          end
+        end
+      end
+
+      assign store_empty[k] = (count == 2'd0);
+      assign store_full[k] = (count == 2'd2);
+      assign entry[k*5 +: 5] = store_empty[k] ? head_entry : first;
+      assign ready[k] = credit_ok[k] && (!store_empty[k] || (head_open && head_store == k));
+    end
+  endgenerate
+
+  // both outputs of one source take turns
+  genvar s;
+  generate
+    for (s = 0; s < 5; s = s + 1) begin : g_source
+      reg  priority_output;
+      wire conflict = ready[s*2] && ready[s*2+1];
+
+      assign issue[s*2] = ready[s*2] && !(conflict && priority_output);
+      assign issue[s*2+1] = ready[s*2+1] && !(conflict && !priority_output);
 
       always @(posedge clk) begin
         if (!reset_n) begin
-          parked_here <= 1'b0;
-          parked <= 9'd0;
-        end else if (parked_here) begin
-          parked_here <= !issue[o];
-        end else if (from_head && !issue[o]) begin
-          parked_here <= 1'b1;
-          parked <= {head[9:8], head[6:0]};
+          priority_output <= 1'b0;
+        end else if (conflict) begin
+          priority_output <= !priority_output;
         end
       end
+    end
+  endgenerate
+
+  // cell order of each output, kept from the command input
+  genvar o;
+  generate
+    for (o = 0; o < 2; o = o + 1) begin : g_output
+      reg [1:0] halo_credits;
+      wire      halo_issue = issue[8+o];
+
+      assign credit_ok[8+o] = (halo_credits != 2'd0);
 
       // halo reader command slots
       always @(posedge clk) begin
         if (!reset_n) begin
           halo_credits <= 2'd2;
         end else begin
-          halo_credits <= halo_credits + {1'b0, halo_command_credit[o]} - {1'b0, issue[o] && command[7]};
+          halo_credits <= halo_credits + {1'b0, halo_command_credit[o]} - {1'b0, halo_issue};
         end
       end
 
-      pcc_order_queue u_order (
+      pcc_order_queue #(
+        .DEPTH (32)
+      ) u_order (
         .clk         (clk),
         .reset_n     (reset_n),
-        .push        (issue[o]),
-        .push_source (candidate_source[o*3 +: 3]),
+        .push        (head_leaves && head_output == o),
+        .push_source (head_source),
         .advance     (advance[o]),
         .select      (source_select[o*5 +: 5]),
         .full        (order_full[o])
@@ -113,27 +159,12 @@ module pcc_command_decoder (
     end
   endgenerate
 
-  // both outputs for one source take turns
-  wire conflict = (&candidate_ready) && (candidate_source[2:0] == candidate_source[5:3]);
-
-  assign issue[0] = candidate_ready[0] && !(conflict && priority_output);
-  assign issue[1] = candidate_ready[1] && !(conflict && !priority_output);
-
-  always @(posedge clk) begin
-    if (!reset_n) begin
-      priority_output <= 1'b0;
-    end else if (conflict) begin
-      priority_output <= !priority_output;
-    end
-  end
-
   // spine decode registers and command credits
   genvar p;
   generate
     for (p = 0; p < 4; p = p + 1) begin : g_partition
-      localparam [1:0] INDEX = p;
-      wire issue0 = issue[0] && !candidate_halo[0] && (candidate[1:0] == INDEX);
-      wire issue1 = issue[1] && !candidate_halo[1] && (candidate[9:8] == INDEX);
+      wire      issue0 = issue[p*2];
+      wire      issue1 = issue[p*2+1];
       reg       command_valid_q;
       reg       command_output_q;
       reg [4:0] command_cell_q;
@@ -144,8 +175,8 @@ module pcc_command_decoder (
       assign partition_command_valid[p] = command_valid_q;
       assign partition_command_output[p] = command_output_q;
       assign partition_command_cell[p*5 +: 5] = command_cell_q;
-      assign partition_credit_ok[p*2] = (credits0 != 2'd0) || credit_q[0];
-      assign partition_credit_ok[p*2+1] = (credits1 != 2'd0) || credit_q[1];
+      assign credit_ok[p*2] = (credits0 != 2'd0) || credit_q[0];
+      assign credit_ok[p*2+1] = (credits1 != 2'd0) || credit_q[1];
 
       always @(posedge clk) begin
         if (!reset_n) begin
@@ -158,7 +189,7 @@ module pcc_command_decoder (
         end else begin
           command_valid_q <= issue0 || issue1;
           command_output_q <= issue1;
-          command_cell_q <= issue1 ? candidate[14:10] : candidate[6:2];
+          command_cell_q <= issue1 ? entry[(p*2+1)*5 +: 5] : entry[p*2*5 +: 5];
           credit_q <= partition_command_credit[p*2 +: 2];
           credits0 <= credits0 + {1'b0, credit_q[0]} - {1'b0, issue0};
           credits1 <= credits1 + {1'b0, credit_q[1]} - {1'b0, issue1};
@@ -167,7 +198,8 @@ module pcc_command_decoder (
     end
   endgenerate
 
-  wire [1:0] to_halo = issue & candidate_halo;
+  wire [1:0] to_halo = issue[9:8];
+  wire [4:0] halo_entry = to_halo[1] ? entry[45 +: 5] : entry[40 +: 5];
 
   always @(posedge clk) begin
     if (!reset_n) begin
@@ -178,8 +210,8 @@ module pcc_command_decoder (
     end else begin
       halo_command_valid <= |to_halo;
       halo_command_output <= to_halo[1];
-      halo_command_cell <= to_halo[1] ? candidate[11:8] : candidate[3:0];
-      halo_command_release <= to_halo[1] ? candidate[15] : candidate[7];
+      halo_command_cell <= halo_entry[3:0];
+      halo_command_release <= halo_entry[4];
     end
   end
 
diff --git a/rtl/pcc_order_queue.v b/rtl/pcc_order_queue.v
index 26242ba..b4e16c7 100644
--- a/rtl/pcc_order_queue.v
+++ b/rtl/pcc_order_queue.v
@@ -1,4 +1,6 @@
-module pcc_order_queue (
+module pcc_order_queue #(
+  parameter DEPTH = 16
+) (
   input  wire       clk,
   input  wire       reset_n,
   input  wire       push,
@@ -8,32 +10,34 @@ module pcc_order_queue (
   output wire       full
 );
 
-  reg [2:0] entry [0:15];
-  reg [3:0] write_pointer;
-  reg [3:0] read_pointer;
-  reg [4:0] count;
+  localparam WIDTH = $clog2(DEPTH);
+
+  reg [2:0]       entry [0:DEPTH-1];
+  reg [WIDTH-1:0] write_pointer;
+  reg [WIDTH-1:0] read_pointer;
+  reg [WIDTH:0]   count;
 
   wire head_valid = |select;
-  wire waiting = (count != 5'd0);
+  wire waiting = (count != 0);
   wire entry_push = push && head_valid && (waiting || !advance);
   wire entry_pop = advance && waiting;
 
-  assign full = (count == 5'd16);
+  assign full = (count == DEPTH);
 
   // cells behind the one in progress
   always @(posedge clk) begin
     if (!reset_n) begin
-      write_pointer <= 4'd0;
-      read_pointer <= 4'd0;
-      count <= 5'd0;
+      write_pointer <= 0;
+      read_pointer <= 0;
+      count <= 0;
     end else begin
       if (entry_push) begin
-        write_pointer <= write_pointer + 4'd1;
+        write_pointer <= write_pointer + 1'b1;
       end
       if (entry_pop) begin
-        read_pointer <= read_pointer + 4'd1;
+        read_pointer <= read_pointer + 1'b1;
       end
-      count <= count + {4'd0, entry_push} - {4'd0, entry_pop};
+      count <= count + entry_push - entry_pop;
     end
   end
 
diff --git a/rtl/pcc_stream_merge.v b/rtl/pcc_stream_merge.v
index 0fc258f..27ba5d7 100644
--- a/rtl/pcc_stream_merge.v
+++ b/rtl/pcc_stream_merge.v
@@ -50,7 +50,7 @@ module pcc_stream_merge (
 
         pcc_stream_buffer #(
           .WIDTH (135),
-          .DEPTH (8)
+          .DEPTH (9)
         ) u_buffer (
           .clk       (clk),
           .reset_n   (reset_n),
@@ -66,13 +66,17 @@ module pcc_stream_merge (
         assign head_valid[p] = !buffer_empty;
 
         // stream credits
+        // a pop returns its credit in the next cycle, and the ninth entry
+        // covers a refill that holds the bank just as the credits come back
+        wire returning = run && (owed != 4'd0 || pop[p]);
+
         always @(posedge clk) begin
           if (!reset_n) begin
-            owed <= 4'd8;
+            owed <= 4'd9;
             credit <= 1'b0;
           end else begin
-            owed <= owed + {3'd0, pop[p]} - {3'd0, run && owed != 4'd0};
-            credit <= run && owed != 4'd0;
+            owed <= owed + {3'd0, pop[p]} - {3'd0, returning};
+            credit <= returning;
           end
         end
 
diff --git a/tb/pcc_tb.sv b/tb/pcc_tb.sv
index 3c7ba2d..eaca9e1 100644
--- a/tb/pcc_tb.sv
+++ b/tb/pcc_tb.sv
@@ -161,6 +161,10 @@ class pcc_bench;
   stream_result command_held;
   bit command_holding = 0;
   stream_result active[2][$];
+  longint command_refused = 0;
+  bit command_ready_seen = 0;
+  longint command_ready_fell = -1;
+  longint command_ready_rose = -1;
 
   // writeback port
   writeback_t writeback_queue[$];
@@ -498,6 +502,7 @@ class pcc_bench;
     clear_lanes();
     command_queue.delete();
     command_holding = 0;
+    command_ready_seen = 0;
     writeback_queue.delete();
     writeback_holding = 0;
     router_started = 0;
@@ -745,6 +750,14 @@ class pcc_bench;
     end
   endfunction
 
+  function void monitor_command_ready();
+    if (pins.command_ready && !command_ready_seen)
+      command_ready_rose = cycle;
+    if (!pins.command_ready && command_ready_seen)
+      command_ready_fell = cycle;
+    command_ready_seen = pins.command_ready;
+  endfunction
+
   function bit answered_read(packet_t packet);
     return packet.kind == 2'd2 && packet.data[43] && packet.data[42:40] inside {3'd0, 3'd1, 3'd2, 3'd3, 3'd7};
   endfunction
@@ -789,8 +802,10 @@ class pcc_bench;
       return;
     pins.command_valid = 1;
     pins.command_data = command_held.command;
-    if (!pins.command_ready || outputs_held)
+    if (!pins.command_ready || outputs_held) begin
+      command_refused++;
       return;
+    end
     model.note_command(cycle, command_held.command);
     command_held.accepted = cycle;
     if (command_held.want_pass && !command_held.halo && pass_allowed(command_held.cell_index)) begin
@@ -899,6 +914,7 @@ class pcc_bench;
     monitor_network_out();
     drive_streams();
     monitor_idle();
+    monitor_command_ready();
     drive_network_in();
     drive_command();
     drive_writeback();
diff --git a/tb/pcc_tests.svh b/tb/pcc_tests.svh
index f82745a..75301dd 100644
--- a/tb/pcc_tests.svh
+++ b/tb/pcc_tests.svh
@@ -348,11 +348,11 @@
   endfunction
 
   // Output o takes two records of a cell of 24 and is then held. The stream
-  // has returned the top record, and its eight stream credits and the top's
-  // output registers keep its reads in the upper half of the cell. A pass on
-  // the other output vacates slot 2. The held stream must not return that
-  // record, and the refill of slot 2 must wait until the stream has passed
-  // it. Each output runs this twice in a row, once in each stream register.
+  // has returned the top record, and its nine stream credits and the top's
+  // output registers keep its reads well above slot 2. A pass on the other
+  // output vacates slot 2. The held stream must not return that record, and
+  // the refill of slot 2 must wait until the stream has passed it. Each
+  // output runs this twice in a row, once in each stream register.
   task held_stream_meets_vacate(int partition, int output_index);
     int c = (5 << 4) | (1 << 2) | partition;
     stream_result held;
@@ -1910,6 +1910,551 @@
     final_check();
   endtask
 
+  // command stores
+
+  function int cell_in(int partition, int bank, int row);
+    return (row << 4) | (bank << 2) | partition;
+  endfunction
+
+  // a mix of partitions and outputs, each pair once in every eight commands
+  function int mixed_partition(int i);
+    return (((i & 7) >> 1) * (2 * (i >> 3) + 1) + (i >> 3)) % 4;
+  endfunction
+
+  function int mixed_output(int i);
+    return ((i & 7) ^ ((i & 7) >> 1) ^ (i >> 3)) & 1;
+  endfunction
+
+  // an empty cache, both outputs taking every transfer
+  task fresh_tile();
+    integrator_mode = INTEGRATOR_NONE;
+    ready_mode[0] = READY_ALWAYS;
+    ready_mode[1] = READY_ALWAYS;
+    router_hold = 0;
+    router_percent = 100;
+    writeback_gap_percent = 0;
+    reset_tile(10);
+    wait_credits();
+  endtask
+
+  task fill_halo(int count);
+    for (int i = 0; i < count; i++)
+      send_halo(new_halo_atom(0));
+    send_halo(new_halo_atom(1));
+  endtask
+
+  task wait_commands(int limit = 2000);
+    longint start = cycle;
+    while (command_queue.size() > 0 || command_holding) begin
+      tick();
+      if (cycle - start > limit) begin
+        fail($sformatf("%0d stream commands were not accepted within %0d cycles", command_queue.size() + command_holding, limit));
+        finish_run();
+      end
+    end
+  endtask
+
+  task expect_no_refusal(longint refused, string what);
+    if (command_refused != refused)
+      fail($sformatf("%s: command_ready was low for %0d cycles with a command offered, with no store full", what,
+                     command_refused - refused));
+  endtask
+
+  // whole cells, each output in command order
+  task check_cells_in_order(stream_result results[$], string what);
+    foreach (results[i]) begin
+      if (!results[i].done)
+        fail($sformatf("%s: command %0d on output %0d has not ended", what, i, results[i].output_index));
+      else if (!results[i].halo && results[i].records.size() != model.population[results[i].cell_index])
+        fail($sformatf("%s: cell %0d returned %0d records, expected %0d", what, results[i].cell_index, results[i].records.size(),
+                       model.population[results[i].cell_index]));
+      for (int j = 0; j < i; j++)
+        if (results[j].output_index == results[i].output_index && results[j].ended >= results[i].first)
+          fail($sformatf("%s: command %0d on output %0d started in cycle %0d, before command %0d ended in cycle %0d", what, i,
+                         results[i].output_index, results[i].first, j, results[j].ended));
+    end
+  endtask
+
+  // a blocked command register with the skid full
+  task check_blocked_head(stream_result head, stream_result behind, stream_result outside, string what);
+    if (head.accepted < 0 || behind.accepted != head.accepted + 1)
+      fail($sformatf("%s: the blocked command and the one behind it were accepted in cycles %0d and %0d, expected one a cycle", what,
+                     head.accepted, behind.accepted));
+    else if (command_ready_fell != behind.accepted + 1 || command_ready_seen)
+      fail($sformatf("%s: command_ready fell in cycle %0d and is now %b, expected low from cycle %0d, after the skid filled", what,
+                     command_ready_fell, command_ready_seen, behind.accepted + 1));
+    if (outside.accepted >= 0)
+      fail($sformatf("%s: a command was accepted in cycle %0d past the blocked command register", what, outside.accepted));
+    if (behind.first >= 0)
+      fail($sformatf("%s: the command in the skid started its stream in cycle %0d, past the blocked command register", what,
+                     behind.first));
+  endtask
+
+  // Partition 0's third and fourth cells on output 0 wait in its store. The
+  // commands behind them, for other partitions and for output 1, are taken
+  // one a cycle and issued at once.
+  task test_busy_partition();
+    stream_result busy[$];
+    stream_result later[$];
+    stream_result passing[$];
+    stream_result results[$];
+    longint refused;
+
+    fresh_tile();
+    for (int k = 0; k < 4; k++) begin
+      fill_cell(cell_in(0, k, 6), 28);
+      fill_cell(cell_in(k, (k + 2) % 4, 7), 8);
+    end
+    for (int p = 1; p < 4; p++)
+      fill_cell(cell_in(p, p - 1, 6), 8);
+    wait_network();
+    wait_idle();
+
+    refused = command_refused;
+    for (int k = 0; k < 4; k++)
+      busy.push_back(stream_cell(cell_in(0, k, 6), 0));
+    for (int p = 0; p < 4; p++) begin
+      passing.push_back(stream_cell(cell_in(p, (p + 2) % 4, 7), 1));
+      if (p > 0)
+        later.push_back(stream_cell(cell_in(p, p - 1, 6), 0));
+    end
+    wait_streams();
+    expect_no_refusal(refused, "four commands of output 0 in partition 0");
+
+    foreach (busy[i])
+      results.push_back(busy[i]);
+    foreach (later[i])
+      results.push_back(later[i]);
+    foreach (passing[i])
+      results.push_back(passing[i]);
+    check_cells_in_order(results, "partition 0 busy on output 0");
+    if (passing[0].first - passing[0].accepted > LATENCY_LIMIT)
+      fail($sformatf("output 1 gave its first transfer %0d cycles after acceptance, with partition 0 busy on output 0",
+                     passing[0].first - passing[0].accepted));
+    foreach (passing[i])
+      if (passing[i].first >= busy[2].first)
+        fail($sformatf("cell %0d on output 1 started in cycle %0d, not before partition 0's third cell on output 0 in cycle %0d",
+                       passing[i].cell_index, passing[i].first, busy[2].first));
+    for (int i = 0; i < 3; i++) begin
+      check_back_to_back(busy[i], busy[i + 1], "partition 0 with two cells in its store");
+      check_back_to_back(passing[i], passing[i + 1], "output 1 past partition 0's store");
+    end
+    check_back_to_back(busy[3], later[0], "output 0 after partition 0's store");
+    check_back_to_back(later[0], later[1], "output 0 after partition 0's store");
+    check_back_to_back(later[1], later[2], "output 0 after partition 0's store");
+    wait_idle();
+    final_check();
+  endtask
+
+  // Every store of both outputs holds two commands while the outputs are
+  // held, then output 0 alone. Each output still returns whole cells in
+  // command order.
+  task test_full_stores();
+    stream_result results[$];
+    longint refused;
+
+    fresh_tile();
+    for (int p = 0; p < 4; p++)
+      for (int o = 0; o < 2; o++)
+        for (int k = 0; k < 4; k++)
+          fill_cell(cell_in(p, k, o), k < 2 ? 16 : random_below(13));
+    wait_network();
+    wait_idle();
+
+    for (int round = 0; round < 2; round++) begin
+      ready_mode[0] = READY_STALL;
+      ready_mode[1] = round == 0 ? READY_STALL : READY_ALWAYS;
+      refused = command_refused;
+      results.delete();
+      for (int i = 0; i < 32; i++)
+        results.push_back(stream_cell(cell_in(mixed_partition(i), i >> 3, mixed_output(i)), mixed_output(i)));
+      wait_commands();
+      tick(50);
+      expect_no_refusal(refused, $sformatf("four commands of each output in each partition, round %0d", round));
+
+      ready_mode[0] = READY_RANDOM;
+      ready_percent[0] = 60;
+      if (round == 0) begin
+        ready_mode[1] = READY_RANDOM;
+        ready_percent[1] = 75;
+      end
+      wait_streams();
+      ready_mode[0] = READY_ALWAYS;
+      ready_mode[1] = READY_ALWAYS;
+      check_cells_in_order(results, $sformatf("every store full, round %0d", round));
+      wait_idle();
+    end
+    final_check();
+  endtask
+
+  // A fifth command of output 0 in partition 0 finds its store full and
+  // stays in the command register, and the next command fills the skid. A
+  // full order queue, one cell in progress and 32 behind it, does the same
+  // with an empty store.
+  task test_blocked_head();
+    stream_result held[$];
+    stream_result singles[$];
+    stream_result results[$];
+    stream_result behind;
+    stream_result outside;
+    longint refused;
+    longint resumed;
+
+    fresh_tile();
+    for (int k = 0; k < 4; k++)
+      fill_cell(cell_in(0, k, 2), 20);
+    fill_cell(cell_in(0, 0, 3), 20);
+    fill_cell(cell_in(1, 1, 2), 6);
+    fill_cell(cell_in(2, 2, 2), 6);
+    fill_cell(cell_in(0, 1, 5), 24);
+    for (int i = 0; i < 33; i++)
+      fill_cell(cell_in(1 + i % 3, (i / 3) % 4, 4 + i / 12), 1);
+    wait_network();
+    wait_idle();
+
+    // a full store
+    ready_mode[0] = READY_STALL;
+    refused = command_refused;
+    for (int k = 0; k < 4; k++)
+      held.push_back(stream_cell(cell_in(0, k, 2), 0));
+    wait_commands();
+    tick(30);
+    expect_no_refusal(refused, "four commands of output 0 in partition 0");
+    held.push_back(stream_cell(cell_in(0, 0, 3), 0));
+    behind = stream_cell(cell_in(1, 1, 2), 1);
+    outside = stream_cell(cell_in(2, 2, 2), 1);
+    tick(100);
+    check_blocked_head(held[4], behind, outside, "a fifth command of output 0 in partition 0");
+    resumed = cycle;
+    ready_mode[0] = READY_ALWAYS;
+    wait_streams();
+    if (command_ready_rose <= resumed || outside.accepted > held[1].ended)
+      fail($sformatf("command_ready rose in cycle %0d and took the next command in cycle %0d, expected between cycles %0d and %0d",
+                     command_ready_rose, outside.accepted, resumed, held[1].ended));
+    if (behind.first <= resumed)
+      fail($sformatf("the command in the skid started in cycle %0d, before output 0 ran in cycle %0d", behind.first, resumed));
+    held.push_back(behind);
+    held.push_back(outside);
+    check_cells_in_order(held, "a fifth command of output 0 in partition 0");
+    wait_idle();
+
+    // a full order queue
+    ready_mode[0] = READY_STALL;
+    refused = command_refused;
+    results.push_back(stream_cell(cell_in(0, 1, 5), 0));
+    for (int i = 0; i < 33; i++) begin
+      singles.push_back(stream_cell(cell_in(1 + i % 3, (i / 3) % 4, 4 + i / 12), 0));
+      if (i < 32)
+        tick(12);
+    end
+    behind = stream_cell(cell_in(1, 1, 2), 1);
+    outside = stream_cell(cell_in(2, 2, 2), 1);
+    wait_accepted(behind);
+    expect_no_refusal(refused, "34 cells of output 0");
+    tick(100);
+    check_blocked_head(singles[32], behind, outside, "a 34th cell of output 0");
+    ready_mode[0] = READY_ALWAYS;
+    wait_streams();
+    foreach (singles[i])
+      results.push_back(singles[i]);
+    results.push_back(behind);
+    results.push_back(outside);
+    check_cells_in_order(results, "a 34th cell of output 0");
+    wait_idle();
+    final_check();
+  endtask
+
+  // Output 0 runs again with a command of partition 0 waiting in its store,
+  // and a command of partition 0 for output 1 reaches the command register
+  // at each offset after. At one offset both are ready in the same cycle and
+  // the one that loses its turn starts a cycle late. The outputs take turns,
+  // so two rounds at one offset must not both delay output 1.
+  task test_alternating_outputs();
+    int latencies[$];
+    int fastest;
+    int delayed = 0;
+    stream_result probe;
+
+    fresh_tile();
+    for (int k = 0; k < 3; k++)
+      fill_cell(cell_in(0, k, 2), 20);
+    fill_cell(cell_in(0, 3, 2), 4);
+    wait_network();
+    wait_idle();
+
+    for (int offset = 0; offset < 40; offset++)
+      for (int round = 0; round < 2; round++) begin
+        ready_mode[0] = READY_STALL;
+        for (int k = 0; k < 3; k++)
+          void'(stream_cell(cell_in(0, k, 2), 0));
+        wait_commands();
+        tick(40);
+        ready_mode[0] = READY_ALWAYS;
+        tick(offset);
+        probe = stream_cell(cell_in(0, 3, 2), 1);
+        wait_streams();
+        latencies.push_back(int'(probe.first - probe.accepted));
+        wait_idle();
+      end
+    fastest = latencies[0];
+    foreach (latencies[i])
+      if (latencies[i] < fastest)
+        fastest = latencies[i];
+    foreach (latencies[i])
+      if (latencies[i] > fastest)
+        delayed++;
+    if (delayed == 0)
+      fail("bench: no offset brought the commands of both outputs of partition 0 together");
+    for (int offset = 0; offset < 40; offset++)
+      if (latencies[2 * offset] > fastest && latencies[2 * offset + 1] > fastest)
+        fail($sformatf("output 1 lost its turn in partition 0 to output 0 in two rounds in a row, %0d cycles after output 0 ran",
+                       offset));
+    final_check();
+  endtask
+
+  task fill_for_stores();
+    for (int p = 0; p < 4; p++)
+      for (int o = 0; o < 2; o++)
+        for (int k = 0; k < 4; k++)
+          fill_cell(cell_in(p, k, 4 + o), 16);
+    for (int n = 0; n < 8; n++)
+      fill_halo(6);
+    wait_network();
+    wait_idle();
+  endtask
+
+  // four cells of each partition and halo cells on both held outputs
+  task load_every_store(ref stream_result results[$]);
+    longint refused = command_refused;
+    ready_mode[0] = READY_STALL;
+    ready_mode[1] = READY_STALL;
+    results.delete();
+    for (int k = 0; k < 4; k++) begin
+      for (int p = 0; p < 4; p++)
+        for (int o = 0; o < 2; o++)
+          results.push_back(stream_cell(cell_in(p, k, 4 + o), o));
+      results.push_back(stream_halo(2 * k, 0));
+      results.push_back(stream_halo(2 * k + 1, 1));
+    end
+    wait_commands();
+    tick(30);
+    expect_no_refusal(refused, "four commands in each store");
+  endtask
+
+  // rst_n falls with commands in every store, for ten cycles and then for
+  // one. Nothing may come out after it, and the stores must work from empty.
+  task test_store_reset();
+    stream_result results[$];
+    stream_result fast[2][$];
+
+    for (int round = 0; round < 2; round++) begin
+      fresh_tile();
+      fill_for_stores();
+      load_every_store(results);
+      reset_request = 1;
+      tick(round == 0 ? 10 : 1);
+      ready_mode[0] = READY_ALWAYS;
+      ready_mode[1] = READY_ALWAYS;
+      reset_request = 0;
+      wait_credits();
+
+      // no stream after the reset
+      tick(200);
+      if (!command_ready_seen || command_ready_rose <= released_cycle)
+        fail($sformatf("command_ready is %b after the reset that ended in cycle %0d (last rose in cycle %0d)", command_ready_seen,
+                       released_cycle, command_ready_rose));
+
+      // four cells of one partition on each output at full rate
+      fill_for_stores();
+      for (int k = 0; k < 4; k++) begin
+        fast[0].push_back(stream_cell(cell_in(0, k, 4), 0));
+        fast[1].push_back(stream_cell(cell_in(3, k, 5), 1));
+      end
+      wait_streams();
+      for (int o = 0; o < 2; o++) begin
+        if (fast[o][0].first - fast[o][0].accepted > LATENCY_LIMIT)
+          fail($sformatf("output %0d gave its first transfer after a reset %0d cycles after acceptance", o,
+                         fast[o][0].first - fast[o][0].accepted));
+        for (int k = 0; k < 3; k++)
+          check_back_to_back(fast[o][k], fast[o][k + 1], $sformatf("output %0d after a reset", o));
+        fast[o].delete();
+      end
+      wait_idle();
+
+      // every store again
+      load_every_store(results);
+      ready_mode[0] = READY_ALWAYS;
+      ready_mode[1] = READY_ALWAYS;
+      wait_streams();
+      check_cells_in_order(results, "every store full after a reset");
+      wait_idle();
+    end
+    final_check();
+  endtask
+
+  // Output o is held on another partition's cell, so the cell queued behind
+  // it is read only as far as its nine stream credits allow. A pass then
+  // vacates its ninth and tenth records: the ninth was read before the
+  // vacate and must come out, the tenth must not.
+  task test_stream_credits();
+    int c;
+    int ahead;
+    int move;
+    int ninth;
+    int tenth;
+    stream_result held;
+    stream_result pass;
+
+    fresh_tile();
+    for (int p = 0; p < 4; p++)
+      for (int o = 0; o < 2; o++) begin
+        c = cell_in(p, 1, 6);
+        ahead = cell_in((p + 1) % 4, 2, 6);
+        top_up(c, 24);
+        top_up(ahead, 24);
+        wait_network();
+        config_write(p, 8'h20, 0);
+        wait_idle();
+
+        ready_mode[o] = READY_STALL;
+        void'(stream_cell(ahead, o));
+        held = stream_cell(c, o);
+        wait_accepted(held);
+        tick(60);
+        pass = stream_cell(c, 1 - o, 1);
+        need_pass(pass);
+        move = pick_move(c, -1, 1);
+        if (!packed_from_zero(pass) || pass.records.size() != 24 || move < 0) begin
+          fail($sformatf("bench: cell %0d does not hold slots 23 to 0 without holes, or has no room around it", c));
+          ready_mode[o] = READY_ALWAYS;
+          return;
+        end
+        ninth = atom_of(pass.records[8]);
+        tenth = atom_of(pass.records[9]);
+        move_record(c, 15, pass.records[8], pass.pass, move);
+        move_record(c, 14, pass.records[9], pass.pass, move);
+        wait_writebacks();
+        wait_cache_idle();
+
+        ready_mode[o] = READY_ALWAYS;
+        wait_stream(held);
+        if (!held.holds(ninth))
+          fail($sformatf("cell %0d of partition %0d held behind another on output %0d did not return slot 15, read before it was vacated",
+                         c, p, o));
+        if (held.holds(tenth))
+          fail($sformatf("cell %0d of partition %0d held behind another on output %0d returned slot 14, vacated before its read",
+                         c, p, o));
+        config_write(p, 8'h20, 1);
+        wait_idle();
+      end
+    final_check();
+  endtask
+
+  // Four halo commands on each output, some with release, so that two wait
+  // in each halo store among tile cells. Every halo cell is closed, and the
+  // next one waits for halo cell 0, which a stored command releases.
+  task test_halo_stores();
+    stream_result results[$];
+    stream_result after[$];
+    stream_result passing;
+    bit [31:0] value;
+    int expected[8] = '{2, 0, 6, 7, 0, 0, 0, 11};
+    longint refused;
+
+    fresh_tile();
+    for (int p = 0; p < 4; p++)
+      fill_cell(cell_in(p, 1, 3), 10);
+    for (int n = 0; n < HALO_CELLS; n++)
+      fill_halo(4 + n);
+    wait_network();
+    wait_idle();
+    fill_halo(2);
+    wait_network();
+
+    refused = command_refused;
+    results.push_back(stream_halo(3, 0));
+    passing = stream_cell(cell_in(2, 1, 3), 1);
+    results.push_back(passing);
+    results.push_back(stream_halo(5, 0, 1));
+    results.push_back(stream_halo(1, 1, 1));
+    results.push_back(stream_halo(0, 0, 1));
+    results.push_back(stream_halo(2, 1));
+    results.push_back(stream_cell(cell_in(0, 1, 3), 0));
+    results.push_back(stream_halo(7, 0));
+    results.push_back(stream_halo(4, 1, 1));
+    results.push_back(stream_cell(cell_in(1, 1, 3), 1));
+    results.push_back(stream_halo(6, 1, 1));
+    results.push_back(stream_cell(cell_in(3, 1, 3), 0));
+    wait_streams();
+    expect_no_refusal(refused, "four halo commands on each output");
+    check_cells_in_order(results, "halo cells in the stores");
+    if (passing.first - passing.accepted > LATENCY_LIMIT)
+      fail($sformatf("the tile cell on output 1 gave its first transfer %0d cycles after acceptance, with halo cells on output 0",
+                     passing.first - passing.accepted));
+    if (passing.first >= results[4].first)
+      fail($sformatf("the tile cell on output 1 started in cycle %0d, not before the third halo cell of output 0 in cycle %0d",
+                     passing.first, results[4].first));
+
+    // the released halo cells
+    wait_network();
+    wait_idle();
+    config_read(7, 8'h32, value);
+    if (value[19:4] != 16'hFF8D)
+      fail($sformatf("closed halo cells %h after the releases, expected ff8d", value[19:4]));
+    for (int n = 0; n < 8; n++)
+      after.push_back(stream_halo(n, n % 2));
+    wait_streams();
+    foreach (after[n])
+      if (after[n].records.size() != expected[n] || (expected[n] == 0 && !after[n].ended_empty))
+        fail($sformatf("halo cell %0d returned %0d records after the releases, expected %0d", n, after[n].records.size(),
+                       expected[n]));
+    wait_idle();
+    final_check();
+  endtask
+
+  // cache_idle stays high with commands waiting in the stores, and falls and
+  // rises again for writebacks and atoms that arrive meanwhile.
+  task test_idle_stores();
+    stream_result waiting[$];
+    stream_result pass;
+    longint idle_from;
+
+    fresh_tile();
+    for (int p = 0; p < 4; p++)
+      for (int k = 0; k < 4; k++)
+        fill_cell(cell_in(p, k, 1), 20);
+    fill_cell(cell_in(1, 2, 6), 8);
+    wait_network();
+    wait_idle();
+    pass = stream_cell(cell_in(1, 2, 6), 1, 1);
+    need_pass(pass);
+    wait_idle();
+
+    ready_mode[0] = READY_STALL;
+    idle_from = idle_since;
+    for (int k = 0; k < 4; k++)
+      for (int p = 0; p < 4; p++)
+        waiting.push_back(stream_cell(cell_in(p, k, 1), 0));
+    wait_commands();
+    tick(100);
+    if (idle_since < 0 || idle_since > idle_from)
+      fail($sformatf("cache_idle fell after cycle %0d while stream commands waited, with no writeback or packet in flight", idle_from));
+
+    // writebacks and atoms while the commands wait
+    foreach (pass.records[i])
+      move_record(pass.cell_index, int'(pass.slots[i]), pass.records[i], pass.pass, i == 1 ? move_code(0, 0, 1) : STAY);
+    for (int i = 0; i < 4; i++)
+      send_atom(new_atom(cell_in(2, 3, 6)));
+    wait_writebacks();
+    wait_network();
+    wait_cache_idle();
+    ready_mode[0] = READY_ALWAYS;
+    wait_streams();
+    check_cells_in_order(waiting, "commands waiting while cache_idle rose");
+    wait_idle();
+    final_check();
+  endtask
+
   // random traffic
 
   task test_random(int seed);
@@ -2004,15 +2549,39 @@
   task run_test(string name, int seed);
     case (name)
       "workload": test_workload();
-      "order": test_order();
+      "order": begin
+        test_order();
+        test_busy_partition();
+        test_alternating_outputs();
+        test_full_stores();
+        test_blocked_head();
+      end
       "stall": test_stall();
       "refill": test_refill();
       "empty": test_empty();
-      "halo": test_halo();
-      "reset": test_reset();
+      "halo": begin
+        test_halo();
+        test_halo_stores();
+      end
+      "reset": begin
+        test_reset();
+        test_store_reset();
+        test_stream_credits();
+      end
       "registers": test_registers();
-      "idle": test_idle();
+      "idle": begin
+        test_idle();
+        test_idle_stores();
+      end
       "random": test_random(seed);
+      "busy_partition": test_busy_partition();
+      "alternating_outputs": test_alternating_outputs();
+      "full_stores": test_full_stores();
+      "blocked_head": test_blocked_head();
+      "store_reset": test_store_reset();
+      "stream_credits": test_stream_credits();
+      "halo_stores": test_halo_stores();
+      "idle_stores": test_idle_stores();
       default: fail($sformatf("no test named %s", name));
     endcase
   endtask
