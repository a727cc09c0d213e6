diff --git a/rtl/inari_trg.sv b/rtl/inari_trg.sv
index 6b71898..425138a 100644
--- a/rtl/inari_trg.sv
+++ b/rtl/inari_trg.sv
@@ -35,6 +35,8 @@ module inari_trg (
   logic [2:0]             snapshot_status;
   logic [15:0]            snapshot_lost_hits;
   logic [15:0]            snapshot_events;
+  logic [31:0]            snapshot_hit_time;
+  logic [3:0]             snapshot_hit_channels;
 
   logic [64*SECTIONS-1:0] shadow_coef;
   logic [95:0]            shadow_thr;
@@ -68,6 +70,8 @@ module inari_trg (
   logic                   trig_en;
   logic [15:0]            lost_hits;
   logic [15:0]            events;
+  logic [31:0]            hit_time;
+  logic [3:0]             hit_channels;
 
   logic                   ring_ready;
   logic [1:0]             ring_state;
@@ -117,6 +121,8 @@ module inari_trg (
     .snapshot_status    (snapshot_status),
     .snapshot_lost_hits (snapshot_lost_hits),
     .snapshot_events    (snapshot_events),
+    .snapshot_hit_time     (snapshot_hit_time),
+    .snapshot_hit_channels (snapshot_hit_channels),
     .shadow_coef        (shadow_coef),
     .shadow_thr         (shadow_thr),
     .shadow_align       (shadow_align),
@@ -162,9 +168,13 @@ module inari_trg (
     .trig_en_active     (trig_en),
     .lost_hits          (lost_hits),
     .events             (events),
+    .hit_time           (hit_time),
+    .hit_channels       (hit_channels),
     .snapshot_status    (snapshot_status),
     .snapshot_lost_hits (snapshot_lost_hits),
-    .snapshot_events    (snapshot_events)
+    .snapshot_events    (snapshot_events),
+    .snapshot_hit_time     (snapshot_hit_time),
+    .snapshot_hit_channels (snapshot_hit_channels)
   );
 
   // Feeder
@@ -260,7 +270,9 @@ module inari_trg (
     .trig_en        (trig_en),
     .trig_out       (trig_out),
     .lost_hits      (lost_hits),
-    .events         (events)
+    .events         (events),
+    .hit_time       (hit_time),
+    .hit_channels   (hit_channels)
   );
 
   // Ring buffers
diff --git a/rtl/trg_coincidence.sv b/rtl/trg_coincidence.sv
index 956f192..a512a77 100644
--- a/rtl/trg_coincidence.sv
+++ b/rtl/trg_coincidence.sv
@@ -4,7 +4,9 @@
 // history and stretched over WINDOW cycles. The vote register is high when at
 // least VOTE_K enabled channels are stretched high, and a hit is its rising
 // edge. A hit is accepted when the trigger is enabled and the ring reports
-// that the whole event would hold pairs written since reset or re-arm.
+// that the whole event would hold pairs written since reset or re-arm. A
+// free-running cycle count and the vote inputs of the edge at which the vote
+// rose are kept for each accepted hit.
 module trg_coincidence (
   input  logic        clk,
   input  logic        rst_n,
@@ -22,7 +24,9 @@ module trg_coincidence (
   output logic        trig_en,
   output logic        trig_out,
   output logic [15:0] lost_hits,
-  output logic [15:0] events
+  output logic [15:0] events,
+  output logic [31:0] hit_time,
+  output logic [3:0]  hit_channels
 );
 
   logic [19:0]      delay;
@@ -40,6 +44,11 @@ module trg_coincidence (
   logic             vote;
   logic             vote_previous;
   logic             hit;
+  logic [15:0]      cycle_low;
+  logic [15:0]      cycle_high;
+  logic             low_carry;
+  logic [31:0]      cycle;
+  logic [3:0]       voters;
 
   // Active settings, loaded with the tagged pair's trig_local
   always_ff @(posedge clk or negedge rst_n) begin
@@ -128,4 +137,40 @@ module trg_coincidence (
     end
   end
 
+  // Cycle count, split at bit 16. The carry into the upper half is
+  // registered one edge ahead, when the lower half is 0xFFFE, so that each
+  // half is a 16-bit increment and the count still steps by one every edge.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cycle_low  <= '0;
+      cycle_high <= '0;
+      low_carry  <= 1'b0;
+    end else begin
+      cycle_low <= cycle_low + 16'd1;
+      low_carry <= (cycle_low == 16'hFFFE);
+      if (low_carry) begin
+        cycle_high <= cycle_high + 16'd1;
+      end
+    end
+  end
+
+  assign cycle = {cycle_high, cycle_low};
+
+  // Hit time and voting channels: cycle holds the count of the edge before,
+  // and voters the vote inputs that the vote register took at that edge, so
+  // an accepted hit keeps the edge at which its vote rose
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      voters       <= '0;
+      hit_time     <= '0;
+      hit_channels <= '0;
+    end else begin
+      voters <= stretched & mask;
+      if (accept) begin
+        hit_time     <= cycle;
+        hit_channels <= voters;
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/trg_core_ctrl.sv b/rtl/trg_core_ctrl.sv
index 6800a98..909f30c 100644
--- a/rtl/trg_core_ctrl.sv
+++ b/rtl/trg_core_ctrl.sv
@@ -5,7 +5,8 @@
 // stayed high, and after the tile latency plus the top's trig_local register
 // the coincidence is told to load the same set. Only then is the request
 // acknowledged, so staging never changes while a tagged pair is in flight. The
-// status request copies the ring state and the hit counters into a snapshot.
+// status request copies the ring state, the hit counters and the last accepted
+// hit's time and channels into a snapshot.
 module trg_core_ctrl #(
   parameter int SECTIONS = 2
 ) (
@@ -40,9 +41,13 @@ module trg_core_ctrl #(
   input  logic                     trig_en_active,
   input  logic [15:0]              lost_hits,
   input  logic [15:0]              events,
+  input  logic [31:0]              hit_time,
+  input  logic [3:0]               hit_channels,
   output logic [2:0]               snapshot_status,
   output logic [15:0]              snapshot_lost_hits,
-  output logic [15:0]              snapshot_events
+  output logic [15:0]              snapshot_events,
+  output logic [31:0]              snapshot_hit_time,
+  output logic [3:0]               snapshot_hit_channels
 );
 
   // Edges from apply to the coincidence load, counted from the edge after apply is set
@@ -193,10 +198,14 @@ module trg_core_ctrl #(
       snapshot_status    <= '0;
       snapshot_lost_hits <= '0;
       snapshot_events    <= '0;
+      snapshot_hit_time     <= '0;
+      snapshot_hit_channels <= '0;
     end else begin
       snapshot_status    <= {trig_en_active, ring_state};
       snapshot_lost_hits <= lost_hits;
       snapshot_events    <= events;
+      snapshot_hit_time     <= hit_time;
+      snapshot_hit_channels <= hit_channels;
     end
   end
 
diff --git a/rtl/trg_regs.sv b/rtl/trg_regs.sv
index ace3f49..824383f 100644
--- a/rtl/trg_regs.sv
+++ b/rtl/trg_regs.sv
@@ -25,6 +25,8 @@ module trg_regs #(
   input  logic [2:0]             snapshot_status,
   input  logic [15:0]            snapshot_lost_hits,
   input  logic [15:0]            snapshot_events,
+  input  logic [31:0]            snapshot_hit_time,
+  input  logic [3:0]             snapshot_hit_channels,
   output logic [64*SECTIONS-1:0] shadow_coef,
   output logic [95:0]            shadow_thr,
   output logic [7:0]             shadow_align,
@@ -43,6 +45,8 @@ module trg_regs #(
   localparam logic [15:0] ADDR_STATUS    = 16'h0004;
   localparam logic [15:0] ADDR_LOST_HITS = 16'h0005;
   localparam logic [15:0] ADDR_EVENTS    = 16'h0006;
+  localparam logic [15:0] ADDR_HIT_TIME  = 16'h0007;
+  localparam logic [15:0] ADDR_HIT_CHAN  = 16'h0008;
 
 
   logic        request_q;
@@ -101,7 +105,8 @@ module trg_regs #(
   assign hit_control  = (address_q == ADDR_CONTROL);
   assign hit_posttrig = (address_q == ADDR_POSTTRIG);
   assign hit_commit   = (address_q == ADDR_COMMIT);
-  assign hit_status   = (address_q == ADDR_STATUS) | (address_q == ADDR_LOST_HITS) | (address_q == ADDR_EVENTS);
+  assign hit_status   = (address_q == ADDR_STATUS) | (address_q == ADDR_LOST_HITS) | (address_q == ADDR_EVENTS) |
+                        (address_q == ADDR_HIT_TIME) | (address_q == ADDR_HIT_CHAN);
   assign hit_align    = (address_q[15:2] == 14'h0004);
   assign hit_delay    = (address_q[15:2] == 14'h0005);
   assign hit_thr      = (address_q[15:2] == 14'h0006);
@@ -198,6 +203,8 @@ module trg_regs #(
       ADDR_STATUS:    status_value = {29'd0, snapshot_status};
       ADDR_LOST_HITS: status_value = {16'd0, snapshot_lost_hits};
       ADDR_EVENTS:    status_value = {16'd0, snapshot_events};
+      ADDR_HIT_TIME:  status_value = snapshot_hit_time;
+      ADDR_HIT_CHAN:  status_value = {28'd0, snapshot_hit_channels};
       default:        status_value = '0;
     endcase
   end
