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
diff --git a/tb/inari_trg_bench_pkg.sv b/tb/inari_trg_bench_pkg.sv
index 583af5d..c321c5f 100644
--- a/tb/inari_trg_bench_pkg.sv
+++ b/tb/inari_trg_bench_pkg.sv
@@ -15,6 +15,8 @@ package inari_trg_bench_pkg;
   localparam int ADDR_STATUS = 'h04;
   localparam int ADDR_LOST_HITS = 'h05;
   localparam int ADDR_EVENTS = 'h06;
+  localparam int ADDR_HIT_TIME = 'h07;
+  localparam int ADDR_HIT_CHANNELS = 'h08;
   localparam int ADDR_ALIGN = 'h10;
   localparam int ADDR_DELAY = 'h14;
   localparam int ADDR_THR = 'h18;
@@ -47,7 +49,8 @@ package inari_trg_bench_pkg;
   endfunction
 
   function automatic bit is_status_addr(int addr);
-    return addr == ADDR_STATUS || addr == ADDR_LOST_HITS || addr == ADDR_EVENTS;
+    return addr == ADDR_STATUS || addr == ADDR_LOST_HITS || addr == ADDR_EVENTS || addr == ADDR_HIT_TIME ||
+           addr == ADDR_HIT_CHANNELS;
   endfunction
 
   function automatic bit [31:0] field_mask(int addr);
@@ -117,6 +120,14 @@ package inari_trg_bench_pkg;
     longint last_edge;
   } status_read_t;
 
+  // EVENTS, HIT_TIME and HIT_CHANNELS read between two equal EVENTS reads
+  typedef struct packed {
+    bit [31:0] events;
+    bit [31:0] hit_time;
+    bit [31:0] hit_channels;
+    longint last_edge;
+  } hit_read_t;
+
   class trg_commit;
     int id;
     longint apply_edge;
@@ -124,6 +135,28 @@ package inari_trg_bench_pkg;
     bit branch;
   endclass
 
+  // One pattern of impulses for the hit registers. Each stimulated channel's
+  // offset is the vote edge at which its first pair over the threshold
+  // counts, relative to the edge at which the vote rises, and over holds its
+  // pairs over the threshold from the impulse pair on.
+  class trg_hit_case;
+    image_t img;
+    int vote_k;
+    int window;
+    int mask;
+    int ptc;
+    bit trig_en;
+    bit stimulated[CHANNELS];
+    int offset[CHANNELS];
+    int crossing[CHANNELS];
+    int latency[CHANNELS];
+    bit over[CHANNELS][112];
+    int voters;
+    int trigger_channel;
+    int rises;
+    int last_rise;
+  endclass
+
   // Channel path, coincidence, ring and readout of the core, stepped once per
   // clk_core edge from the recorded stimulus and compared with the recorded
   // outputs. It runs behind the simulation so that an apply edge learned from
@@ -211,6 +244,14 @@ package inari_trg_bench_pkg;
     int lost_hits;
     int events;
 
+    // Last accepted hit, with the count of the edge at which its vote rose
+    // and the channels that voted at that edge
+    bit [31:0] hit_time;
+    bit [3:0] hit_channels;
+    bit [3:0] voters_prev;
+    bit [31:0] log_time[256];
+    bit [3:0] log_channels[256];
+
     // results
     longint first_transfer;
     int readout_cycles;
@@ -225,7 +266,10 @@ package inari_trg_bench_pkg;
     bit [31:0] status_hist[512];
     bit [31:0] lost_hist[512];
     bit [31:0] events_hist[512];
+    bit [31:0] hit_time_hist[512];
+    bit [31:0] hit_channels_hist[512];
     status_read_t status_reads[$];
+    hit_read_t hit_reads[$];
 
     function new(string name, int sections);
       image_t img;
@@ -250,6 +294,8 @@ package inari_trg_bench_pkg;
         status_hist[i] = 0;
         lost_hist[i] = 0;
         events_hist[i] = 0;
+        hit_time_hist[i] = 0;
+        hit_channels_hist[i] = 0;
       end
     endfunction
 
@@ -345,6 +391,11 @@ package inari_trg_bench_pkg;
       valid_prev = 0;
       lost_hits = 0;
       events = 0;
+      hit_time = 0;
+      hit_channels = 0;
+      voters_prev = 0;
+      log_time[0] = 0;
+      log_channels[0] = 0;
     endfunction
 
     function void push_commit(trg_commit cm);
@@ -544,9 +595,12 @@ package inari_trg_bench_pkg;
       int count;
       bit vote;
       bit hit;
+      bit [3:0] voters;
+      bit [3:0] voters_hit;
       bit accept;
       bit expect_trig;
 
+      check_hit_reads(t);
       last_step = t;
       if (rst) begin
         image_t safe;
@@ -603,6 +657,7 @@ package inari_trg_bench_pkg;
       for (int c = 0; c < CHANNELS; c++)
         delayed[c][t & 63] = tl_out[c][(t - 2 - delay[c]) & 127];
       count = 0;
