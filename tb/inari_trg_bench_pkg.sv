// Testbench model of the trigger core, written from the specification
package inari_trg_bench_pkg;

  localparam int CHANNELS = 4;
  localparam int MAX_SECTIONS = 3;
  localparam int RING_PAIRS = 1024;
  localparam int EVENT_WORDS = 3072;
  localparam int THR_OFF = 24'hFFFFFF;

  // register map
  localparam int ADDR_ID = 'h00;
  localparam int ADDR_CONTROL = 'h01;
  localparam int ADDR_POSTTRIG = 'h02;
  localparam int ADDR_COMMIT = 'h03;
  localparam int ADDR_STATUS = 'h04;
  localparam int ADDR_LOST_HITS = 'h05;
  localparam int ADDR_EVENTS = 'h06;
  localparam int ADDR_HIT_TIME = 'h07;
  localparam int ADDR_HIT_CHANNELS = 'h08;
  localparam int ADDR_REVISION = 'h09;
  localparam int ADDR_ALIGN = 'h10;
  localparam int ADDR_DELAY = 'h14;
  localparam int ADDR_THR = 'h18;
  localparam int ADDR_COEF = 'h20;
  localparam int IMAGE_WORDS = 'h30;

  typedef bit [31:0] image_t [IMAGE_WORDS];

  // Expected REVISION value, from +revision=HHHHHHHH (release 1.3 reads 00000103)
  bit [31:0] revision;

  // ring states as STATUS reports them
  localparam int RING_FILL = 0;
  localparam int RING_READY = 1;
  localparam int RING_POST = 2;
  localparam int RING_READOUT = 3;

  // readout may start this many cycles after the freeze at most
  localparam int READOUT_START_MAX = 64;

  localparam int HILBERT [8] = '{2585, 802, 415, 235, 130, 67, 32, 15};

  // Register map helpers

  function automatic bit is_shadow_addr(int addr, int sections);
    if (addr == ADDR_CONTROL || addr == ADDR_POSTTRIG)
      return 1;
    if (addr >= ADDR_ALIGN && addr < ADDR_ALIGN + 12)
      return 1;
    if (addr >= ADDR_COEF && addr < ADDR_COEF + 16)
      return (addr & 3) < sections;
    return 0;
  endfunction

  function automatic bit is_status_addr(int addr);
    return addr == ADDR_STATUS || addr == ADDR_LOST_HITS || addr == ADDR_EVENTS || addr == ADDR_HIT_TIME ||
           addr == ADDR_HIT_CHANNELS;
  endfunction

  function automatic bit [31:0] field_mask(int addr);
    if (addr == ADDR_CONTROL)
      return 32'h000F_03F1;
    if (addr == ADDR_POSTTRIG)
      return 32'h0000_03FF;
    if (addr >= ADDR_ALIGN && addr < ADDR_ALIGN + 4)
      return 32'h0000_0003;
    if (addr >= ADDR_DELAY && addr < ADDR_DELAY + 4)
      return 32'h0000_001F;
    if (addr >= ADDR_THR && addr < ADDR_THR + 4)
      return 32'h00FF_FFFF;
    if (addr >= ADDR_COEF && addr < ADDR_COEF + 16)
      return 32'h0000_FFFF;
    return 0;
  endfunction

  function automatic void safe_image(output image_t img);
    foreach (img[i])
      img[i] = 0;
    for (int c = 0; c < CHANNELS; c++)
      img[ADDR_THR + c] = THR_OFF;
  endfunction

  function automatic bit [31:0] control_word(bit trig_en, int mask, int vote, int window);
    bit [31:0] w;
    w = 0;
    w[0] = trig_en;
    w[7:4] = mask[3:0];
    w[9:8] = 2'(vote - 1);
    w[19:16] = 4'(window - 1);
    return w;
  endfunction

  function automatic bit [31:0] coef_word(int a1, int a2);
    return {16'h0, 8'(a2), 8'(a1)};
  endfunction

  function automatic int sext12(bit [11:0] v);
    return int'($signed(v));
  endfunction

  function automatic longint sat16(longint v);
    if (v > 32767)
      return 32767;
    if (v < -32768)
      return -32768;
    return v;
  endfunction

  // Seeded generator, identical in every simulator
  function automatic longint unsigned next_random(inout longint unsigned state);
    longint unsigned z;
    state = state + 64'h9E37_79B9_7F4A_7C15;
    z = state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Deferred check of a status read against the core state
  typedef struct packed {
    int addr;
    bit [31:0] value;
    longint first_edge;
    longint last_edge;
  } status_read_t;

  // EVENTS, HIT_TIME and HIT_CHANNELS read between two equal EVENTS reads
  typedef struct packed {
    bit [31:0] events;
    bit [31:0] hit_time;
    bit [31:0] hit_channels;
    longint last_edge;
  } hit_read_t;

  class trg_commit;
    int id;
    longint apply_edge;
    image_t img;
    bit branch;
  endclass

  // One pattern of impulses for the hit registers. Each stimulated channel's
  // offset is the vote edge at which its first pair over the threshold
  // counts, relative to the edge at which the vote rises, and over holds its
  // pairs over the threshold from the impulse pair on.
  class trg_hit_case;
    image_t img;
    int vote_k;
    int window;
    int mask;
    int ptc;
    bit trig_en;
    bit stimulated[CHANNELS];
    int offset[CHANNELS];
    int crossing[CHANNELS];
    int latency[CHANNELS];
    bit over[CHANNELS][112];
    int voters;
    int trigger_channel;
    int rises;
    int last_rise;
  endclass

  // Channel path, coincidence, ring and readout of the core, stepped once per
  // clk_core edge from the recorded stimulus and compared with the recorded
  // outputs. It runs behind the simulation so that an apply edge learned from
  // the outputs is known before the model reaches it.
  class trg_model;
    string name;
    int sections;
    bit trace;
    int errors;
    string messages[$];

    // sets in force at each stage
    image_t tile_img;
    image_t feed_img;
    image_t coin_img;
    int a1[CHANNELS][MAX_SECTIONS];
    int a2[CHANNELS][MAX_SECTIONS];
    longint c0[CHANNELS][MAX_SECTIONS];
    longint c1[CHANNELS][MAX_SECTIONS];
    int thr[CHANNELS];
    int align[CHANNELS];
    int delay[CHANNELS];
    int mask;
    int vote_k;
    int window;
    int ptc;
    bit trig_en;

    trg_commit pending[$];
    longint feed_switch;
    image_t feed_next;
    longint coin_switch;
    image_t coin_next;

    // reset and re-arm
    bit in_reset;
    longint core_start;
    longint ring_start;

    // feeder
    int captured[CHANNELS][8];
    int aligned_prev[CHANNELS];
    int aligned_hist[CHANNELS][2048];

    // sections, Hilbert transformer, envelope, boxcar
    longint x1_prev[CHANNELS][MAX_SECTIONS];
    longint x2_prev[CHANNELS][MAX_SECTIONS];
    longint y1_prev[CHANNELS][MAX_SECTIONS];
    longint y2_prev[CHANNELS][MAX_SECTIONS];
    int y_hist[CHANNELS][64];
    int e_hist[CHANNELS][16];
    longint box[CHANNELS];
    longint last_sums[CHANNELS][2];
    int thr_pipe[CHANNELS][16];
    longint pair_index;
    bit tl_out[CHANNELS][128];

    // Rounding study of the probe: one word forced one LSB off, and the
    // bits below the rounding point of every word of the last pair
    longint flip_pair = -1;
    int flip_stage;
    int flip_word;
    int flip_delta;
    int remainder[MAX_SECTIONS + 1][2];
    bit recursive[MAX_SECTIONS + 1];

    // Words numbered below this count as zero in the envelope. After a core
    // reset that is every word before the first pair. A probe from rest
    // counts them all, and the warm-up study counts the last few.
    int zero_below = 0;

    // coincidence
    bit delayed[CHANNELS][64];
    bit vote_prev;
    bit vote_prev2;

    // ring and readout
    int ring_state;
    longint post_end;
    longint freeze_edge;
    int event_pairs[CHANNELS][RING_PAIRS];
    int word_index;
    bit first_shown;
    bit valid_prev;
    int lost_hits;
    int events;

    // Last accepted hit, with the count of the edge at which its vote rose
    // and the channels that voted at that edge
    bit [31:0] hit_time;
    bit [3:0] hit_channels;
    bit [3:0] voters_prev;
    bit [31:0] log_time[256];
    bit [3:0] log_channels[256];

    // results
    longint first_transfer;
    int readout_cycles;
    int events_read;
    int hits_accepted;
    int hits_refused;
    int freeze_odd;
    int freeze_even;
    longint last_step;

    // status as a snapshot would see it, by edge
    bit [31:0] status_hist[512];
    bit [31:0] lost_hist[512];
    bit [31:0] events_hist[512];
    bit [31:0] hit_time_hist[512];
    bit [31:0] hit_channels_hist[512];
    status_read_t status_reads[$];
    hit_read_t hit_reads[$];

    function new(string name, int sections);
      image_t img;
      this.name = name;
      this.sections = sections;
      errors = 0;
      readout_cycles = 0;
      events_read = 0;
      hits_accepted = 0;
      hits_refused = 0;
      freeze_odd = 0;
      freeze_even = 0;
      last_step = -1;
      feed_switch = -1;
      coin_switch = -1;
      safe_image(img);
      reset_core(img);
      in_reset = 1;
      core_start = 0;
      ring_start = 0;
      foreach (status_hist[i]) begin
        status_hist[i] = 0;
        lost_hist[i] = 0;
        events_hist[i] = 0;
        hit_time_hist[i] = 0;
        hit_channels_hist[i] = 0;
      end
    endfunction

    function trg_model clone(string name);
      trg_model copy;
      copy = new this;
      copy.name = name;
      copy.messages = {};
      return copy;
    endfunction

    function void fail(longint t, string msg);
      errors++;
      if (messages.size() < 12)
        messages.push_back($sformatf("%s cycle %0d: %s", name, t, msg));
    endfunction

    // Decoding of a set into the stage copies

    function void load_tile(const ref image_t img);
      tile_img = img;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < MAX_SECTIONS; s++) begin
          if (s < sections) begin
            a1[c][s] = int'($signed(img[ADDR_COEF + 4 * c + s][7:0]));
            a2[c][s] = int'($signed(img[ADDR_COEF + 4 * c + s][15:8]));
          end else begin
            a1[c][s] = 0;
            a2[c][s] = 0;
          end
          c0[c][s] = a1[c][s] * a1[c][s] - 64 * a2[c][s];
          c1[c][s] = a1[c][s] * a2[c][s];
        end
        thr[c] = int'(img[ADDR_THR + c][23:0]);
      end
    endfunction

    function void load_feed(const ref image_t img);
      feed_img = img;
      for (int c = 0; c < CHANNELS; c++)
        align[c] = int'(img[ADDR_ALIGN + c][1:0]);
    endfunction

    function void load_coin(const ref image_t img);
      coin_img = img;
      for (int c = 0; c < CHANNELS; c++)
        delay[c] = int'(img[ADDR_DELAY + c][4:0]);
      trig_en = img[ADDR_CONTROL][0];
      mask = int'(img[ADDR_CONTROL][7:4]);
      vote_k = int'(img[ADDR_CONTROL][9:8]) + 1;
      window = int'(img[ADDR_CONTROL][19:16]) + 1;
      ptc = int'(img[ADDR_POSTTRIG][9:0]);
    endfunction

    // Core reset: every stage back to its reset value. Commits issued after
    // the reset stay queued.
    function void reset_core(const ref image_t safe, input longint t = -1);
      load_tile(safe);
      load_feed(safe);
      load_coin(safe);
      while (pending.size() > 0 && pending[0].apply_edge >= 0 && pending[0].apply_edge <= t)
        void'(pending.pop_front());
      feed_switch = -1;
      coin_switch = -1;
      foreach (captured[c, i])
        captured[c][i] = 0;
      foreach (aligned_prev[c])
        aligned_prev[c] = 0;
      foreach (x1_prev[c, s]) begin
        x1_prev[c][s] = 0;
        x2_prev[c][s] = 0;
        y1_prev[c][s] = 0;
        y2_prev[c][s] = 0;
      end
      foreach (y_hist[c, i])
        y_hist[c][i] = 0;
      foreach (e_hist[c, i])
        e_hist[c][i] = 0;
      foreach (box[c])
        box[c] = 0;
      foreach (thr_pipe[c, i])
        thr_pipe[c][i] = THR_OFF;
      foreach (tl_out[c, i])
        tl_out[c][i] = 0;
      foreach (delayed[c, i])
        delayed[c][i] = 0;
      pair_index = 0;
      vote_prev = 0;
      vote_prev2 = 0;
      ring_state = RING_FILL;
      word_index = 0;
      first_shown = 0;
      valid_prev = 0;
      lost_hits = 0;
      events = 0;
      hit_time = 0;
      hit_channels = 0;
      voters_prev = 0;
      log_time[0] = 0;
      log_channels[0] = 0;
    endfunction

    function void push_commit(trg_commit cm);
      pending.push_back(cm);
    endfunction

    function bit branch_due(longint t);
      return pending.size() > 0 && pending[0].branch && pending[0].apply_edge == t && !in_reset;
    endfunction

    function void drop_next();
      void'(pending.pop_front());
    endfunction

    function void apply_next(longint t);
      trg_commit cm;
      cm = pending.pop_front();
      load_tile(cm.img);
      feed_switch = t;
      feed_next = cm.img;
      coin_switch = t + 3 * sections + 19;
      coin_next = cm.img;
      if (trace)
        $display("trace %s: commit %0d applied at cycle %0d", name, cm.id, t);
    endfunction

    // One pair through the sections, and trig_local of the pair eight back
    function void tile_pair(int c, int pair, longint t);
      longint x0;
      longint x1;
      longint f0;
      longint f1;
      longint g1;
      longint y0;
      longint y1;
      longint n;
      longint q;
      longint acc;
      longint energy;
      longint sums[2];
      longint v0;
      longint v1;
      int old_index;

      x0 = 4 * sext12(pair[11:0]);
      x1 = 4 * sext12(pair[23:12]);
      for (int s = 0; s < sections; s++) begin
        f0 = a2[c][s] * x0 + a1[c][s] * x1_prev[c][s] + 64 * x2_prev[c][s];
        f1 = a2[c][s] * x1 + a1[c][s] * x0 + 64 * x1_prev[c][s];
        g1 = 64 * f1 - a1[c][s] * f0;
        v0 = -a1[c][s] * y1_prev[c][s] - a2[c][s] * y2_prev[c][s] + f0 + 32;
        v1 = c0[c][s] * y1_prev[c][s] + c1[c][s] * y2_prev[c][s] + g1 + 2048;
        remainder[s][0] = int'(v0 & 63);
        remainder[s][1] = int'(v1 & 4095);
        recursive[s] = y1_prev[c][s] != 0 || y2_prev[c][s] != 0;
        v0 = v0 >>> 6;
        v1 = v1 >>> 12;
        if (flip_pair == pair_index && flip_stage == s) begin
          if (flip_word == 0)
            v0 += flip_delta;
          else
            v1 += flip_delta;
        end
        y0 = sat16(v0);
        y1 = sat16(v1);
        x2_prev[c][s] = x0;
        x1_prev[c][s] = x1;
        y2_prev[c][s] = y0;
        y1_prev[c][s] = y1;
        x0 = y0;
        x1 = y1;
      end
      y_hist[c][(2 * pair_index) & 63] = int'(x0);
      y_hist[c][(2 * pair_index + 1) & 63] = int'(x1);
      thr_pipe[c][pair_index & 15] = thr[c];

      for (int k = 0; k < 2; k++) begin
        n = 2 * pair_index - 16 + k;
        acc = 0;
        for (int h = 0; h < 8; h++)
          acc += HILBERT[h] * (longint'(y_hist[c][(n - 2 * h - 1) & 63]) - longint'(y_hist[c][(n + 2 * h + 1) & 63]));
        remainder[sections][k] = int'((acc + 2048) & 4095);
        recursive[sections] = 1;
        q = (acc + 2048) >>> 12;
        if (flip_pair == pair_index && flip_stage == sections && flip_word == k)
          q += flip_delta;
        q = sat16(q);
        energy = (longint'(y_hist[c][n & 63]) * longint'(y_hist[c][n & 63]) + q * q) >>> 12;
        if (n < zero_below)
          energy = 0;
        old_index = int'(n & 15);
        box[c] = box[c] + energy - e_hist[c][old_index];
        e_hist[c][old_index] = int'(energy);
        sums[k] = box[c];
        last_sums[c][k] = box[c];
      end
      tl_out[c][(t - 8 + 3 * sections + 17) & 127] =
        sums[0] > thr_pipe[c][(pair_index - 8) & 15] || sums[1] > thr_pipe[c][(pair_index - 8) & 15];
    endfunction

    function int status_word();
      int state;
      state = ring_state;
      if (state == RING_FILL && last_step + ptc - 1023 >= ring_start)
        state = RING_READY;
      return state | (int'(trig_en) << 2);
    endfunction

    function void readout_word(int index, output bit [31:0] word);
      bit [95:0] group;
      int c;
      int g;
      c = index / 768;
      g = (index % 768) / 3;
      group = {event_pairs[c][4 * g + 3][23:0], event_pairs[c][4 * g + 2][23:0],
               event_pairs[c][4 * g + 1][23:0], event_pairs[c][4 * g][23:0]};
      word = group[32 * (index % 3) +: 32];
    endfunction

    function void freeze(longint t);
      longint start;
      start = t - 1023;
      if (start < ring_start)
        fail(t, $sformatf("model: event starts at cycle %0d before the ring start %0d", start, ring_start));
      for (int c = 0; c < CHANNELS; c++)
        for (int i = 0; i < RING_PAIRS; i++)
          event_pairs[c][i] = aligned_hist[c][(start + i) & 2047];
      if (((t - ring_start) & 1) == 0)
        freeze_even++;
      else
        freeze_odd++;
      ring_state = RING_READOUT;
      if (trace)
        $display("trace %s: freeze at cycle %0d, event from cycle %0d", name, t, start);
      freeze_edge = t;
      word_index = 0;
      first_shown = 0;
    endfunction

    // Readout port at edge t: transfer with the word shown before the edge,
    // then what the port must show after it
    function void check_readout(longint t, bit ready, logic valid, logic first, logic [31:0] data);
      bit transfer;
      bit [31:0] expected;

      transfer = valid_prev && ready;
      if (ring_state == RING_READOUT && transfer) begin
        if (word_index == 0)
          first_transfer = t;
        word_index++;
        if (word_index == EVENT_WORDS) begin
          if (trace)
            $display("trace %s: last word at cycle %0d", name, t);
          readout_cycles = int'(t - first_transfer + 1);
          events_read++;
          ring_state = RING_FILL;
          ring_start = t + 1;
          word_index = 0;
          first_shown = 0;
        end
      end

      if (valid !== 1'b0 && valid !== 1'b1) begin
        fail(t, $sformatf("rd_valid is %b", valid));
      end else if (ring_state != RING_READOUT) begin
        if (valid !== 1'b0)
          fail(t, "rd_valid high with no event to read");
      end else if (!first_shown) begin
        if (valid === 1'b1) begin
          if (t <= freeze_edge)
            fail(t, $sformatf("rd_valid high before the freeze at cycle %0d", freeze_edge));
          first_shown = 1;
        end else if (t - freeze_edge > READOUT_START_MAX) begin
          fail(t, $sformatf("readout has not started %0d cycles after the freeze", t - freeze_edge));
          first_shown = 1;
        end
      end else if (valid === 1'b0) begin
        fail(t, $sformatf("rd_valid low inside the event at word %0d", word_index));
      end

      if (valid === 1'b1 && ring_state == RING_READOUT) begin
        readout_word(word_index, expected);
        if (data !== expected)
          fail(t, $sformatf("rd_data word %0d is %h, expected %h", word_index, data, expected));
        if (first !== (word_index == 0))
          fail(t, $sformatf("rd_first is %b at word %0d", first, word_index));
      end else if (first !== 1'b0) begin
        fail(t, $sformatf("rd_first is %b with rd_valid low", first));
      end
      valid_prev = valid === 1'b1;
    endfunction

    // One clk_core edge
    function void step(longint t, bit rst, bit [95:0] pins, bit ready, logic trig, logic valid, logic first,
                       logic [31:0] data);
      int aligned[CHANNELS];
      int count;
      bit vote;
      bit hit;
      bit [3:0] voters;
      bit [3:0] voters_hit;
      bit accept;
      bit expect_trig;

      check_hit_reads(t);
      last_step = t;
      if (rst) begin
        image_t safe;
        if (trace && !in_reset)
          $display("trace %s: core reset at cycle %0d", name, t);
        if (!in_reset) begin
          safe_image(safe);
          reset_core(safe, t);
        end
        in_reset = 1;
        if (trig !== 1'b0)
          fail(t, $sformatf("trig_out is %b in reset", trig));
        if (valid !== 1'b0)
          fail(t, $sformatf("rd_valid is %b in reset", valid));
        if (first !== 1'b0)
          fail(t, $sformatf("rd_first is %b in reset", first));
        record_status(t);
        return;
      end
      if (in_reset) begin
        in_reset = 0;
        core_start = t;
        ring_start = t;
        if (trace)
          $display("trace %s: out of reset at cycle %0d", name, t);
      end

      // apply edge and the later stage switches
      while (pending.size() > 0 && pending[0].apply_edge >= 0 && pending[0].apply_edge < t) begin
        fail(t, $sformatf("testbench: commit %0d reached the model after its apply edge", pending[0].id));
        void'(pending.pop_front());
      end
      if (pending.size() > 0 && pending[0].apply_edge == t)
        apply_next(t);
      if (feed_switch == t)
        load_feed(feed_next);
      if (coin_switch == t)
        load_coin(coin_next);

      // feeder and tiles
      for (int c = 0; c < CHANNELS; c++) begin
        captured[c][t & 7] = int'(pins[24 * c +: 24]);
        if (t - 2 - align[c] >= core_start)
          aligned[c] = captured[c][(t - 2 - align[c]) & 7];
        else
          aligned[c] = 0;
        tile_pair(c, aligned_prev[c], t);
        aligned_prev[c] = aligned[c];
        aligned_hist[c][t & 2047] = aligned[c];
      end
      pair_index++;

      // coincidence registers, with the settings held before this edge
      for (int c = 0; c < CHANNELS; c++)
        delayed[c][t & 63] = tl_out[c][(t - 2 - delay[c]) & 127];
      count = 0;
      voters = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (mask[c]) begin
          bit stretched;
          stretched = 0;
          for (int w = 1; w <= window; w++)
            if (delayed[c][(t - w) & 63])
              stretched = 1;
          count += int'(stretched);
          voters[c] = stretched;
        end
      end
      vote = count >= vote_k;
      hit = vote_prev && !vote_prev2;
      voters_hit = voters_prev;
      voters_prev = voters;
      if (trace && hit)
        $display("trace %s: hit at cycle %0d, trigger %0s, ring state %0d, ring start %0d, post-trigger count %0d",
                 name, t, trig_en ? "on" : "off", ring_state, ring_start, ptc);
      vote_prev2 = vote_prev;
      vote_prev = vote;

      // acceptance and the ring
      accept = 0;
      if (hit && trig_en) begin
        if (ring_state == RING_FILL && t + ptc - 1023 >= ring_start) begin
          accept = 1;
          hits_accepted++;
          events = (events + 1) & 16'hFFFF;
          hit_time = 32'(t - core_start);
          hit_channels = voters_hit;
          log_time[events & 255] = hit_time;
          log_channels[events & 255] = hit_channels;
          ring_state = RING_POST;
          post_end = t + ptc;
        end else begin
          hits_refused++;
          if (lost_hits < 16'hFFFF)
            lost_hits++;
        end
      end
      if (ring_state == RING_POST && t == post_end)
        freeze(t);
      expect_trig = accept;
      if (trig !== expect_trig)
        fail(t, $sformatf("trig_out is %b, expected %b", trig, expect_trig));

      check_readout(t, ready, valid, first, data);
      record_status(t);
      check_status_reads(t);
    endfunction

    function void record_status(longint t);
      status_hist[t & 511] = in_reset ? 0 : status_word();
      lost_hist[t & 511] = lost_hits;
      events_hist[t & 511] = events;
      hit_time_hist[t & 511] = hit_time;
      hit_channels_hist[t & 511] = {28'd0, hit_channels};
    endfunction

    function bit [31:0] status_seen(int addr, longint e);
      case (addr)
        ADDR_STATUS: return status_hist[e & 511];
        ADDR_LOST_HITS: return lost_hist[e & 511];
        ADDR_EVENTS: return events_hist[e & 511];
        ADDR_HIT_TIME: return hit_time_hist[e & 511];
        default: return hit_channels_hist[e & 511];
      endcase
    endfunction

    function void add_hit_read(bit [31:0] events_value, bit [31:0] time_value, bit [31:0] channels_value,
                               longint last_edge);
      hit_read_t hr;
      hr.events = events_value;
      hr.hit_time = time_value;
      hr.hit_channels = channels_value;
      hr.last_edge = last_edge;
      hit_reads.push_back(hr);
    endfunction

    // Checked at the start of the edge after the last read, against the hit
    // that EVENTS counted last, before any later reset clears the log
    function void check_hit_reads(longint t);
      while (hit_reads.size() > 0 && hit_reads[0].last_edge < t) begin
        hit_read_t hr;
        int back;
        hr = hit_reads.pop_front();
        back = int'((events - hr.events) & 16'hFFFF);
        if (in_reset || hr.events > 16'hFFFF || back >= 256) begin
          fail(t, $sformatf("EVENTS read %0d, the core has counted %0d hits since its reset", hr.events, events));
        end else if (hr.hit_time != log_time[hr.events & 255] ||
                     hr.hit_channels != {28'd0, log_channels[hr.events & 255]}) begin
          fail(t, $sformatf("hit %0d read as HIT_TIME %h HIT_CHANNELS %h, expected %h %h", hr.events, hr.hit_time,
                            hr.hit_channels, log_time[hr.events & 255], log_channels[hr.events & 255]));
        end
      end
    endfunction

    function void add_status_read(int addr, bit [31:0] value, longint first_edge, longint last_edge);
      status_read_t sr;
      sr.addr = addr;
      sr.value = value;
      sr.first_edge = first_edge;
      sr.last_edge = last_edge;
      status_reads.push_back(sr);
    endfunction

    // A snapshot is taken at one edge between the request and the acknowledge
    function void check_status_reads(longint t);
      while (status_reads.size() > 0 && status_reads[0].last_edge < t) begin
        status_read_t sr;
        bit found;
        bit [31:0] seen;
        longint lo;
        sr = status_reads.pop_front();
        found = 0;
        lo = sr.first_edge - 1;
        if (lo < sr.last_edge - 500)
          lo = sr.last_edge - 500;
        for (longint e = lo; e <= sr.last_edge; e++) begin
          seen = status_seen(sr.addr, e);
          if (seen == sr.value)
            found = 1;
        end
        if (!found) begin
          seen = status_seen(sr.addr, sr.last_edge);
          fail(t, $sformatf("status register %0h read %h, core held %h at cycle %0d (window from cycle %0d)",
                            sr.addr, sr.value, seen, sr.last_edge, sr.first_edge));
        end
      end
    endfunction

  endclass

  // Boxcar sums of one channel for a stimulus, from reset, at fixed coefficients
  class trg_channel_probe;
    trg_model core;

    function new(int sections);
      core = new("probe", sections);
      core.in_reset = 0;
      core.ring_start = 0;
      core.zero_below = -16;
    endfunction

    function void set_coefficients(int c, int a1_values[MAX_SECTIONS], int a2_values[MAX_SECTIONS]);
      image_t img;
      safe_image(img);
      for (int s = 0; s < MAX_SECTIONS; s++)
        img[ADDR_COEF + 4 * c + s] = coef_word(a1_values[s], a2_values[s]);
      core.load_tile(img);
    endfunction

    // Returns the two boxcar sums that trig_local of the pair eight back compares
    function void push(int c, bit [23:0] pair, output longint sum_even, output longint sum_odd);
      core.thr[c] = THR_OFF;
      core.tile_pair(c, int'(pair), 0);
      core.pair_index++;
      sum_even = core.last_sums[c][0];
      sum_odd = core.last_sums[c][1];
    endfunction
  endclass

endpackage
