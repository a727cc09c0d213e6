diff --git a/rtl/trg_regs.sv b/rtl/trg_regs.sv
index 824383f..55d02db 100644
--- a/rtl/trg_regs.sv
+++ b/rtl/trg_regs.sv
@@ -47,6 +47,8 @@ module trg_regs #(
   localparam logic [15:0] ADDR_EVENTS    = 16'h0006;
   localparam logic [15:0] ADDR_HIT_TIME  = 16'h0007;
   localparam logic [15:0] ADDR_HIT_CHAN  = 16'h0008;
+  localparam logic [15:0] ADDR_REVISION  = 16'h0009;
+  localparam logic [31:0] REVISION       = 32'h0000_0103;
 
 
   logic        request_q;
@@ -173,6 +175,9 @@ module trg_regs #(
     if (address_q == ADDR_ID) begin
       read_value = {24'h545247, 8'(SECTIONS)};
     end
+    if (address_q == ADDR_REVISION) begin
+      read_value = REVISION;
+    end
     if (hit_control) begin
       read_value = {12'd0, shadow_window, 6'd0, shadow_vote, shadow_mask, 3'd0, shadow_trig_en};
     end
diff --git a/tb/inari_trg_bench_pkg.sv b/tb/inari_trg_bench_pkg.sv
index c321c5f..fa7ab32 100644
--- a/tb/inari_trg_bench_pkg.sv
+++ b/tb/inari_trg_bench_pkg.sv
@@ -17,6 +17,7 @@ package inari_trg_bench_pkg;
   localparam int ADDR_EVENTS = 'h06;
   localparam int ADDR_HIT_TIME = 'h07;
   localparam int ADDR_HIT_CHANNELS = 'h08;
+  localparam int ADDR_REVISION = 'h09;
   localparam int ADDR_ALIGN = 'h10;
   localparam int ADDR_DELAY = 'h14;
   localparam int ADDR_THR = 'h18;
@@ -25,6 +26,9 @@ package inari_trg_bench_pkg;
 
   typedef bit [31:0] image_t [IMAGE_WORDS];
 
+  // release 1.3: MAJOR 1, MINOR 3
+  localparam bit [31:0] REVISION = 32'h0000_0103;
+
   // ring states as STATUS reports them
   localparam int RING_FILL = 0;
   localparam int RING_READY = 1;
diff --git a/tb/inari_trg_tb.sv b/tb/inari_trg_tb.sv
index 49c2e9b..76c3bbd 100644
--- a/tb/inari_trg_tb.sv
+++ b/tb/inari_trg_tb.sv
@@ -541,6 +541,8 @@ module inari_trg_tb;
   bit cfg_checks_on = 0;
   bit pre_reset_traffic = 0;
   int commit_count = 0;
+  longint last_transfer_ps = -1;
+  int last_access_cycles = 0;
   longint last_commit_edges[2];
   longint cut_at_ps = -1;
 
@@ -568,6 +570,8 @@ module inari_trg_tb;
   function automatic bit [31:0] expected_read(int addr);
     if (addr == ADDR_ID)
       return {24'h545247, 8'(sections)};
+    if (addr == ADDR_REVISION)
+      return REVISION;
     if (is_shadow_addr(addr, sections))
       return shadow[addr] & field_mask(addr);
     return 0;
@@ -626,6 +630,8 @@ module inari_trg_tb;
     end
     t_transfer = now_ps();
     k_transfer = cfg_index(t_transfer);
+    last_transfer_ps = t_transfer;
+    last_access_cycles = int'(k_transfer - k_start);
     rdata = rdata_seen;
     done = 1;
     if (trace)
diff --git a/tb/inari_trg_tb_runs.svh b/tb/inari_trg_tb_runs.svh
index 9d91e92..8b10600 100644
--- a/tb/inari_trg_tb_runs.svh
+++ b/tb/inari_trg_tb_runs.svh
@@ -1653,6 +1653,83 @@
 
   // Register map
 
+  int id_cycles;
+  int ro_write_cycles;
+  int revision_reads;
+  // away from both clk_cfg edges, at which the bench's monitor samples
+  real revision_cut_ns[3] = '{2.0, 12.0, 31.0};
+
+  // REVISION is served at once like ID, so unless a clk_cfg reset has just
+  // ended it may take no more clk_cfg cycles than the ID read of this run
+  task automatic check_revision(string where, input bit start_now = 0, input bit timed = 1);
+    bit [31:0] value;
+    bit done;
+    cfg_access(0, ADDR_REVISION, 0, value, done, start_now);
+    revision_reads++;
+    if (!done)
+      bench_error($sformatf("%s: read of REVISION cut off", where));
+    else if (value != REVISION)
+      bench_error($sformatf("%s: REVISION %h, expected %h", where, value, REVISION));
+    else if (timed && last_access_cycles > id_cycles)
+      bench_error($sformatf("%s: REVISION took %0d clk_cfg cycles, ID %0d", where, last_access_cycles, id_cycles));
+  endtask
+
+  // A clk_cfg reset cuts a status read at the given core cycle, and REVISION
+  // is read in the first cycle after the reset
+  task automatic revision_after_cut(int cut);
+    bit [31:0] value;
+    bit done;
+    longint k_start;
+    longint t_reset;
+    wait_commit_phase(k_start);
+    t_reset = core_edge_ps(first_core_after(cfg_edge_ps(k_start)) + cut) + core_period_ps / 2;
+    fork
+      cfg_access(0, ADDR_STATUS, 0, value, done, 0, k_start);
+      begin
+        #(real'(t_reset - now_ps()) / 1000.0);
+        rst_cfg_n = 0;
+        #160.0;
+        rst_cfg_n = 1;
+      end
+    join
+    check_revision($sformatf("status read cut at core cycle %0d", cut), 1, 0);
+  endtask
+
+  // A clk_cfg reset asserted in the acknowledge cycle of a REVISION read:
+  // no transfer, cfg_ack low at once, and REVISION read again in the first
+  // cycle after the reset
+  task automatic revision_reset_at_ack(real after_ns);
+    bit [31:0] value;
+    bit done;
+    bit acked;
+    fork
+      cfg_access(0, ADDR_REVISION, 0, value, done);
+      begin
+        // the acknowledge of this request, seen just after the edge that raised it
+        forever begin
+          @(posedge clk_cfg);
+          #0.5;
+          if (cfg_req === 1'b1 && cfg_ack === 1'b1)
+            break;
+        end
+        acked = 1;
+        #(after_ns - 0.5);
+        rst_cfg_n = 0;
+        #1.0;
+        if (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0)
+          bench_error($sformatf("cfg_ack %b cfg_rdata %h with rst_cfg_n low in a REVISION acknowledge",
+                                cfg_ack, cfg_rdata));
+        #159.0;
+        rst_cfg_n = 1;
+      end
+    join
+    if (!acked)
+      bench_error("testbench: no acknowledge of REVISION to cut");
+    if (done)
+      bench_error($sformatf("REVISION read completed although rst_cfg_n fell %0.1f ns into its acknowledge", after_ns));
+    check_revision($sformatf("first cycle after a reset %0.1f ns into a REVISION acknowledge", after_ns), 1, 0);
+  endtask
+
   task automatic run_registers();
     image_t img;
     bit [31:0] value;
@@ -1664,8 +1741,12 @@
     start_run();
     set_sources(SRC_ZERO);
     ready_mode = READY_HIGH;
+    revision_reads = 0;
 
     // reset values
+    read_reg(ADDR_ID, value);
+    id_cycles = last_access_cycles;
+    check_revision("after reset");
     for (int a = 0; a < 'h40; a++)
       read_reg(a, value);
 
@@ -1679,7 +1760,7 @@
     end
 
     // unmapped addresses: acknowledged, writes ignored, reads zero
-    for (int a = 9; a < 'h10; a++)
+    for (int a = ADDR_REVISION + 1; a < 'h10; a++)
       unmapped.push_back(a);
     for (int a = 'h1C; a < 'h20; a++)
       unmapped.push_back(a);
@@ -1696,6 +1777,19 @@
       unmapped.push_back(ADDR_HIT_TIME | (1 << bit_index));
       unmapped.push_back(ADDR_HIT_CHANNELS | (1 << bit_index));
     end
+
+    // REVISION aliases. With bit 4 or 5 set the address is THR_1 or a COEF
+    // register, which must return its own value and not REVISION.
+    for (int bit_index = 4; bit_index < 16; bit_index++) begin
+      int alias_addr;
+      alias_addr = ADDR_REVISION | (1 << bit_index);
+      if (is_shadow_addr(alias_addr, sections)) begin
+        write_reg(alias_addr, ~REVISION);
+        read_reg(alias_addr, value);
+      end else begin
+        unmapped.push_back(alias_addr);
+      end
+    end
     for (int i = 0; i < 16; i++)
       unmapped.push_back(urange('h40, 'hFFFF));
     foreach (unmapped[i]) begin
@@ -1719,17 +1813,39 @@
 
     // writes to read-only registers and COMMIT without bit 0
     write_reg(ADDR_ID, 32'hFFFF_FFFF);
+    ro_write_cycles = last_access_cycles;
     write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
     write_reg(ADDR_LOST_HITS, 32'hFFFF_FFFF);
     write_reg(ADDR_EVENTS, 32'hFFFF_FFFF);
     write_reg(ADDR_HIT_TIME, 32'hFFFF_FFFF);
     write_reg(ADDR_HIT_CHANNELS, 32'hFFFF_FFFF);
+    write_reg(ADDR_REVISION, 32'hFFFF_FFFF);
     write_reg(ADDR_COMMIT, 32'hFFFF_FFFE);
-    for (int a = 0; a < 9; a++)
+    check_revision("after a write of FFFFFFFF");
+    write_reg(ADDR_REVISION, 0);
+    check_revision("after a write of 0");
+    for (int a = 0; a < IMAGE_WORDS; a++)
       read_reg(a, value);
+    read_status();
 
     // a clk_cfg reset alone brings back the safe values
     cfg_reset(4);
+    check_revision("first cycle after a clk_cfg reset", 1, 0);
+    for (int a = 0; a < IMAGE_WORDS; a++)
+      read_reg(a, value);
+
+    // REVISION right after a status read and after one cut by a clk_cfg reset
+    cfg_access(0, ADDR_STATUS, 0, value, done, 0, -1, 1);
+    check_revision("back to back after a status read", 1);
+    for (int cut = 2; cut < 16; cut += 4)
+      revision_after_cut(cut);
+    for (int a = 0; a < IMAGE_WORDS; a++)
+      read_reg(a, value);
+
+    // rst_cfg_n early, before and after the falling edge in the acknowledge
+    // cycle of a REVISION read
+    foreach (revision_cut_ns[i])
+      revision_reset_at_ack(revision_cut_ns[i]);
     for (int a = 0; a < IMAGE_WORDS; a++)
       read_reg(a, value);
 
@@ -1737,7 +1853,26 @@
     set_source(3, SRC_DC, MARKER_LEVEL);
     wait_core(100);
     calibrate(3, 1023);
-    core_reset(4);
+    fork
+      core_reset(4);
+      begin
+        wait (rst_core_n === 1'b0);
+        wait (rst_core_n === 1'b1);
+        check_revision("first cycle after a core reset", 1);
+      end
+    join
+    wait_core(20);
+
+    // REVISION while the core is in reset
+    fork
+      core_reset(40);
+      begin
+        wait (rst_core_n === 1'b0);
+        check_revision("core in reset");
+        if (!core_in_reset())
+          bench_error("testbench: REVISION read ended after the core reset");
+      end
+    join
     wait_core(20);
 
     // writes during a commit are held and stay out of its set
@@ -1745,6 +1880,9 @@
     img[ADDR_THR + 3] = THR_OFF;
     write_image(img);
     commit(COMMIT_EXACT, apply);
+    check_revision("commit in flight");
+    if (last_transfer_ps > core_edge_ps(held_until_edge))
+      bench_error("testbench: REVISION read ended after the commit");
     read_reg(ADDR_THR + 2, value);
     read_reg(ADDR_ID, value);
     read_reg(ADDR_COMMIT, value);
@@ -1759,6 +1897,19 @@
     wait_core(100);
     read_status();
 
+    // a write to REVISION while a commit is in flight is acknowledged at
+    // once, like one to ID, and changes nothing
+    commit(COMMIT_EXACT, apply);
+    write_reg(ADDR_REVISION, 32'hFFFF_FFFF);
+    if (last_access_cycles > ro_write_cycles)
+      bench_error($sformatf("write to REVISION during a commit took %0d clk_cfg cycles, one to ID %0d",
+                            last_access_cycles, ro_write_cycles));
+    else if (last_transfer_ps > core_edge_ps(held_until_edge))
+      bench_error("testbench: REVISION write ended after the commit");
+    check_revision("after a write to REVISION during a commit", 0, 0);
+    wait_core(100);
+    read_status();
+
     // COMMIT without bit 0 starts nothing
     write_reg(ADDR_THR + 3, THR_OFF);
     write_reg(ADDR_COMMIT, 0);
@@ -1770,6 +1921,7 @@
     wait_core(100);
     read_status();
     read_reg(ADDR_COMMIT, value);
+    note($sformatf("registers: %0d REVISION reads, ID read in %0d clk_cfg cycles", revision_reads, id_cycles));
   endtask
 
   // Hit time and channels