+      voters = 0;
       for (int c = 0; c < CHANNELS; c++) begin
         if (mask[c]) begin
           bit stretched;
@@ -611,10 +666,13 @@ package inari_trg_bench_pkg;
             if (delayed[c][(t - w) & 63])
               stretched = 1;
           count += int'(stretched);
+          voters[c] = stretched;
         end
       end
       vote = count >= vote_k;
       hit = vote_prev && !vote_prev2;
+      voters_hit = voters_prev;
+      voters_prev = voters;
       if (trace && hit)
         $display("trace %s: hit at cycle %0d, trigger %0s, ring state %0d, ring start %0d, post-trigger count %0d",
                  name, t, trig_en ? "on" : "off", ring_state, ring_start, ptc);
@@ -628,6 +686,10 @@ package inari_trg_bench_pkg;
           accept = 1;
           hits_accepted++;
           events = (events + 1) & 16'hFFFF;
+          hit_time = 32'(t - core_start);
+          hit_channels = voters_hit;
+          log_time[events & 255] = hit_time;
+          log_channels[events & 255] = hit_channels;
           ring_state = RING_POST;
           post_end = t + ptc;
         end else begin
@@ -651,6 +713,46 @@ package inari_trg_bench_pkg;
       status_hist[t & 511] = in_reset ? 0 : status_word();
       lost_hist[t & 511] = lost_hits;
       events_hist[t & 511] = events;
