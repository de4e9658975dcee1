Release 1.1 bench: the workload consumer feeds pairs up to four outstanding
commands of one output in one partition, the limit that the command stores give.

diff --git a/tb/pcc_tests.svh b/tb/pcc_tests.svh
index 66ded4e..50eee93 100644
--- a/tb/pcc_tests.svh
+++ b/tb/pcc_tests.svh
@@ -95,12 +95,13 @@
   endfunction
 
   // The two commands of a pair go together, as far ahead as command_ready
-  // allows. A pair waits while either command would be a third stream of its
-  // output in one partition, which would stop at the command input with every
-  // later command, the other output's included, behind it.
+  // allows. A pair waits only while either command would be a fifth
+  // outstanding command of its output in one partition: its store would be
+  // full, and it would stop in the command register with every later command
+  // behind it.
   function int feed_pairs(ref int homes[$], ref int neighbors[$], input int position);
-    if (command_queue.size() > 0 || command_holding || outstanding_in(0, homes[position] & 3) >= 2 ||
-        outstanding_in(1, neighbors[position] & 3) >= 2)
+    if (command_queue.size() > 0 || command_holding || outstanding_in(0, homes[position] & 3) >= 4 ||
+        outstanding_in(1, neighbors[position] & 3) >= 4)
       return position;
     void'(stream_cell(homes[position], 0, 1));
     void'(stream_cell(neighbors[position], 1, 1));
