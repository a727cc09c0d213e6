`timescale 1ns / 1ps

// Top-level testbench of inari_trg
module inari_trg_tb;
  import inari_trg_bench_pkg::*;

  localparam longint CFG_PERIOD_PS = 40000;
  localparam int LAG = 128;
  localparam int REC = 512;

  localparam int SRC_ZERO = 0;
  localparam int SRC_DC = 1;
  localparam int SRC_NOISE = 2;
  localparam int SRC_TONE = 3;
  localparam int SRC_RANDOM = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  localparam int COMMIT_EXACT = 0;
  localparam int COMMIT_MARKER = 2;
  localparam int COMMIT_MARKER_LATE = 3;
  localparam int COMMIT_BRANCH = 4;

  localparam int MARKER_LEVEL = 1000;
  localparam int MARKER_SUM = 16 * ((16 * MARKER_LEVEL * MARKER_LEVEL) >> 12);

  // Ports

  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  logic [95:0] smp_data;
  logic trig_out;
  logic [31:0] rd_data;
  logic rd_valid;
  logic rd_first;
  logic rd_ready;
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  inari_trg dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .smp_data(smp_data),
    .trig_out(trig_out),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .rd_first(rd_first),
    .rd_ready(rd_ready),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run selection and bookkeeping

  string test_name;
  bit trace;
  longint unsigned seed;
  longint unsigned rng;
  int sections;
  int bench_errors;
  int fail_linger;

  function automatic int urand(int n);
    longint unsigned v;
    v = next_random(rng);
    return int'(v % longint'(n));
  endfunction

  function automatic int urange(int lo, int hi);
    return lo + urand(hi - lo + 1);
  endfunction

  function automatic void bench_error(string msg);
    bench_errors++;
    if (bench_errors <= 20)
      $display("BENCH FAIL %0t %s", $realtime, msg);
  endfunction

  function automatic void note(string msg);
    $display("note %s", msg);
  endfunction

  // Clocks

  real period_ns;
  longint core_period_ps;
  longint core_high_ps;
  longint core_low_ps;
  longint cfg_offset_ps;

  // Through a real variable: Verilator mis-scales $realtime inside a cast
  function automatic longint now_ps();
    real t_ns;
    t_ns = $realtime;
    return longint'($floor(t_ns * 1000.0 + 0.5));
  endfunction

  function automatic longint core_edge_ps(longint e);
    return core_low_ps + e * core_period_ps;
  endfunction

  function automatic longint first_core_after(longint t_ps);
    if (t_ps < core_low_ps)
      return 0;
    return (t_ps - core_low_ps) / core_period_ps + 1;
  endfunction

  function automatic longint last_core_before(longint t_ps);
    return first_core_after(t_ps - 1) - 1;
  endfunction

  function automatic longint cfg_edge_ps(longint k);
    return cfg_offset_ps + k * CFG_PERIOD_PS;
  endfunction

  function automatic longint cfg_index(longint t_ps);
    return (t_ps - cfg_offset_ps + 5000) / CFG_PERIOD_PS;
  endfunction

  // A clk_cfg edge close to a clk_core edge lets the synchronizers take
  // either cycle, so commits are issued only where the edges stay apart.
  function automatic bit cfg_edges_clear(longint k_first, int count);
    longint d;
    for (longint k = k_first; k < k_first + count; k++) begin
      d = (cfg_edge_ps(k) - core_low_ps) % core_period_ps;
      if (d < 0)
        d += core_period_ps;
      if (d < 25 || d > core_period_ps - 25)
        return 0;
    end
    return 1;
  endfunction

  initial begin
    period_ns = 6.667;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = longint'($floor(period_ns * 1000.0 + 0.5));
    core_high_ps = core_period_ps / 2;
    core_low_ps = core_period_ps - core_high_ps;
    cfg_offset_ps = 5000 + (core_period_ps * 41) / 100 + 313;
    clk_core = 0;
    clk_cfg = 0;
    fork
      forever begin
        #(real'(core_low_ps) / 1000.0);
        clk_core = 1;
        #(real'(core_high_ps) / 1000.0);
        clk_core = 0;
      end
      begin
        #(real'(cfg_offset_ps) / 1000.0);
        forever begin
          clk_cfg = 1;
          #20.0;
          clk_cfg = 0;
          #20.0;
        end
      end
    join_none
  end

  // Core cycle count and the core's own view of its reset

  longint cyc = -1;
  int core_release_count = 0;
  int core_resets = 0;
  bit core_edge_normal = 0;
  longint core_ring_start = 0;

  always @(posedge clk_core) begin
    cyc = cyc + 1;
    core_edge_normal = rst_core_n === 1'b1 && core_release_count == 2;
    if (rst_core_n !== 1'b1) begin
      if (core_release_count != 0)
        core_resets++;
      core_release_count = 0;
    end
    else if (core_release_count < 2)
      core_release_count++;
    if (core_release_count == 2 && !core_edge_normal && rst_core_n === 1'b1)
      core_ring_start = cyc + 1;
  end

  function automatic bit core_in_reset();
    return rst_core_n !== 1'b1 || core_release_count < 2;
  endfunction

  int cfg_release_count = 0;
  bit cfg_edge_normal = 0;

  always @(posedge clk_cfg) begin
    cfg_edge_normal = rst_cfg_n === 1'b1 && cfg_release_count == 2;
    if (rst_cfg_n !== 1'b1)
      cfg_release_count = 0;
    else if (cfg_release_count < 2)
      cfg_release_count++;
  end

  // Sample sources, one per channel

  int src_kind[CHANNELS];
  int src_level[CHANNELS];
  int src_amp[CHANNELS];
  real src_step[CHANNELS];
  longint src_origin[CHANNELS];
  bit src_hold[CHANNELS];
  int impulse_rate;
  int impulse_channels;
  int impulse_min;
  int impulse_max;
  int ready_mode;
  int ready_percent;

  typedef struct packed {
    longint cycle;
    int ch;
    bit [23:0] pair;
  } impulse_t;

  impulse_t impulses[$];
  bit [23:0] pair_driven[CHANNELS];

  function automatic void set_source(int c, int kind, int level = 0, int amp = 0);
    src_kind[c] = kind;
    src_level[c] = level;
    src_amp[c] = amp;
    src_hold[c] = 0;
  endfunction

  function automatic void set_sources(int kind, int level = 0, int amp = 0);
    for (int c = 0; c < CHANNELS; c++)
      set_source(c, kind, level, amp);
  endfunction

  function automatic void set_tone(int c, int amp, real radians_per_sample, longint origin);
    src_kind[c] = SRC_TONE;
    src_amp[c] = amp;
    src_step[c] = radians_per_sample;
    src_origin[c] = origin;
    src_hold[c] = 0;
  endfunction

  function automatic void schedule_impulse(longint cycle, int c, int even_value, int odd_value);
    impulse_t imp;
    int i;
    imp.cycle = cycle;
    imp.ch = c;
    imp.pair = {12'(odd_value), 12'(even_value)};
    i = 0;
    while (i < impulses.size() && impulses[i].cycle <= cycle)
      i++;
    impulses.insert(i, imp);
  endfunction

  function automatic int clip12(int v);
    if (v > 2047)
      return 2047;
    if (v < -2048)
      return -2048;
    return v;
  endfunction

  function automatic bit [23:0] source_pair(int c, longint e);
    int even;
    int odd;
    real phase;
    even = 0;
    odd = 0;
    case (src_kind[c])
      SRC_DC: begin
        even = src_level[c];
        odd = src_level[c];
      end
      SRC_NOISE: begin
        even = clip12(src_level[c] + urange(-src_amp[c], src_amp[c]));
        odd = clip12(src_level[c] + urange(-src_amp[c], src_amp[c]));
      end
      SRC_TONE: begin
        phase = src_step[c] * real'(2 * (e - src_origin[c]));
        even = clip12(int'(real'(src_amp[c]) * $cos(phase)));
        odd = clip12(int'(real'(src_amp[c]) * $cos(phase + src_step[c])));
      end
      SRC_RANDOM: begin
        even = urange(-2048, 2047);
        odd = urange(-2048, 2047);
      end
      default: ;
    endcase
    return {12'(odd), 12'(even)};
  endfunction

  // Tone samples as source_pair makes them, for the probe
  function automatic bit [23:0] tone_pair(int amp, real step, longint index);
    int even;
    int odd;
    real phase;
    phase = step * real'(2 * index);
    even = clip12(int'(real'(amp) * $cos(phase)));
    odd = clip12(int'(real'(amp) * $cos(phase + step)));
    return {12'(odd), 12'(even)};
  endfunction

  // Records of every core cycle, for the model that follows behind

  bit [95:0] rec_pins[REC];
  bit rec_rst[REC];
  bit rec_ready[REC];
  logic rec_trig[REC];
  logic rec_valid[REC];
  logic rec_first[REC];
  logic [31:0] rec_data[REC];

  bit checks_on = 0;
  longint check_from = -1;
  trg_model models[$];
  longint model_t;
  int model_count;

  // live view of the outputs, for the sequencer
  longint trig_count = 0;
  longint last_trig = -1;
  bit live_valid_prev = 0;
  bit live_first_prev = 0;
  int live_words = 0;
  int live_events_done = 0;
  longint live_first_transfer = -1;
  longint live_last_done = -1;

  // a marker commit whose apply edge is learned from trig_out
  trg_commit marker;
  longint marker_first_core;
  bit marker_regular;
  int marker_window;
  longint apply_offset = -1000;
  int commit_ack_cycles = -1;
  longint held_until_edge = -1;

  function automatic void live_monitor(longint t);
    bit transfer;
    if (!checks_on)
      return;
    if (trig_out === 1'b1) begin
      if (trace)
        $display("trace trig_out after cycle %0d", t);
      trig_count++;
      last_trig = t;
      if (marker != null && marker.apply_edge < 0 && t >= marker_first_core)
        resolve_marker(t);
    end
    if (marker != null && marker.apply_edge < 0 && t > marker_first_core + marker_window + 3 * sections + 21) begin
      bench_error($sformatf("marker commit %0d gave no trig_out by cycle %0d", marker.id, t));
      marker.apply_edge = marker_first_core + (apply_offset > -1000 ? apply_offset : 6);
    end

    transfer = live_valid_prev && rd_ready === 1'b1;
    if (core_in_reset()) begin
      live_words = 0;
    end else if (transfer) begin
      if (live_first_prev) begin
        live_words = 1;
        live_first_transfer = t;
      end else begin
        live_words++;
      end
      if (live_words == EVENT_WORDS) begin
        live_events_done++;
        live_last_done = t;
        live_words = 0;
      end
    end
    live_valid_prev = rd_valid === 1'b1;
    live_first_prev = rd_first === 1'b1;
  endfunction

  function automatic void resolve_marker(longint t);
    longint apply;
    apply = t - (3 * sections + 21);
    if (apply < marker_first_core - 4 || apply > marker_first_core + marker_window) begin
      bench_error($sformatf("marker commit %0d: trig_out at cycle %0d puts the apply edge at %0d, %0d cycles from the request",
                            marker.id, t, apply, apply - marker_first_core));
    end
    if (marker_regular) begin
      if (apply_offset <= -1000) begin
        apply_offset = apply - marker_first_core;
        note($sformatf("apply edge %0d cycles after the first clk_core edge after the COMMIT transfer",
                       apply_offset));
      end else if (apply - marker_first_core != apply_offset) begin
        bench_error($sformatf("commit %0d applied at cycle %0d, %0d cycles after its request where earlier commits took %0d",
                              marker.id, apply, apply - marker_first_core, apply_offset));
      end
    end
    marker.apply_edge = apply;
    held_until_edge = apply + 3 * sections + 18;
  endfunction

  // Steps every live model up to the cycle LAG behind, forking a model where
  // a commit may have been dropped and dropping the models the outputs refute
  function automatic void step_models(longint upto);
    int n;
    int alive;
    int slot;
    trg_model copy;
    while (models.size() > 0 && model_t <= upto) begin
      slot = int'(model_t % REC);
      n = models.size();
      for (int i = 0; i < n; i++) begin
        if (models[i].branch_due(model_t)) begin
          copy = models[i].clone($sformatf("model%0d", ++model_count));
          models[i].drop_next();
          models.push_back(copy);
        end
      end
      foreach (models[i])
        models[i].step(model_t, rec_rst[slot], rec_pins[slot], rec_ready[slot], rec_trig[slot], rec_valid[slot],
                       rec_first[slot], rec_data[slot]);
      alive = 0;
      foreach (models[i])
        if (models[i].errors == 0)
          alive++;
      if (alive == 0) begin
        foreach (models[i])
          foreach (models[i].messages[j])
            bench_error(models[i].messages[j]);
        models = {};
      end else begin
        for (int i = models.size() - 1; i >= 0; i--)
          if (models[i].errors > 0)
            models.delete(i);
      end
      model_t++;
    end
  endfunction

  function automatic void push_commit(trg_commit cm);
    foreach (models[i])
      models[i].push_commit(cm);
  endfunction

  function automatic void push_status_read(int addr, bit [31:0] value, longint first_edge, longint last_edge);
    foreach (models[i])
      models[i].add_status_read(addr, value, first_edge, last_edge);
  endfunction

  function automatic void push_hit_read(bit [31:0] events_value, bit [31:0] time_value, bit [31:0] channels_value,
                                        longint last_edge);
    foreach (models[i])
      models[i].add_hit_read(events_value, time_value, channels_value, last_edge);
  endfunction

  always @(negedge clk_core) begin
    longint t;
    int slot;
    bit [95:0] pins;
    t = cyc;
    slot = int'(t % REC);
    if (t >= 0) begin
      rec_pins[slot] = smp_data;
      rec_ready[slot] = rd_ready === 1'b1;
      rec_rst[slot] = !core_edge_normal || rst_core_n !== 1'b1;
      rec_trig[slot] = trig_out;
      rec_valid[slot] = rd_valid;
      rec_first[slot] = rd_first;
      rec_data[slot] = rd_data;
      if (checks_on && check_from < 0 && rec_rst[slot])
        check_from = t;
      live_monitor(t);
      if (check_from >= 0 && models.size() > 0)
        step_models(t - LAG);
    end

    // stimulus for the next edge
    while (impulses.size() > 0 && impulses[0].cycle <= t) begin
      if (checks_on)
        bench_error($sformatf("testbench: impulse for cycle %0d scheduled too late", impulses[0].cycle));
      void'(impulses.pop_front());
    end
    for (int c = 0; c < CHANNELS; c++)
      if (!src_hold[c])
        pair_driven[c] = source_pair(c, t + 1);
    if (impulse_rate > 0 && urand(impulse_rate) == 0) begin
      int c;
      int value;
      c = urand(CHANNELS);
      if (impulse_channels[c]) begin
        value = urange(impulse_min, impulse_max) * (urand(2) ? 1 : -1);
        if (urand(2))
          pair_driven[c][11:0] = 12'(value);
        else
          pair_driven[c][23:12] = 12'(value);
      end
    end
    while (impulses.size() > 0 && impulses[0].cycle == t + 1) begin
      pair_driven[impulses[0].ch] = impulses[0].pair;
      void'(impulses.pop_front());
    end
    for (int c = 0; c < CHANNELS; c++)
      pins[24 * c +: 24] = pair_driven[c];
    smp_data = pins;
    case (ready_mode)
      READY_HIGH: rd_ready = 1;
      READY_LOW: rd_ready = 0;
      default: rd_ready = urand(100) < ready_percent;
    endcase

    if (bench_errors > 0) begin
      fail_linger++;
      if (fail_linger > LAG + 16) begin
        $display("BENCH FAIL %s: %0d errors", test_name, bench_errors);
        $finish;
      end
    end
  end

  // Register port: monitor, shadow copy and master

  image_t shadow;
  bit ack_seen = 0;
  logic [31:0] rdata_seen;
  bit cfg_checks_on = 0;
  bit pre_reset_traffic = 0;
  int commit_count = 0;
  longint last_transfer_ps = -1;
  int last_access_cycles = 0;
  longint last_commit_edges[2];
  longint cut_at_ps = -1;

  // A core reset withdraws a status read's cfg_ack between edges, and
  // cfg_rdata keeps the withdrawn value until the next clk_cfg edge
  realtime cfg_edge_time;
  bit      answer_withdrawn;
  always @(posedge clk_cfg) begin
    cfg_edge_time = $realtime;
    answer_withdrawn = 0;
  end
  always @(negedge cfg_ack) begin
    if (rst_core_n === 1'b0 && $realtime != cfg_edge_time)
      answer_withdrawn = 1;
  end

  always @(negedge clk_cfg) begin
    ack_seen = cfg_ack === 1'b1;
    rdata_seen = cfg_rdata;
    if (cfg_checks_on) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
        bench_error($sformatf("cfg_ack is %b", cfg_ack));
      else if (cfg_ack === 1'b1 && !cfg_edge_normal)
        bench_error("cfg_ack high while the register port is in reset");
      else if (cfg_ack === 1'b1 && cfg_req !== 1'b1)
        bench_error("cfg_ack high with cfg_req low");
      if (!(cfg_ack === 1'b1 && cfg_req === 1'b1 && cfg_we === 1'b0) && !answer_withdrawn && cfg_rdata !== 32'h0)
        bench_error($sformatf("cfg_rdata is %h outside a read acknowledge", cfg_rdata));
    end
  end

  always @(negedge rst_cfg_n) begin
    safe_image(shadow);
    held_until_edge = -1;
    cfg_req = 0;
  end

  function automatic bit [31:0] expected_read(int addr);
    if (addr == ADDR_ID)
      return {24'h545247, 8'(sections)};
    if (addr == ADDR_REVISION)
      return revision;
    if (is_shadow_addr(addr, sections))
      return shadow[addr] & field_mask(addr);
    return 0;
  endfunction

  // One transfer. Starts right away when start_now is set, otherwise after
  // clk_cfg edge start_edge (or the next edge). Returns done = 0 when a
  // clk_cfg reset cuts it off.
  task automatic cfg_access(input bit we, input int addr, input bit [31:0] wdata, output bit [31:0] rdata,
                            output bit done, input bit start_now = 0, input longint start_edge = -1,
                            input bit keep_request = 0);
    longint k_start;
    longint k_transfer;
    longint t_transfer;
    int waited;
    bit needs_core;
    bit held_type;
    bit judged;
    int resets_at_start;

    done = 0;
    rdata = 0;
    if (!start_now) begin
      if (start_edge >= 0) begin
        while (cfg_index(now_ps()) < start_edge || now_ps() < cfg_edge_ps(start_edge))
          @(posedge clk_cfg);
      end else begin
        @(posedge clk_cfg);
      end
      #1;
    end
    if (rst_cfg_n !== 1'b1)
      return;
    judged = cfg_checks_on;
    k_start = cfg_index(now_ps());
    resets_at_start = core_in_reset() ? -1 : core_resets;
    cfg_req = 1;
    cfg_we = we;
    cfg_addr = 16'(addr);
    cfg_wdata = wdata;
    waited = 0;
    forever begin
      @(posedge clk_cfg or negedge rst_cfg_n);
      if (rst_cfg_n !== 1'b1) begin
        cfg_req = 0;
        return;
      end
      if (ack_seen)
        break;
      waited++;
      if (waited > 4000) begin
        bench_error($sformatf("register access to %h not acknowledged in 4000 clk_cfg cycles", addr));
        cfg_req = 0;
        return;
      end
    end
    t_transfer = now_ps();
    k_transfer = cfg_index(t_transfer);
    last_transfer_ps = t_transfer;
    last_access_cycles = int'(k_transfer - k_start);
    rdata = rdata_seen;
    done = 1;
    if (trace)
      $display("trace cfg %s %h data %h, clk_cfg edges %0d to %0d, core cycle %0d", we ? "write" : "read", addr,
               we ? wdata : rdata, k_start, k_transfer, cyc);
    if (!keep_request) begin
      #1;
      cfg_req = 0;
    end
    if (!judged)
      return;

    // holding rules: status reads wait for the core, shadow and COMMIT
    // writes and status reads wait behind a commit, reads never wait
    needs_core = !we && is_status_addr(addr);
    held_type = needs_core || (we && (is_shadow_addr(addr, sections) || addr == ADDR_COMMIT));
    if (needs_core && core_in_reset())
      bench_error($sformatf("status read of %h acknowledged while the core is in reset", addr));
    if (held_type && held_until_edge >= 0 && t_transfer <= core_edge_ps(held_until_edge))
      bench_error($sformatf("access to %h acknowledged at clk_cfg edge %0d before the commit's set was loaded at cycle %0d",
                            addr, k_transfer, held_until_edge));
    if (held_type && core_resets == resets_at_start && k_transfer - k_start > 32)
      bench_error($sformatf("access to %h took %0d clk_cfg cycles with the core out of reset", addr,
                            k_transfer - k_start));
    if (!we && !is_status_addr(addr) && k_transfer - k_start > 16)
      bench_error($sformatf("read of %h took %0d clk_cfg cycles", addr, k_transfer - k_start));

    if (we) begin
      if (is_shadow_addr(addr, sections))
        shadow[addr] = wdata & field_mask(addr);
      if (addr == ADDR_COMMIT && wdata[0])
        last_commit_edges = {k_start, k_transfer};
    end else if (is_status_addr(addr)) begin
      push_status_read(addr, rdata, first_core_after(cfg_edge_ps(k_start + 1)), last_core_before(t_transfer));
    end else if (rdata !== expected_read(addr)) begin
      bench_error($sformatf("read of %h gave %h, expected %h", addr, rdata, expected_read(addr)));
    end
  endtask

  task automatic write_reg(int addr, bit [31:0] value);
    bit [31:0] rdata;
    bit done;
    cfg_access(1, addr, value, rdata, done);
    if (!done)
      bench_error($sformatf("write of %h cut off", addr));
  endtask

  task automatic read_reg(int addr, output bit [31:0] value);
    bit done;
    cfg_access(0, addr, 0, value, done);
    if (!done)
      bench_error($sformatf("read of %h cut off", addr));
  endtask

  int hit_reads = 0;
  int hit_reads_after_hit = 0;

  // Each status read is a snapshot of its own. HIT_TIME and HIT_CHANNELS
  // read between two equal EVENTS reads belong to the hit that EVENTS
  // counted last, as long as no core reset came between.
  task automatic read_hit(output bit [31:0] events_value, output bit [31:0] time_value,
                          output bit [31:0] channels_value, output bit coherent);
    bit [31:0] again;
    int resets_before;
    resets_before = core_resets;
    read_reg(ADDR_EVENTS, events_value);
    read_reg(ADDR_HIT_TIME, time_value);
    read_reg(ADDR_HIT_CHANNELS, channels_value);
    read_reg(ADDR_EVENTS, again);
    coherent = again == events_value && core_resets == resets_before && !core_in_reset();
    if (coherent && cfg_checks_on) begin
      push_hit_read(events_value, time_value, channels_value, last_core_before(now_ps()));
      hit_reads++;
      if (events_value != 0)
        hit_reads_after_hit++;
    end
  endtask

  task automatic read_status();
    bit [31:0] value;
    bit [31:0] time_value;
    bit [31:0] channels_value;
    bit coherent;
    read_reg(ADDR_STATUS, value);
    read_reg(ADDR_LOST_HITS, value);
    read_hit(value, time_value, channels_value, coherent);
  endtask

  // Writes the registers where the shadow differs from img
  task automatic write_image(input image_t img, input bit all = 0);
    for (int a = 0; a < IMAGE_WORDS; a++)
      if (is_shadow_addr(a, sections) && (all || shadow[a] != (img[a] & field_mask(a))))
        write_reg(a, img[a]);
  endtask

  // Waits for a stretch of clk_cfg edges clear of clk_core edges
  task automatic wait_commit_phase(output longint k_start);
    k_start = cfg_index(now_ps()) + 1;
    while (!cfg_edges_clear(k_start, 24))
      k_start++;
  endtask

  task automatic commit(input int kind, output longint apply_edge, input longint start_edge = -1,
                        input bit start_now = 0);
    bit [31:0] rdata;
    bit done;
    longint k_start;
    longint first_core;
    trg_commit cm;

    apply_edge = -1;
    if (!start_now) begin
      if (start_edge < 0)
        wait_commit_phase(k_start);
      else
        k_start = start_edge;
    end
    cfg_access(1, ADDR_COMMIT, 1, rdata, done, start_now, start_now ? -1 : k_start);

    if (!done)
      return;
    first_core = first_core_after(cfg_edge_ps(last_commit_edges[1]));
    if (commit_ack_cycles < 0 && kind == COMMIT_MARKER)
      commit_ack_cycles = int'(last_commit_edges[1] - last_commit_edges[0]);
    if (core_in_reset() && kind != COMMIT_MARKER_LATE)
      bench_error("testbench: COMMIT completed while the core is in reset");
    cm = new;
    cm.id = ++commit_count;
    cm.img = shadow;
    cm.branch = kind == COMMIT_BRANCH;
    if (kind == COMMIT_EXACT || kind == COMMIT_BRANCH) begin
      if (apply_offset <= -1000)
        bench_error("testbench: exact commit before the apply edge was learned");
      cm.apply_edge = first_core + apply_offset;
    end else begin
      cm.apply_edge = -1;
      marker = cm;
      marker_first_core = first_core;
      marker_regular = kind == COMMIT_MARKER;
      marker_window = marker_regular ? 64 : 200;
    end

    // A clk_cfg reset drops a commit when the core sees the request low
    // (within three cycles) before its three-cycle check, and cannot stop
    // one whose apply edge has passed. Only the cycles between are open.
    if (kind == COMMIT_BRANCH && cut_at_ps >= 0) begin
      if (first_core_after(cut_at_ps) + 3 <= cm.apply_edge - 2)
        return;
      if (cut_at_ps > core_edge_ps(cm.apply_edge))
        cm.branch = 0;
    end
    push_commit(cm);
    if (kind == COMMIT_EXACT)
      held_until_edge = cm.apply_edge + 3 * sections + 18;
    else if (kind != COMMIT_MARKER && kind != COMMIT_MARKER_LATE)
      held_until_edge = -1;
    apply_edge = cm.apply_edge;
  endtask

  // A held shadow write, acknowledged once the commit handshake is idle
  task automatic commit_settle();
    write_reg(ADDR_POSTTRIG, shadow[ADDR_POSTTRIG]);
  endtask

  task automatic commit_image(input image_t img, input int kind = COMMIT_EXACT);
    longint apply;
    write_image(img);
    commit(kind, apply);
    commit_settle();
  endtask


  // Waits

  task automatic wait_core(int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_until(longint t);
    while (cyc < t)
      @(negedge clk_core);
  endtask

  task automatic wait_events(int n, int limit);
    longint start;
    start = cyc;
    while (live_events_done < n) begin
      @(negedge clk_core);
      if (cyc - start > limit) begin
        bench_error($sformatf("event %0d not read out in %0d cycles", n, limit));
        return;
      end
    end
  endtask

  task automatic wait_trig(longint after, int limit, output longint t_trig);
    t_trig = -1;
    while (!(last_trig >= after)) begin
      @(negedge clk_core);
      if (cyc - after > limit)
        return;
    end
    t_trig = last_trig;
  endtask

  task automatic wait_marker();
    while (marker != null && marker.apply_edge < 0)
      @(negedge clk_core);
  endtask

  // Resets

  // Returns once the core is out of reset, with core_ring_start its first cycle
  task automatic core_reset(int cycles);
    @(posedge clk_core);
    #(real'(core_period_ps) / 4000.0);
    rst_core_n = 0;
    core_ring_start = -1;
    #(real'(core_period_ps * cycles) / 1000.0);
    rst_core_n = 1;
    while (core_ring_start < 0 || cyc < core_ring_start)
      @(negedge clk_core);
  endtask

  task automatic cfg_reset(int cycles);
    @(posedge clk_cfg);
    #20.0;
    rst_cfg_n = 0;
    #(40.0 * cycles);
    rst_cfg_n = 1;
  endtask

  // Both asserted in one instant, each held for its own minimum
  task automatic reset_both(int core_cycles, int cfg_cycles);
    @(posedge clk_core);
    #(real'(core_period_ps) / 4000.0);
    while (now_ps() % CFG_PERIOD_PS == cfg_offset_ps % CFG_PERIOD_PS) begin
      @(posedge clk_core);
      #(real'(core_period_ps) / 4000.0);
    end
    rst_core_n = 0;
    rst_cfg_n = 0;
    core_ring_start = -1;
    checks_on = 1;
    cfg_checks_on = 1;
    fork
      begin
        #(real'(core_period_ps * core_cycles) / 1000.0);
        rst_core_n = 1;
      end
      begin
        #(40.0 * cfg_cycles);
        rst_cfg_n = 1;
      end
    join
  endtask

  // Random traffic on every input, then both resets at their minimum length
  task automatic start_run(int pre_cycles = 40);
    bit [31:0] id;
    trg_model m;

    rst_core_n = 1;
    rst_cfg_n = 1;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    set_sources(SRC_RANDOM);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    pre_reset_traffic = 1;
    fork
      while (pre_reset_traffic) begin
        bit [31:0] rdata;
        bit done;
        cfg_access(urand(2), urand(2) ? urange(0, 'h30) : urand('h10000), next_random(rng), rdata, done);
      end
    join_none
    wait_core(pre_cycles + urand(20));
    pre_reset_traffic = 0;
    reset_both(4, 4);
    safe_image(shadow);
    set_sources(SRC_ZERO);
    ready_mode = READY_HIGH;
    sections = 2;
    read_reg(ADDR_ID, id);
    sections = int'(id[7:0]);
    if (id[31:8] !== 24'h545247 || sections < 1 || sections > MAX_SECTIONS) begin
      bench_error($sformatf("ID reads %h", id));
      sections = 2;
    end
    m = new("model0", sections);
    m.trace = trace;
    model_count = 0;
    models.push_back(m);
    model_t = check_from;
  endtask

  task automatic finish_run();
    int limit;
    limit = 0;
    wait_core(LAG + 8);
    if (models.size() > 1)
      bench_error($sformatf("%0d outcomes of a cut commit still fit the outputs", models.size()));
    if (models.size() == 0)
      bench_error("no model left");
    if (bench_errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, bench_errors);
      $finish;
    end
    $display("note %s: %0d cycles, %0d commits, %0d hits accepted, %0d refused, %0d events read", test_name, cyc,
             commit_count, models[0].hits_accepted, models[0].hits_refused, models[0].events_read);
    $display("note %s: %0d events frozen on the first pair of a word, %0d on the second", test_name,
             models[0].freeze_even, models[0].freeze_odd);
    $display("note %s: %0d reads of the hit registers checked, %0d of them after an accepted hit", test_name,
             hit_reads, hit_reads_after_hit);
    $display("BENCH PASS");
    $finish;
  endtask

  // Sets

  function automatic void random_coefficients(inout image_t img, input int c, input int max_a2 = 40);
    for (int s = 0; s < sections; s++) begin
      int a2;
      int a1;
      a2 = urange(-max_a2, max_a2);
      a1 = urange(-(64 + a2) + 8, (64 + a2) - 8);
      img[ADDR_COEF + 4 * c + s] = coef_word(a1, a2);
    end
  endfunction

  // Largest boxcar sum of one impulse through a channel at given coefficients
  function automatic longint impulse_peak(input image_t img, input int c, input int even_value,
                                          output int crossing_pair, input longint thr_value = -1);
    trg_channel_probe probe;
    int a1_values[MAX_SECTIONS];
    int a2_values[MAX_SECTIONS];
    longint sum_even;
    longint sum_odd;
    longint peak;
    probe = new(sections);
    for (int s = 0; s < MAX_SECTIONS; s++) begin
      a1_values[s] = s < sections ? int'($signed(img[ADDR_COEF + 4 * c + s][7:0])) : 0;
      a2_values[s] = s < sections ? int'($signed(img[ADDR_COEF + 4 * c + s][15:8])) : 0;
    end
    probe.set_coefficients(c, a1_values, a2_values);
    peak = 0;
    crossing_pair = -1;
    for (int p = 0; p < 120; p++) begin
      probe.push(c, p == 0 ? {12'h0, 12'(even_value)} : 24'h0, sum_even, sum_odd);
      if (p >= 8) begin
        if (sum_even > peak)
          peak = sum_even;
        if (sum_odd > peak)
          peak = sum_odd;
        if (thr_value >= 0 && crossing_pair < 0 && (sum_even > thr_value || sum_odd > thr_value))
          crossing_pair = p - 8;
      end
    end
    return peak;
  endfunction

  // Cycles from the capture of an impulse to trig_out, for a crossing pair
  function automatic int hit_latency(int crossing_pair, int align_value, int delay_value);
    return 3 + align_value + crossing_pair + 3 * sections + 17 + 4 + delay_value;
  endfunction

  // Marker commit: a constant level on one channel crosses its new threshold
  // from the tagged pair on, so trig_out gives the apply edge
  task automatic calibrate(int c, int ptc, int kind = COMMIT_MARKER, int marker_thr = MARKER_SUM - 1);
    image_t img;
    longint apply;
    if (src_kind[c] != SRC_DC && src_kind[c] != SRC_NOISE)
      set_source(c, SRC_DC, MARKER_LEVEL);
    wait_core(80);
    img = shadow;
    img[ADDR_THR + c] = marker_thr;
    img[ADDR_DELAY + c] = 0;
    img[ADDR_CONTROL] = control_word(1, 1 << c, 1, 1);
    img[ADDR_POSTTRIG] = ptc;
    write_image(img);
    commit(kind, apply);
    commit_settle();
    wait_marker();
  endtask

  `include "inari_trg_tb_runs.svh"

  // Watchdog

  initial begin
    #5ms;
    bench_error("watchdog: run did not finish in 5 ms of simulated time");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    // No default: each build gives the value that it must read back
    if (!$value$plusargs("revision=%h", revision)) begin
      $display("BENCH FAIL %s: no +revision=HHHHHHHH given, the expected REVISION value", test_name);
      $fatal(1, "no +revision plusarg");
    end
    trace = $test$plusargs("trace");
    rng = seed * 64'h2545_F491_4F6C_DD1D;
    foreach (test_name[i])
      rng = rng * 31 + longint'(test_name[i]);
    bench_errors = 0;
    fail_linger = 0;
    impulse_rate = 0;
    safe_image(shadow);
    for (int c = 0; c < CHANNELS; c++) begin
      set_source(c, SRC_ZERO);
      pair_driven[c] = 0;
    end
    smp_data = 0;
    rd_ready = 0;
    $display("note test %s seed %0d period %0d ps", test_name, seed, core_period_ps);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "readout": run_readout();
      "backpressure": run_backpressure();
      "commit_sweep": run_commit_sweep();
      "resets": run_resets();
      "handshake_resets": begin
        run_handshake_resets();
        // Status reads across a core reset follow from a fresh start in the
        // same run, since sign-off takes twelve runs at most
        wait_core(LAG + 8);
        if (models.size() != 1)
          bench_error($sformatf("%0d outcomes of a cut commit still fit the outputs", models.size()));
        models.delete();
        check_from = -1;
        run_status_core_reset();
      end
      "fill_rearm": run_fill_rearm();
      "pole_tone": run_pole_tone();
      "registers": run_registers();
      "warmup": run_warmup();
      "hit_time": run_hit_time();
      "status_core_reset": run_status_core_reset();
      default: begin
        bench_error($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