+      hit_time_hist[t & 511] = hit_time;
+      hit_channels_hist[t & 511] = {28'd0, hit_channels};
+    endfunction
+
+    function bit [31:0] status_seen(int addr, longint e);
+      case (addr)
+        ADDR_STATUS: return status_hist[e & 511];
+        ADDR_LOST_HITS: return lost_hist[e & 511];
+        ADDR_EVENTS: return events_hist[e & 511];
+        ADDR_HIT_TIME: return hit_time_hist[e & 511];
+        default: return hit_channels_hist[e & 511];
+      endcase
+    endfunction
+
+    function void add_hit_read(bit [31:0] events_value, bit [31:0] time_value, bit [31:0] channels_value,
+                               longint last_edge);
+      hit_read_t hr;
+      hr.events = events_value;
+      hr.hit_time = time_value;
+      hr.hit_channels = channels_value;
+      hr.last_edge = last_edge;
+      hit_reads.push_back(hr);
+    endfunction
+
+    // Checked at the start of the edge after the last read, against the hit
+    // that EVENTS counted last, before any later reset clears the log
+    function void check_hit_reads(longint t);
+      while (hit_reads.size() > 0 && hit_reads[0].last_edge < t) begin
+        hit_read_t hr;
+        int back;
+        hr = hit_reads.pop_front();
+        back = int'((events - hr.events) & 16'hFFFF);
+        if (in_reset || hr.events > 16'hFFFF || back >= 256) begin
+          fail(t, $sformatf("EVENTS read %0d, the core has counted %0d hits since its reset", hr.events, events));
+        end else if (hr.hit_time != log_time[hr.events & 255] ||
+                     hr.hit_channels != {28'd0, log_channels[hr.events & 255]}) begin
+          fail(t, $sformatf("hit %0d read as HIT_TIME %h HIT_CHANNELS %h, expected %h %h", hr.events, hr.hit_time,
+                            hr.hit_channels, log_time[hr.events & 255], log_channels[hr.events & 255]));
+        end
+      end
     endfunction
 
     function void add_status_read(int addr, bit [31:0] value, longint first_edge, longint last_edge);
@@ -675,22 +777,12 @@ package inari_trg_bench_pkg;
         if (lo < sr.last_edge - 500)
           lo = sr.last_edge - 500;
         for (longint e = lo; e <= sr.last_edge; e++) begin
-          if (sr.addr == ADDR_STATUS)
-            seen = status_hist[e & 511];
-          else if (sr.addr == ADDR_LOST_HITS)
-            seen = lost_hist[e & 511];
-          else
-            seen = events_hist[e & 511];
+          seen = status_seen(sr.addr, e);
           if (seen == sr.value)
             found = 1;
         end
         if (!found) begin
-          if (sr.addr == ADDR_STATUS)
-            seen = status_hist[sr.last_edge & 511];
-          else if (sr.addr == ADDR_LOST_HITS)
-            seen = lost_hist[sr.last_edge & 511];
-          else
-            seen = events_hist[sr.last_edge & 511];
+          seen = status_seen(sr.addr, sr.last_edge);
           fail(t, $sformatf("status register %0h read %h, core held %h at cycle %0d (window from cycle %0d)",
                             sr.addr, sr.value, seen, sr.last_edge, sr.first_edge));
         end
diff --git a/tb/inari_trg_tb.sv b/tb/inari_trg_tb.sv
index 271a727..49c2e9b 100644
--- a/tb/inari_trg_tb.sv
+++ b/tb/inari_trg_tb.sv
@@ -463,6 +463,12 @@ module inari_trg_tb;
       models[i].add_status_read(addr, value, first_edge, last_edge);
   endfunction
 
+  function automatic void push_hit_read(bit [31:0] events_value, bit [31:0] time_value, bit [31:0] channels_value,
+                                        longint last_edge);
+    foreach (models[i])
+      models[i].add_hit_read(events_value, time_value, channels_value, last_edge);
+  endfunction
+
   always @(negedge clk_core) begin
     longint t;
     int slot;
@@ -674,11 +680,38 @@ module inari_trg_tb;
       bench_error($sformatf("read of %h cut off", addr));
   endtask
 
+  int hit_reads = 0;
+  int hit_reads_after_hit = 0;
+
+  // Each status read is a snapshot of its own. HIT_TIME and HIT_CHANNELS
+  // read between two equal EVENTS reads belong to the hit that EVENTS
+  // counted last, as long as no core reset came between.
+  task automatic read_hit(output bit [31:0] events_value, output bit [31:0] time_value,
+                          output bit [31:0] channels_value, output bit coherent);
+    bit [31:0] again;
+    int resets_before;
+    resets_before = core_resets;
+    read_reg(ADDR_EVENTS, events_value);
+    read_reg(ADDR_HIT_TIME, time_value);
+    read_reg(ADDR_HIT_CHANNELS, channels_value);
+    read_reg(ADDR_EVENTS, again);
+    coherent = again == events_value && core_resets == resets_before && !core_in_reset();
+    if (coherent && cfg_checks_on) begin
+      push_hit_read(events_value, time_value, channels_value, last_core_before(now_ps()));
+      hit_reads++;
+      if (events_value != 0)
+        hit_reads_after_hit++;
+    end
+  endtask
+
   task automatic read_status();
     bit [31:0] value;
+    bit [31:0] time_value;
+    bit [31:0] channels_value;
+    bit coherent;
     read_reg(ADDR_STATUS, value);
     read_reg(ADDR_LOST_HITS, value);
-    read_reg(ADDR_EVENTS, value);
+    read_hit(value, time_value, channels_value, coherent);
   endtask
 
   // Writes the registers where the shadow differs from img
@@ -911,6 +944,8 @@ module inari_trg_tb;
              commit_count, models[0].hits_accepted, models[0].hits_refused, models[0].events_read);
     $display("note %s: %0d events frozen on the first pair of a word, %0d on the second", test_name,
              models[0].freeze_even, models[0].freeze_odd);
+    $display("note %s: %0d reads of the hit registers checked, %0d of them after an accepted hit", test_name,
+             hit_reads, hit_reads_after_hit);
     $display("BENCH PASS");
     $finish;
   endtask
@@ -1025,6 +1060,7 @@ module inari_trg_tb;
       "pole_tone": run_pole_tone();
       "registers": run_registers();
       "warmup": run_warmup();
+      "hit_time": run_hit_time();
       default: begin
         bench_error($sformatf("unknown test %s", test_name));
         $finish;
diff --git a/tb/inari_trg_tb_runs.svh b/tb/inari_trg_tb_runs.svh
index 0baacbe..9d91e92 100644
--- a/tb/inari_trg_tb_runs.svh
+++ b/tb/inari_trg_tb_runs.svh
@@ -95,6 +95,7 @@
           worst = latency;
       end
       wait_core(40);
+      read_status();
     end
     $display("FIGURE trigger_latency %0d", worst);
     if (worst > 48)
@@ -1678,7 +1679,7 @@
     end
 
     // unmapped addresses: acknowledged, writes ignored, reads zero
-    for (int a = 7; a < 'h10; a++)
+    for (int a = 9; a < 'h10; a++)
       unmapped.push_back(a);
     for (int a = 'h1C; a < 'h20; a++)
       unmapped.push_back(a);
@@ -1692,6 +1693,8 @@
       unmapped.push_back(ADDR_THR + 2 | (1 << bit_index));
       unmapped.push_back(ADDR_COEF + 5 | (1 << bit_index));
       unmapped.push_back(ADDR_STATUS | (1 << bit_index));
+      unmapped.push_back(ADDR_HIT_TIME | (1 << bit_index));
+      unmapped.push_back(ADDR_HIT_CHANNELS | (1 << bit_index));
     end
     for (int i = 0; i < 16; i++)
       unmapped.push_back(urange('h40, 'hFFFF));
@@ -1719,8 +1722,10 @@
     write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
     write_reg(ADDR_LOST_HITS, 32'hFFFF_FFFF);
     write_reg(ADDR_EVENTS, 32'hFFFF_FFFF);
+    write_reg(ADDR_HIT_TIME, 32'hFFFF_FFFF);
+    write_reg(ADDR_HIT_CHANNELS, 32'hFFFF_FFFF);
     write_reg(ADDR_COMMIT, 32'hFFFF_FFFE);
-    for (int a = 0; a < 8; a++)
+    for (int a = 0; a < 9; a++)
       read_reg(a, value);
 
     // a clk_cfg reset alone brings back the safe values
@@ -1766,3 +1771,598 @@
     read_status();
     read_reg(ADDR_COMMIT, value);
   endtask
+
+  // Hit time and channels
+
+  bit [31:0] expect_events;
+  bit [31:0] expect_lost;
+  bit [31:0] expect_time;
+  bit [31:0] expect_channels;
+  int state_reads[4];
+  int race_new;
+  int race_old;
+
+  function automatic bit [31:0] count_at(longint t);
+    return 32'(t - core_ring_start + 1);
+  endfunction
+
+  function automatic void clear_expected();
+    expect_events = 0;
+    expect_lost = 0;
+    expect_time = 0;
+    expect_channels = 0;
+  endfunction
+
+  // Pairs over thr for one impulse of 2,047 from rest. Fails when a sum comes
+  // within margin of thr, since a rounding residue left in a section by an
+  // earlier impulse could then move the crossing.
+  function automatic bit channel_over(trg_hit_case cs, input int c, input longint thr, input longint margin);
+    trg_channel_probe probe;
+    int a1_values[MAX_SECTIONS];
+    int a2_values[MAX_SECTIONS];
+    longint sum_even;
+    longint sum_odd;
+    probe = new(sections);
+    for (int s = 0; s < MAX_SECTIONS; s++) begin
+      a1_values[s] = s < sections ? int'($signed(cs.img[ADDR_COEF + 4 * c + s][7:0])) : 0;
+      a2_values[s] = s < sections ? int'($signed(cs.img[ADDR_COEF + 4 * c + s][15:8])) : 0;
+    end
+    probe.set_coefficients(c, a1_values, a2_values);
+    cs.crossing[c] = -1;
+    for (int p = 0; p < 120; p++) begin
+      probe.push(c, p == 0 ? 24'h0007FF : 24'h0, sum_even, sum_odd);
+      if (p >= 8) begin
+        if ((sum_even > thr - margin && sum_even < thr + margin) || (sum_odd > thr - margin && sum_odd < thr + margin))
+          return 0;
+        cs.over[c][p - 8] = sum_even > thr || sum_odd > thr;
+        if (cs.over[c][p - 8] && cs.crossing[c] < 0)
+          cs.crossing[c] = p - 8;
+      end
+    end
+    if (sum_even > thr / 8 || sum_odd > thr / 8)
+      return 0;
+    return cs.crossing[c] >= 0;
+  endfunction
+
+  // Vote rises of the pattern by the coincidence rule, in edges from the planned rise
+  function automatic void case_votes(trg_hit_case cs, output int first_rise, output int voters);
+    bit vote;
+    bit vote_before;
+    int count;
+    int now_voters;
+    int q;
+    bit stretched;
+    first_rise = -1000;
+    voters = 0;
+    cs.rises = 0;
+    cs.last_rise = -1000;
+    vote_before = 0;
+    for (int e = -200; e <= 200; e++) begin
+      count = 0;
+      now_voters = 0;
+      for (int c = 0; c < CHANNELS; c++) begin
+        if (!cs.mask[c] || !cs.stimulated[c])
+          continue;
+        stretched = 0;
+        for (int w = 0; w < cs.window; w++) begin
+          q = e - w - cs.offset[c] + cs.crossing[c];
+          if (q >= 0 && q < 112 && cs.over[c][q])
+            stretched = 1;
+        end
+        if (stretched) begin
+          count++;
+          now_voters |= 1 << c;
+        end
+      end
+      vote = count >= cs.vote_k;
+      if (vote && !vote_before) begin
+        cs.rises++;
+        cs.last_rise = e;
+        if (first_rise == -1000) begin
+          first_rise = e;
+          voters = now_voters;
+        end
+      end
+      vote_before = vote;
+    end
+  endfunction
+
+  // A random vote, window, mask and channel set. The first vote_k - 1 voters
+  // count up to window - 1 cycles before the rise and the rest at the rise.
+  // Other channels are quiet, stimulated but masked off, or masked and one
+  // to three cycles late, so they are missing from HIT_CHANNELS.
+  function automatic bit make_hit_case(trg_hit_case cs, input int ptc, input bit trig_en);
+    int perm[CHANNELS];
+    int n_in;
+    int role;
+    int c;
+    int swap;
+    int first_rise;
+    int voters;
+
+    cs.img = shadow;
+    cs.vote_k = urange(1, CHANNELS);
+    cs.window = urange(1, 16);
+    cs.ptc = ptc;
+    cs.trig_en = trig_en;
+    for (int i = 0; i < CHANNELS; i++)
+      perm[i] = i;
+    for (int i = CHANNELS - 1; i > 0; i--) begin
+      int j;
+      j = urand(i + 1);
+      swap = perm[i];
+      perm[i] = perm[j];
+      perm[j] = swap;
+    end
+    n_in = cs.vote_k + urand(2);
+    if (n_in > CHANNELS)
+      n_in = CHANNELS;
+    cs.mask = 0;
+    cs.voters = 0;
+    for (int j = 0; j < CHANNELS; j++) begin
+      c = perm[j];
+      cs.stimulated[c] = 1;
+      cs.offset[c] = 0;
+      if (j < n_in) begin
+        cs.mask |= 1 << c;
+        cs.voters |= 1 << c;
+        if (j < cs.vote_k - 1)
+          cs.offset[c] = -urand(cs.window);
+      end else begin
+        role = urand(3);
+        if (role == 0) begin
+          cs.stimulated[c] = 0;
+          if (urand(2))
+            cs.mask |= 1 << c;
+        end else if (role == 1) begin
+          cs.offset[c] = urange(-(cs.window - 1), 2);
+        end else begin
+          cs.mask |= 1 << c;
+          cs.offset[c] = urange(1, 3);
+        end
+      end
+    end
+    cs.trigger_channel = perm[n_in - 1];
+    if (!case_channels(cs))
+      return 0;
+    case_votes(cs, first_rise, voters);
+    return first_rise == 0 && voters == cs.voters;
+  endfunction
+
+  // Coefficients, alignment, delay and a threshold for each stimulated channel
+  function automatic bit case_channels(trg_hit_case cs);
+    longint peak;
+    longint thr;
+    int crossing;
+    bit found;
+    for (int c = 0; c < CHANNELS; c++) begin
+      random_coefficients(cs.img, c, 20);
+      cs.img[ADDR_ALIGN + c] = urange(0, 3);
+      cs.img[ADDR_DELAY + c] = urange(0, 31);
+      cs.img[ADDR_THR + c] = THR_OFF;
+      if (cs.stimulated[c]) begin
+        found = 0;
+        peak = impulse_peak(cs.img, c, 2047, crossing);
+        for (int attempt = 0; attempt < 20 && !found; attempt++) begin
+          thr = peak * urange(55, 97) / 100;
+          found = channel_over(cs, c, thr, 600);
+        end
+        if (!found)
+          return 0;
+        cs.img[ADDR_THR + c] = thr;
+        cs.latency[c] = hit_latency(cs.crossing[c], int'(cs.img[ADDR_ALIGN + c][1:0]),
+                                    int'(cs.img[ADDR_DELAY + c][4:0]));
+      end
+    end
+    cs.img[ADDR_CONTROL] = control_word(cs.trig_en, cs.mask, cs.vote_k, cs.window);
+    cs.img[ADDR_POSTTRIG] = cs.ptc;
+    return 1;
+  endfunction
+
+  function automatic trg_hit_case new_hit_case(int ptc, bit trig_en);
+    trg_hit_case cs;
+    cs = new;
+    for (int attempt = 0; attempt < 50; attempt++)
+      if (make_hit_case(cs, ptc, trig_en))
+        return cs;
+    bench_error("testbench: no hit pattern found");
+    return cs;
+  endfunction
+
+  // Impulses whose vote rises at vote_edge
+  function automatic void play_hit_case(trg_hit_case cs, longint vote_edge);
+    for (int c = 0; c < CHANNELS; c++)
+      if (cs.stimulated[c])
+        schedule_impulse(vote_edge + cs.offset[c] - cs.latency[c] + 1, c, 2047, 0);
+  endfunction
+
+  // The triggering pair of channel c, captured at edge t0, makes the vote
+  // rise at t0 + 23 + 3*SECTIONS + ALIGN_c + DELAY_c, and HIT_TIME holds the
+  // count of that edge
+  function automatic bit [31:0] case_hit_time(trg_hit_case cs, longint vote_edge);
+    int c;
+    longint t0;
+    c = cs.trigger_channel;
+    t0 = vote_edge + cs.offset[c] - cs.latency[c] + 1 + cs.crossing[c];
+    return count_at(t0) + 23 + 3 * sections + int'(cs.img[ADDR_ALIGN + c][1:0]) + int'(cs.img[ADDR_DELAY + c][4:0]);
+  endfunction
+
+  task automatic check_hit(string where);
+    bit [31:0] events_value;
+    bit [31:0] time_value;
+    bit [31:0] channels_value;
+    bit [31:0] lost;
+    bit coherent;
+    coherent = 0;
+    for (int attempt = 0; attempt < 2 && !coherent; attempt++)
+      read_hit(events_value, time_value, channels_value, coherent);
+    if (!coherent)
+      bench_error($sformatf("%s: EVENTS changed during both reads of the hit registers", where));
+    else if (events_value != expect_events || time_value != expect_time || channels_value != expect_channels)
+      bench_error($sformatf("%s: EVENTS %0d HIT_TIME %h HIT_CHANNELS %h, expected %0d %h %h", where, events_value,
+                            time_value, channels_value, expect_events, expect_time, expect_channels));
+    read_reg(ADDR_LOST_HITS, lost);
+    if (lost != expect_lost)
+      bench_error($sformatf("%s: LOST_HITS %0d, expected %0d", where, lost, expect_lost));
+  endtask
+
+  task automatic check_state(string where, int state, bit trig_en);
+    bit [31:0] value;
+    read_reg(ADDR_STATUS, value);
+    if (value != (state | (int'(trig_en) << 2)))
+      bench_error($sformatf("%s: STATUS %h, expected %h", where, value, state | (int'(trig_en) << 2)));
+    else
+      state_reads[state]++;
+  endtask
+
+  // A clk_cfg reset alone keeps the hit registers. Cut is -1 for a read in
+  // the first cycle after the reset, else the core cycle of the read at
+  // which the reset cuts it.
+  task automatic hit_cfg_reset(int cut);
+    bit [31:0] value;
+    bit done;
+    longint k_start;
+    longint t_reset;
+    if (cut < 0) begin
+      @(posedge clk_cfg);
+      #20.0;
+      rst_cfg_n = 0;
+      #160.0;
+      rst_cfg_n = 1;
+      cfg_access(0, ADDR_HIT_TIME, 0, value, done, 1);
+    end else begin
+      wait_commit_phase(k_start);
+      t_reset = core_edge_ps(first_core_after(cfg_edge_ps(k_start)) + cut) + core_period_ps / 2;
+      fork
+        cfg_access(0, ADDR_HIT_TIME, 0, value, done, 0, k_start);
+        begin
+          #(real'(t_reset - now_ps()) / 1000.0);
+          rst_cfg_n = 0;
+          #160.0;
+          rst_cfg_n = 1;
+        end
+      join
+    end
+    if (done && value != expect_time)
+      bench_error($sformatf("HIT_TIME %h after a clk_cfg reset, expected %h", value, expect_time));
+    check_hit($sformatf("after a clk_cfg reset (cut %0d)", cut));
+  endtask
+
+  // Accepted hits with a new pattern after every re-arm, until one whose
+  // vote rises at count target. Race mode issues a status read at clk_cfg
+  // edge k_start and moves the hit through the cycles of its snapshot.
+  task automatic hit_ramp(input bit race, input bit [31:0] target);
+    trg_hit_case cs;
+    trg_hit_case next;
+    longint final_edge;
+    longint ring_start;
+    longint ready_at;
+    longint vote_edge;
+    longint t_trig;
+    longint k_start;
+    longint first;
+    longint apply;
+    int index;
+    int done_target;
+    int addr;
+    bit last;
+    bit done;
+    bit [31:0] value;
+    bit [31:0] old_value;
+    bit [31:0] new_value;
+    bit [31:0] old_events;
+    bit [31:0] old_time;
+    bit [31:0] old_channels;
+
+    final_edge = core_ring_start + longint'(target) - 1;
+    cs = new_hit_case(race ? 1023 : urange(0, 250), 1);
+    commit_image(cs.img);
+    ring_start = core_ring_start;
+    index = 0;
+    last = 0;
+    while (!last && bench_errors == 0) begin
+      last = final_edge - cyc <= 9500;
+      ready_at = ring_start + 1023 - cs.ptc;
+
+      // refused hit in fill
+      if (!race && !last && cyc + 700 < ready_at) begin
+        check_state("fill", RING_FILL, 1);
+        check_hit("fill");
+        vote_edge = cyc + 200;
+        if (vote_edge + cs.last_rise + 2 < ready_at) begin
+          play_hit_case(cs, vote_edge);
+          wait_until(vote_edge + cs.last_rise + 20);
+          expect_lost += cs.rises;
+          check_hit("refused in fill");
+        end
+      end
+      wait_until(ready_at + 2);
+      if (!last)
+        check_state("ready", RING_READY, 1);
+
+      // accepted hit
+      addr = -1;
+      if (last) begin
+        vote_edge = final_edge;
+        if (vote_edge < ready_at + 1 || vote_edge - 150 < cyc)
+          bench_error($sformatf("testbench: hit for count %h planned at cycle %0d, ready at %0d", target, vote_edge,
+                                ready_at));
+        wait_until(vote_edge - 150);
+        play_hit_case(cs, vote_edge);
+      end else if (race) begin
+        k_start = cfg_index(now_ps()) + 30;
+        while (!cfg_edges_clear(k_start, 24))
+          k_start++;
+        first = first_core_after(cfg_edge_ps(k_start + 1));
+        vote_edge = first + 1 + index;
+        play_hit_case(cs, vote_edge);
+        addr = index % 3 == 0 ? ADDR_HIT_TIME : index % 3 == 1 ? ADDR_EVENTS : ADDR_HIT_CHANNELS;
+        old_events = expect_events;
+        old_time = expect_time;
+        old_channels = expect_channels;
+        cfg_access(0, addr, 0, value, done, 0, k_start);
+      end else begin
+        vote_edge = cyc + 200;
+        play_hit_case(cs, vote_edge);
+      end
+      wait_trig(vote_edge, 300, t_trig);
+      if (t_trig != vote_edge + 1)
+        bench_error($sformatf("vote planned to rise at cycle %0d, trig_out after cycle %0d", vote_edge, t_trig));
+      done_target = live_events_done + 1;
+      expect_events = (expect_events + 1) & 16'hFFFF;
+      expect_lost += cs.rises - 1;
+      expect_time = case_hit_time(cs, vote_edge);
+      expect_channels = cs.voters;
+      if (expect_time != count_at(vote_edge))
+        bench_error("testbench: offset formula and planned vote edge disagree");
+      if (trace)
+        $display("trace hit %0d: vote %0d of %b, window %0d, voters %b, trigger channel %0d, HIT_TIME %h",
+                 expect_events, cs.vote_k, cs.mask[3:0], cs.window, cs.voters[3:0], cs.trigger_channel, expect_time);
+
+      // The snapshot is taken at one edge, so the read shows the hit or the one before
+      if (addr >= 0) begin
+        old_value = addr == ADDR_HIT_TIME ? old_time : addr == ADDR_EVENTS ? old_events : old_channels;
+        new_value = addr == ADDR_HIT_TIME ? expect_time : addr == ADDR_EVENTS ? expect_events : expect_channels;
+        if (!done || (value != old_value && value != new_value))
+          bench_error($sformatf("read of %h racing the hit at cycle %0d gave %h, expected %h or %h", addr, t_trig,
+                                value, old_value, new_value));
+        else if (old_value != new_value && value == new_value)
+          race_new++;
+        else if (old_value != new_value)
+          race_old++;
+        if (trace)
+          $display("trace race %0d: trig_out after cycle %0d, snapshot window from %0d, read %h (old %h new %h)",
+                   index, t_trig, first, value, old_value, new_value);
+      end
+      if (last) begin
+        check_hit($sformatf("count %h", target));
+        break;
+      end
+
+      // post-trigger and readout
+      if (!race && cs.ptc >= 650) begin
+        check_state("post-trigger", RING_POST, 1);
+        check_hit("post-trigger");
+      end
+      wait (rd_valid === 1'b1);
+      check_state("readout", RING_READOUT, 1);
+      check_hit("readout");
+      if (index == 0 && !race) begin
+        for (int bit_index = 6; bit_index < 16; bit_index++) begin
+          read_reg(ADDR_HIT_TIME | (1 << bit_index), value);
+          read_reg(ADDR_HIT_CHANNELS | (1 << bit_index), value);
+        end
+        for (int a = ADDR_HIT_CHANNELS + 1; a < ADDR_ALIGN; a++)
+          read_reg(a, value);
+        write_reg(ADDR_HIT_TIME, 32'hFFFF_FFFF);
+        write_reg(ADDR_HIT_CHANNELS, 32'hFFFF_FFFF);
+        check_hit("after writes to HIT_TIME and HIT_CHANNELS");
+      end
+      if (index == 1)
+        hit_cfg_reset(-1);
+      if (!race && index >= 2 && index <= 5)
+        hit_cfg_reset(10 * (index - 2) + 2);
+
+      // refused in readout, then the next pattern
+      vote_edge = cyc + 150;
+      play_hit_case(cs, vote_edge);
+      wait_until(vote_edge + cs.last_rise + 20);
+      expect_lost += cs.rises;
+      check_hit("refused in readout");
+      next = new_hit_case(race ? 1023 : index % 2 == 0 ? urange(650, 1023) : urange(0, 250), 1);
+      write_image(next.img);
+      commit(COMMIT_EXACT, apply);
+      read_reg(ADDR_HIT_CHANNELS, value);
+      commit_settle();
+      wait_events(done_target, 8000);
+      ring_start = live_last_done + 1;
+      cs = next;
+      index++;
+    end
+    note($sformatf("hit_time: %0d accepted hits up to count %h, %0d race reads saw the new hit and %0d the old",
+                   index + 1, target, race_new, race_old));
+  endtask
+
+  // A commit that widens WINDOW must act from the coincidence load, not from
+  // the staging load about 3*SECTIONS + 21 cycles before it. Two channels
+  // that coincide only in the wide window are played with their vote edge
+  // between the two loads, where they must make no hit, and again after.
+  task automatic window_switch();
+    trg_hit_case cs;
+    image_t narrow;
+    int a;
+    int b;
+    int wide;
+    int first_rise;
+    int voters;
+    bit found;
+    longint k_start;
+    longint apply_pred;
+    longint apply;
+    longint vote_edge;
+    longint t_trig;
+
+    found = 0;
+    for (int attempt = 0; attempt < 50 && !found; attempt++) begin
+      cs = new;
+      cs.img = shadow;
+      cs.vote_k = 2;
+      cs.window = urange(1, 4);
+      wide = cs.window + urange(4, 12);
+      cs.ptc = 1023;
+      cs.trig_en = 1;
+      a = urand(CHANNELS);
+      b = (a + urange(1, CHANNELS - 1)) % CHANNELS;
+      cs.mask = (1 << a) | (1 << b);
+      cs.voters = cs.mask;
+      cs.trigger_channel = b;
+      for (int c = 0; c < CHANNELS; c++) begin
+        cs.stimulated[c] = c == a || c == b;
+        cs.offset[c] = 0;
+      end
+      cs.offset[a] = -urange(cs.window, wide - 1);
+      if (!case_channels(cs))
+        continue;
+      case_votes(cs, first_rise, voters);
+      if (first_rise != -1000)
+        continue;
+      narrow = cs.img;
+      cs.window = wide;
+      cs.img[ADDR_CONTROL] = control_word(1, cs.mask, 2, wide);
+      case_votes(cs, first_rise, voters);
+      found = first_rise == 0 && voters == cs.voters;
+    end
+    if (!found) begin
+      bench_error("testbench: no pair found for the window switch");
+      return;
+    end
+
+    commit_image(narrow);
+    wait_core(50);
+    write_image(cs.img);
+    k_start = cfg_index(now_ps()) + 30;
+    while (!cfg_edges_clear(k_start, 24))
+      k_start++;
+    apply_pred = first_core_after(cfg_edge_ps(k_start + commit_ack_cycles)) + apply_offset;
+    vote_edge = apply_pred + 8;
+    play_hit_case(cs, vote_edge);
+    commit(COMMIT_EXACT, apply, k_start);
+    commit_settle();
+    wait_until(vote_edge + 60);
+    if (last_trig >= vote_edge - 20)
+      bench_error($sformatf("trig_out after cycle %0d: WINDOW %0d acted before the coincidence loaded it", last_trig,
+                            wide));
+    note($sformatf("window switch: vote edge %0d cycles after the apply edge, window %0d to %0d", vote_edge - apply,
+                   int'(narrow[ADDR_CONTROL][19:16]) + 1, wide));
+
+    vote_edge = cyc + 200;
+    play_hit_case(cs, vote_edge);
+    wait_trig(vote_edge, 300, t_trig);
+    if (t_trig != vote_edge + 1)
+      bench_error($sformatf("widened window: vote planned to rise at cycle %0d, trig_out after cycle %0d", vote_edge,
+                            t_trig));
+    expect_events = (expect_events + 1) & 16'hFFFF;
+    expect_lost += cs.rises - 1;
+    expect_time = case_hit_time(cs, vote_edge);
+    expect_channels = cs.voters;
+    check_hit("widened window");
+  endtask
+
+  task automatic run_hit_time();
+    trg_hit_case cs;
+    bit [31:0] value;
+    bit done;
+    longint vote_edge;
+
+    start_run();
+    set_sources(SRC_ZERO);
+    ready_mode = READY_HIGH;
+    clear_expected();
+    check_hit("after start");
+
+    // marker hit on channel 3 alone
+    set_source(3, SRC_DC, MARKER_LEVEL);
+    wait_core(100);
+    calibrate(3, 1023);
+    expect_events = 1;
+    expect_time = count_at(last_trig - 1);
+    expect_channels = 4'b1000;
+    check_hit("marker");
+    marker_off(3);
+    wait_events(1, 8000);
+
+    // core reset alone, with a read held in it
+    fork
+      core_reset(40);
+      begin
+        wait (rst_core_n === 1'b0);
+        read_reg(ADDR_HIT_TIME, value);
+        if (value != 0)
+          bench_error($sformatf("HIT_TIME %h read across a core reset", value));
+      end
+    join
+    clear_expected();
+    check_hit("after a core reset");
+
+    // hits up to a count of 0xFFFF
+    hit_ramp(0, 32'h0000_FFFF);
+
+    // core reset alone, with a read in the first cycle after it
+    fork
+      core_reset(4);
+      begin
+        wait (rst_core_n === 1'b0);
+        wait (rst_core_n === 1'b1);
+        cfg_access(0, ADDR_HIT_CHANNELS, 0, value, done, 1);
+        if (!done || value != 0)
+          bench_error($sformatf("HIT_CHANNELS %h in the first read after a core reset", value));
+      end
+    join
+    clear_expected();
+    check_hit("after the second core reset");
+
+    // hit with TRIG_EN off
+    cs = new_hit_case(1023, 0);
+    commit_image(cs.img);
+    check_state("ready, trigger off", RING_READY, 0);
+    vote_edge = cyc + 200;
+    play_hit_case(cs, vote_edge);
+    wait_until(vote_edge + cs.last_rise + 20);
+    check_hit("hit with TRIG_EN off");
+
+    // reads racing the hits, up to the carry into bit 16
+    race_new = 0;
+    race_old = 0;
+    hit_ramp(1, 32'h0001_0000);
+    wait (rd_valid === 1'b1);
+    wait_events(live_events_done + 1, 8000);
+    window_switch();
+    if (race_new == 0 || race_old == 0)
+      bench_error($sformatf("race reads: %0d saw the new hit and %0d the old, both must occur", race_new, race_old));
+    for (int s = 0; s < 4; s++)
+      if (state_reads[s] == 0)
+        bench_error($sformatf("no STATUS read in ring state %0d", s));
+    note($sformatf("hit_time: STATUS read %0d times in fill, %0d ready, %0d post-trigger, %0d readout",
+                   state_reads[0], state_reads[1], state_reads[2], state_reads[3]));
+    read_status();
+  endtask
