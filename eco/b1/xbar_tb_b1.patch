B1 revision of the top testbench, applied to a copy of tb/ with patch -p1
from the repository root after the quad patches.

The fence run adds eight cases of the ingest override, two in each quad. An
older read of a word waits at a bank held busy by reads of six other
streams, and the ingest then writes the word to the same bank. With two
ingest writes there the flag stays clear and the read, being older, returns
the old word. With three the flag is set and the ingest write passes the
read, which returns the new word. The order between streams is free at the
ports, so these cases hold the B1 quad to its arbitration rule and belong to
the B1 bench alone.

--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -40,6 +40,7 @@
   localparam real REG_PERIOD     = 10.0;
   localparam int  RATE_TARGET    = (DEPTH >= 4) ? 90 : 85;
   localparam int  HELD_MINIMUM   = 24;
+  localparam int  INGEST_FIRST   = 3;
 
   // Arrays of queues have a power-of-two size, because Verilator 5.046 drops
   // pushes to an element of a queue array whose bound check is not a mask.
@@ -1856,6 +1857,8 @@
     bit [63:0] old_value;
     bit [63:0] new_value;
     bit [63:0] first;
+    bit [63:0] expected;
+    int        ingest_writes;
 
     fill(0, WORDS - 1, 10);
     old_seen = 0;
@@ -2036,6 +2039,51 @@
       if (last_response[lane_of(3)] != first || last_response[lane_of(7)] != first)
         fail("reads of a word after two colliding writes disagree");
     end
+
+    // B1 ingest override. An older read of a word waits at a busy bank while
+    // the ingest writes the word. The ingest passes the read only once its
+    // queue has held three entries, so two writes leave the old word for the
+    // read and three bring the new one.
+    /* verilator unroll_disable */
+    for (int i = 0; i < 8; i++) begin
+      quad          = i % 4;
+      busy_bank     = (quad + i / 4 + 1) % 4;
+      ingest_writes = (i < 4) ? INGEST_FIRST - 1 : INGEST_FIRST;
+      x             = address_for(quad, busy_bank, 130 + i);
+      old_value     = pattern(70 + i, x);
+      new_value     = pattern(90 + i, x);
+
+      push_write(12, x, old_value);
+      wait_accepted(12, accepts[12] + 1, 400);
+      while (!(last_fence_edge[writer_of(12)] > last_write_edge[writer_of(12)]))
+        @(edge_done);
+
+      // older reads of six other streams hold the bank
+      /* verilator unroll_disable */
+      for (int k = 0; k < 6; k++)
+        for (int j = 0; j < 6; j++)
+          push_read(blocker_readers[j], address_for(quad, busy_bank, 10 * j + k));
+      wait_cycles(4);
+
+      push_read(6, x);
+      wait_accepted(6, accepts[6] + 1, 400);
+      wait_cycles(2);
+      count = accepts[12];
+      push_write(12, x, new_value);
+      /* verilator unroll_disable */
+      for (int k = 1; k < ingest_writes; k++) begin
+        z = address_for(quad, busy_bank, 140 + 2 * i + k);
+        push_write(12, z, pattern(90 + i, z));
+      end
+      wait_accepted(12, count + ingest_writes, 400);
+      while (expect_q[lane_of(6)].size() != 0)
+        @(edge_done);
+      expected = (ingest_writes >= INGEST_FIRST) ? new_value : old_value;
+      if (last_response[lane_of(6)] != expected)
+        fail($sformatf("stream 6 read of physical %0d (quad %0d, bank %0d) returned %016h with %0d ingest writes behind it, expected %016h",
+                       x, quad, busy_bank, last_response[lane_of(6)], ingest_writes, expected));
+      drain(800);
+    end
   endtask
 
   // --------------------------------------------------------------------------
