B1 revision of the quad testbench's own reference, applied to a copy of
tb/ with patch -p1 from the repository root together with the RTL patch.
The bench's per-cycle model takes the ingest flag: loaded at the end of
every cycle from the ingest queue's occupancy before that cycle's pop and
write (three or more entries), and in the next cycle a valid ingest head
wins its bank over every older head. A reset clears the flag along with the
queues, as the empty queue does in the RTL.

--- a/tb/quad_tb.sv
+++ b/tb/quad_tb.sv
@@ -175,6 +175,7 @@
 
   bit        last_write_valid [2][BANKS];
   int        last_write_row   [2][BANKS];
+  bit        ingest_first = 0;
 
   // One cycle of the quad: compare its outputs, grant, then queue this cycle's arrivals
   function automatic void model_step(int c, bit reset_low);
@@ -215,6 +216,7 @@
         if (last_write_valid[(c + 1) % 2][b])
           memory_known[b][last_write_row[(c + 1) % 2][b]] = 0;
       clear_model();
+      ingest_first = 0;
       /* verilator unroll_disable */
       for (b = 0; b < BANKS; b++)
         last_write_valid[c % 2][b] = 0;
@@ -233,6 +235,11 @@
           best[b] = r;
       end
 
+    // B1 ingest override, flag taken from the occupancy before this cycle's pop
+    if (ingest_first && model_arrival[12].size() != 0)
+      best[model_bank[12][0]] = 12;
+    ingest_first = model_arrival[12].size() >= 3;
+
     /* verilator unroll_disable */
     for (b = 0; b < BANKS; b++) begin
       last_write_valid[c % 2][b] = 0;
