B1 ingest override for the bank quad, applied to a copy of rtl/ with
patch -p1 from the repository root.

Rule. A flag is loaded at the end of every cycle. It is set when the ingest
queue (requester 12) held three or more entries during that cycle, counted
from the queue's registered occupancy, so before that cycle's pop and write.
In the next cycle, if the flag is set and the ingest head is valid, the
ingest head wins its bank over every other head, whatever their arrival
cycles. Banks that the ingest head does not request keep the age order, and
without the flag equal arrival cycles still go to the lower requester, so
the ingest head loses every tie. The flag adds one gate on the age inputs of
the arbiter and a register with no reset.

Known risk. An entry popped in cycle g is replaced in the queue at the
earliest in cycle g+4, so while the flag holds, the ingest queue settles at
Q - 3 entries. At Q = 6 it stays at three, the flag never clears and an
older head waiting on the ingest bank can starve (design review, finding
N3). At the design's Q = 4 a run of override grants ends after at most
three, and the oldest head then wins by age.

--- a/rtl/quad_arbiter.v
+++ b/rtl/quad_arbiter.v
@@ -5,11 +5,14 @@
 module quad_arbiter (
     input  wire [13*4-1:0]  head_bank,
     input  wire [13*13-1:0] older,
+    input  wire             ingest_first,
 
     output wire [4*13-1:0]  grant,
     output wire [12:0]      pop
 );
 
+    localparam INGEST = 12;
+
     genvar b;
     genvar i;
     genvar j;
@@ -26,8 +29,15 @@
             for (i = 0; i < 13; i = i + 1) begin : gen_head
                 wire [12:0] ahead_of_head;
 
+                // A flagged ingest head counts as older than every other head
                 for (j = 0; j < 13; j = j + 1) begin : gen_ahead
-                    assign ahead_of_head[j] = older[13*j+i];
+                    if (i == INGEST && j != INGEST) begin : gen_behind_ingest
+                        assign ahead_of_head[j] = older[13*j+i] & ~ingest_first;
+                    end else if (j == INGEST && i != INGEST) begin : gen_ingest_ahead
+                        assign ahead_of_head[j] = older[13*j+i] | ingest_first;
+                    end else begin : gen_age
+                        assign ahead_of_head[j] = older[13*j+i];
+                    end
                 end
 
                 assign grant[13*b+i] = request[i] & ~|(request & ahead_of_head);
--- a/rtl/quad_queue.v
+++ b/rtl/quad_queue.v
@@ -18,6 +18,7 @@
     input  wire                     pop,
     output wire                     head_valid,
     output wire                     second_valid,
+    output wire                     third_valid,
     output reg  [3:0]               head_bank,
     output reg  [QUEUE_DEPTH-1:0]   read_slot,
     output reg  [QUEUE_DEPTH-1:0]   write_slot,
@@ -32,7 +33,6 @@
 
     reg  [QUEUE_DEPTH-1:0] occupancy;
 
-    wire                   third_valid;
     wire [QUEUE_DEPTH-1:0] third_slot;
     wire [QUEUE_DEPTH-1:0] popped_slot;
     wire [QUEUE_DEPTH-1:0] occupancy_on_pop;
--- a/rtl/xbar_quad.v
+++ b/rtl/xbar_quad.v
@@ -36,6 +36,7 @@
 
     wire [12:0]               head_valid;
     wire [12:0]               second_valid;
+    wire [12:0]               third_valid;
     wire [13*4-1:0]           head_bank;
     wire [13*QUEUE_DEPTH-1:0] read_slot;
     wire [13*QUEUE_DEPTH-1:0] write_slot;
@@ -77,6 +78,7 @@
                 .pop            (pop[r]),
                 .head_valid     (head_valid[r]),
                 .second_valid   (second_valid[r]),
+                .third_valid    (third_valid[r]),
                 .head_bank      (head_bank[4*r +: 4]),
                 .read_slot      (read_slot[QUEUE_DEPTH*r +: QUEUE_DEPTH]),
                 .write_slot     (write_slot[QUEUE_DEPTH*r +: QUEUE_DEPTH]),
@@ -93,6 +95,14 @@
     wire [13*13-1:0] older;
     wire [4*13-1:0]  grant;
 
+    // Ingest flag, set after each cycle in which the ingest queue holds three
+    // or more entries. It has no reset: the queue is empty in the first cycle
+    // after a reset, so the flag is clear before an ingest head can use it.
+    reg              ingest_first;
+
+    always @(posedge clk_core)
+        ingest_first <= third_valid[12];
+
     quad_age #(
         .QUEUE_DEPTH (QUEUE_DEPTH)
     ) u_age (
@@ -107,10 +117,11 @@
     );
 
     quad_arbiter u_arbiter (
-        .head_bank (head_bank),
-        .older     (older),
-        .grant     (grant),
-        .pop       (pop)
+        .head_bank    (head_bank),
+        .older        (older),
+        .ingest_first (ingest_first),
+        .grant        (grant),
+        .pop          (pop)
     );
 
     // Grant trace hook
