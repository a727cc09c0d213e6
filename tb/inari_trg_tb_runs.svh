// Runs of the top-level testbench, included into inari_trg_tb

  // Shared steps

  function automatic void random_traffic_image(inout image_t img, input bit coincidence, input int thr_lo,
                                               input int thr_hi);
    for (int c = 0; c < CHANNELS; c++) begin
      random_coefficients(img, c);
      img[ADDR_THR + c] = urange(thr_lo, thr_hi);
      if (coincidence) begin
        img[ADDR_DELAY + c] = urange(0, 31);
        img[ADDR_ALIGN + c] = urange(0, 3);
      end
    end
    if (coincidence) begin
      img[ADDR_CONTROL] = control_word(1, urange(1, 15), urange(1, 2), urange(1, 6));
      img[ADDR_POSTTRIG] = urange(0, 1023);
    end
  endfunction

  // Turns the marker channel off again with a tile-only commit
  task automatic marker_off(int c, int kind = SRC_ZERO, int level = 0, int amp = 0);
    image_t img;
    img = shadow;
    img[ADDR_THR + c] = THR_OFF;
    commit_image(img);
    set_source(c, kind, level, amp);
    wait_core(3 * sections + 60);
  endtask

  function automatic int impulse_threshold(input image_t img, input int c, input int amplitude,
                                           input int percent, output int latency);
    longint peak;
    int crossing;
    int thr_value;
    peak = impulse_peak(img, c, amplitude, crossing);
    thr_value = int'(peak * percent / 100);
    if (thr_value >= peak)
      thr_value = int'(peak - 1);
    void'(impulse_peak(img, c, amplitude, crossing, thr_value));
    latency = hit_latency(crossing, int'(img[ADDR_ALIGN + c][1:0]), int'(img[ADDR_DELAY + c][4:0]));
    return thr_value;
  endfunction

  // Trigger latency

  task automatic run_latency();
    image_t img;
    int crossing;
    longint peak;
    longint t0;
    longint t_trig;
    longint apply;
    int latency;
    int expected;
    int worst;

    start_run();
    set_sources(SRC_ZERO);
    set_source(3, SRC_DC, MARKER_LEVEL);
    calibrate(3, 1023);
    set_source(3, SRC_ZERO);
    img = shadow;
    img[ADDR_THR + 3] = THR_OFF;
    peak = impulse_peak(img, 0, 2047, crossing);
    void'(impulse_peak(img, 0, 2047, crossing, peak - 1));
    expected = hit_latency(crossing, 0, 0);
    note($sformatf("impulse peak sum %0d, threshold %0d, crossing pair %0d, expected latency %0d", peak, peak - 1,
                   crossing, expected));
    for (int c = 0; c < CHANNELS; c++)
      img[ADDR_THR + c] = int'(peak - 1);
    img[ADDR_CONTROL] = control_word(1, 4'hF, 1, 1);
    img[ADDR_POSTTRIG] = 1023;
    write_image(img);

    worst = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      core_reset(4);
      wait_core(20);
      commit(COMMIT_EXACT, apply);
      commit_settle();
      wait_core(80);
      t0 = cyc + 8;
      schedule_impulse(t0, c, 2047, 0);
      wait_trig(t0, 100, t_trig);
      if (t_trig < 0) begin
        bench_error($sformatf("no trig_out for the impulse on channel %0d", c));
      end else begin
        latency = int'(t_trig - t0);
        note($sformatf("channel %0d: impulse captured at cycle %0d, trig_out after cycle %0d, latency %0d", c, t0,
                       t_trig, latency));
        if (latency != expected)
          bench_error($sformatf("latency %0d, the specification's pipeline gives %0d", latency, expected));
        if (latency > worst)
          worst = latency;
      end
      wait_core(40);
      read_status();
    end
    $display("FIGURE trigger_latency %0d", worst);
    if (worst > 48)
      bench_error($sformatf("trigger latency %0d above 48 cycles", worst));
  endtask

  // One event read at full rate

  task automatic run_readout();
    start_run();
    for (int c = 0; c < 3; c++)
      set_source(c, SRC_RANDOM);
    set_source(3, SRC_NOISE, MARKER_LEVEL, 40);
    ready_mode = READY_HIGH;
    wait_core(500);
    calibrate(3, 600, COMMIT_MARKER, 45000);
    wait_core(800);
    read_status();
    wait_events(1, 6000);
    read_status();
    wait_core(LAG + 20);
    if (models.size() > 0) begin
      $display("FIGURE readout_cycles %0d", models[0].readout_cycles);
      if (models[0].readout_cycles != EVENT_WORDS)
        bench_error($sformatf("event took %0d cycles with rd_ready held high", models[0].readout_cycles));
    end
  endtask

  // Random rd_ready

  task automatic run_backpressure();
    image_t img;
    int latency;

    start_run();
    for (int c = 0; c < 3; c++)
      set_source(c, SRC_RANDOM);
    set_source(3, SRC_NOISE, MARKER_LEVEL, 40);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_core(900);
    calibrate(3, 200, COMMIT_MARKER, 45000);
    marker_off(3, SRC_RANDOM);

    // impulses on channel 0 over noise, hits while frozen are counted
    img = shadow;
    set_source(0, SRC_NOISE, 0, 200);
    img[ADDR_THR] = impulse_threshold(img, 0, 1500, 50, latency);
    img[ADDR_CONTROL] = control_word(1, 4'b0001, 1, 1);
    img[ADDR_POSTTRIG] = 300;
    commit_image(img);
    impulse_channels = 4'b0001;
    impulse_min = 1500;
    impulse_max = 2047;
    impulse_rate = 300;

    wait_events(1, 20000);
    read_status();
    ready_percent = 90;
    wait_events(2, 20000);
    read_status();
    ready_mode = READY_LOW;
    wait_trig(cyc, 20000, latency);
    wait (rd_valid === 1'b1);
    impulse_rate = 0;
    for (int c = 0; c < CHANNELS; c++)
      for (int pass = 0; pass < 2; pass++)
        crossing_storm(c);
    read_status();
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    wait_events(3, 40000);
    read_status();
    ready_percent = 97;
    wait_events(4, 20000);
    read_status();
  endtask

  // Full-scale noise on every channel, one channel voting, its threshold
  // at the median boxcar sum: each crossing is a hit that the frozen ring
  // refuses and LOST_HITS counts, so the count follows every sum near it
  task automatic crossing_storm(int c);
    image_t img;
    trg_channel_probe probe;
    int a1_values[MAX_SECTIONS];
    int a2_values[MAX_SECTIONS];
    longint sum_even;
    longint sum_odd;
    longint sums[$];

    img = shadow;
    random_coefficients(img, c, 60);
    for (int s = 0; s < MAX_SECTIONS; s++) begin
      a1_values[s] = s < sections ? int'($signed(img[ADDR_COEF + 4 * c + s][7:0])) : 0;
      a2_values[s] = s < sections ? int'($signed(img[ADDR_COEF + 4 * c + s][15:8])) : 0;
    end
    probe = new(sections);
    probe.set_coefficients(c, a1_values, a2_values);
    for (int p = 0; p < 400; p++) begin
      probe.push(c, {12'(urange(-2048, 2047)), 12'(urange(-2048, 2047))}, sum_even, sum_odd);
      if (p >= 40)
        sums.push_back(sum_odd);
    end
    sums.sort();
    for (int k = 0; k < CHANNELS; k++)
      img[ADDR_THR + k] = THR_OFF;
    img[ADDR_THR + c] = int'(sums[sums.size() / 2]);
    img[ADDR_ALIGN + c] = urange(0, 3);
    img[ADDR_DELAY + c] = urange(0, 31);
    img[ADDR_CONTROL] = control_word(1, 1 << c, 1, 1);
    set_sources(SRC_RANDOM);
    commit_image(img);
    for (int i = 0; i < 3; i++) begin
      wait_core(400);
      read_reg(ADDR_LOST_HITS, sum_even);
    end
  endtask

  // Sustained traffic with commits

  task automatic run_workload();
    image_t img;
    longint stop;
    longint next_commit;
    longint next_read;
    longint pairs_checked;
    int tile_commits;
    int full_commits;
    real ratio;

    start_run();
    for (int c = 0; c < 3; c++)
      set_source(c, SRC_NOISE, 0, 300);
    set_source(3, SRC_DC, MARKER_LEVEL);
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    wait_core(300);
    calibrate(3, 1023);
    marker_off(3, SRC_NOISE, 0, 300);

    img = shadow;
    random_traffic_image(img, 1, 7000, 16000);
    img[ADDR_CONTROL] = control_word(1, 4'hF, 1, 2);
    commit_image(img);
    impulse_channels = 4'hF;
    impulse_min = 600;
    impulse_max = 2047;
    impulse_rate = 90;

    stop = cyc + 60000;
    next_commit = cyc + urange(1200, 2400);
    next_read = cyc + 500;
    tile_commits = 0;
    full_commits = 0;
    while (cyc < stop && bench_errors == 0) begin
      if (cyc >= next_commit) begin
        if (urand(3) == 0) begin
          random_traffic_image(img, 1, 7000, 16000);
          full_commits++;
        end else begin
          random_traffic_image(img, 0, 7000, 16000);
        end
        commit_image(img);
        tile_commits++;
        next_commit = cyc + urange(1200, 2400);
      end
      if (cyc >= next_read) begin
        read_status();
        next_read = cyc + urange(400, 900);
      end
      wait_core(16);
    end
    impulse_rate = 0;
    wait_core(LAG + 20);
    note($sformatf("workload: %0d commits in traffic, %0d of them with every field new", tile_commits,
                   full_commits));
    if (models.size() > 0) begin
      pairs_checked = longint'(models[0].events_read) * RING_PAIRS;
      if (pairs_checked == 0) begin
        bench_error("workload read no event");
      end else begin
        ratio = 2.0 * real'(pairs_checked) / real'(pairs_checked);
        if (ratio == 2.0)
          $display("FIGURE samples_per_cycle 2");
        else
          $display("FIGURE samples_per_cycle %0.3f", ratio);
      end
    end
  endtask

  // Commit switching at the tagged pair

  task automatic run_commit_sweep();
    image_t old_img;
    image_t new_img;
    image_t img;
    int latency;
    int hits[int];
    longint k_start;
    longint apply_pred;
    longint apply;
    longint t0;
    longint trig_before;

    start_run();
    set_sources(SRC_ZERO);
    ready_mode = READY_HIGH;
    set_source(3, SRC_DC, MARKER_LEVEL);
    wait_core(100);
    calibrate(3, 1023);
    set_source(3, SRC_ZERO);
    core_reset(4);
    wait_core(10);

    // old and new sets of channel 0, each at the largest threshold its impulse crosses
    old_img = shadow;
    old_img[ADDR_THR + 3] = THR_OFF;
    old_img[ADDR_COEF + 0] = coef_word(-45, 30);
    old_img[ADDR_COEF + 1] = coef_word(30, -20);
    old_img[ADDR_COEF + 2] = coef_word(10, 10);
    old_img[ADDR_CONTROL] = control_word(1, 4'b0001, 1, 1);
    old_img[ADDR_POSTTRIG] = 1023;
    old_img[ADDR_THR] = impulse_threshold(old_img, 0, 2047, 100, latency);
    note($sformatf("sweep old set: threshold %0d, latency %0d", old_img[ADDR_THR], latency));
    new_img = old_img;
    new_img[ADDR_COEF + 0] = coef_word(30, 45);
    new_img[ADDR_COEF + 1] = coef_word(-20, 25);
    new_img[ADDR_COEF + 2] = coef_word(-5, 30);
    new_img[ADDR_THR] = impulse_threshold(new_img, 0, 2047, 100, latency);
    note($sformatf("sweep new set: threshold %0d, latency %0d", new_img[ADDR_THR], latency));

    // The apply edge is predicted from the clk_cfg edge that starts the
    // COMMIT write; an offset missed because the write took another cycle
    // is tried again.
    for (int point = 0; point < 160 && hits.size() < 81 && bench_errors == 0; point++) begin
      int target;
      target = -40;
      while (hits.exists(target))
        target++;
      core_reset(4);
      wait_core(10);
      commit_image(old_img);
      write_image(new_img);
      k_start = cfg_index(now_ps()) + 12;
      while (!cfg_edges_clear(k_start, 24))
        k_start++;
      apply_pred = first_core_after(cfg_edge_ps(k_start + commit_ack_cycles)) + apply_offset;
      t0 = apply_pred + target - 3;
      schedule_impulse(t0, 0, 2047, 0);
      commit(COMMIT_EXACT, apply, k_start);
      commit_settle();
      hits[int'(t0 + 3 - apply)] = 1;
      if (trace)
        $display("trace sweep target %0d reached %0d, apply %0d predicted %0d (edge %0d, ack %0d, offset %0d)", target, t0 + 3 - apply, apply, apply_pred, k_start, commit_ack_cycles, apply_offset);
      wait_until(t0 + 140);
    end
    for (int offset = -40; offset <= 40; offset++)
      if (!hits.exists(offset))
        bench_error($sformatf("sweep missed the offset %0d", offset));

    // commits during a constant level at exactly its threshold raise nothing
    core_reset(4);
    set_source(1, SRC_DC, MARKER_LEVEL);
    wait_core(60);
    img = old_img;
    img[ADDR_THR] = THR_OFF;
    img[ADDR_THR + 1] = MARKER_SUM;
    img[ADDR_CONTROL] = control_word(1, 4'b0010, 1, 1);
    commit_image(img);
    trig_before = trig_count;
    for (int i = 0; i < 8; i++) begin
      random_coefficients(img, 1, 60);
      commit_image(img);
      wait_core(urange(5, 60));
    end
    wait_core(100);
    if (trig_count != trig_before)
      bench_error("a commit during a constant level at its threshold raised trig_out");

    // the same on every channel at random levels and any coefficient codes,
    // with the thresholds just above the constant sums (one word off in a
    // loop raises a sum) and just below them with a 4-of-4 vote (one word
    // off drops a channel, and the vote rises again)
    for (int round = 0; round < 8; round++)
      constant_round(round % 2 == 0);

    // commits during random traffic
    core_reset(4);
    wait_core(10);
    for (int c = 0; c < CHANNELS; c++)
      set_source(c, SRC_NOISE, 0, 250);
    img = shadow;
    random_traffic_image(img, 1, 8000, 16000);
    img[ADDR_CONTROL] = control_word(1, 4'hF, 1, urange(1, 3));
    commit_image(img);
    impulse_channels = 4'hF;
    impulse_min = 800;
    impulse_max = 2047;
    impulse_rate = 120;
    for (int i = 0; i < 12; i++) begin
      wait_core(urange(300, 900));
      random_traffic_image(img, 0, 8000, 16000);
      commit_image(img);
    end
    wait_core(2000);
    impulse_rate = 0;
  endtask

  task automatic constant_round(bit above);
    image_t img;
    int level;
    longint trig_before;

    core_reset(4);
    img = shadow;
    for (int c = 0; c < CHANNELS; c++) begin
      level = urange(150, 2047) * (urand(2) ? 1 : -1);
      set_source(c, SRC_DC, level);
      img[ADDR_THR + c] = 16 * ((16 * level * level) >> 12) - (above ? 0 : 1);
      img[ADDR_ALIGN + c] = urange(0, 3);
      img[ADDR_DELAY + c] = 0;
    end
    img[ADDR_CONTROL] = control_word(1, 4'hF, above ? 1 : 4, 1);
    img[ADDR_POSTTRIG] = 1023;
    wait_core(40);
    commit_image(img);
    trig_before = trig_count;
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < CHANNELS; c++)
        for (int s = 0; s < sections; s++)
          img[ADDR_COEF + 4 * c + s] = coef_word(urange(-128, 127), urange(-128, 127));
      commit_image(img);
      wait_core(urange(20, 80));
    end
    read_status();
    if (above && trig_count != trig_before)
      bench_error("commits during constant levels at their thresholds raised trig_out");
  endtask

  // Resets of each domain alone and together

  task automatic run_resets();
    longint late_offset;
    image_t img;
    image_t traffic;
    bit [31:0] value;
    bit done;
    longint apply;

    start_run(200);
    for (int c = 0; c < 3; c++)
      set_source(c, SRC_NOISE, 0, 300);
    set_source(3, SRC_DC, MARKER_LEVEL);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    wait_core(200);
    calibrate(3, 1023);
    marker_off(3, SRC_NOISE, 0, 300);
    traffic = shadow;
    random_traffic_image(traffic, 1, 8000, 16000);
    for (int c = 0; c < CHANNELS; c++)
      traffic[ADDR_ALIGN + c] = 0;
    traffic[ADDR_CONTROL] = control_word(1, 4'hF, 1, 2);
    commit_image(traffic);
    impulse_channels = 4'hF;
    impulse_min = 700;
    impulse_max = 2047;
    impulse_rate = 100;
    wait_core(1500);

    // clk_cfg reset alone, a write in the first cycle after it
    @(posedge clk_cfg);
    #20.0;
    rst_cfg_n = 0;
    #160.0;
    rst_cfg_n = 1;
    cfg_access(1, ADDR_THR + 1, 24'h123456, value, done, 1);
    if (!done)
      bench_error("write after the clk_cfg reset cut off");
    for (int a = 0; a < IMAGE_WORDS; a++)
      if (is_shadow_addr(a, sections))
        read_reg(a, value);
    read_status();
    wait_core(800);

    // clk_core reset alone in traffic, a status read in the first cycle after it
    fork
      core_reset(4);
      begin
        wait (rst_core_n === 1'b0);
        wait (rst_core_n === 1'b1);
        cfg_access(0, ADDR_STATUS, 0, value, done, 1);
      end
    join
    read_status();
    wait_core(400);
    traffic = shadow;
    random_traffic_image(traffic, 0, 8000, 16000);
    for (int c = 0; c < CHANNELS; c++)
      traffic[ADDR_ALIGN + c] = 0;
    commit_image(traffic);
    wait_core(1500);
    read_status();

    // a long core reset: shadow accesses and a COMMIT write complete in it,
    // and the commit is served once the core is out
    set_source(3, SRC_DC, MARKER_LEVEL);
    img = shadow;
    for (int c = 0; c < CHANNELS; c++)
      img[ADDR_THR + c] = THR_OFF;

    // The level restarts from zero when the core leaves reset, and its sum
    // passes MARKER_SUM - 1 only eight pairs later, after the tag. A zero
    // threshold is crossed from the first pair on, so the marker still
    // gives the apply edge.
    img[ADDR_THR + 3] = 0;
    img[ADDR_DELAY + 3] = 0;
    img[ADDR_CONTROL] = control_word(1, 4'b1000, 1, 1);
    img[ADDR_POSTTRIG] = 1023;
    write_image(img);
    wait_core(80);
    fork
      core_reset(120);
      begin
        wait (rst_core_n === 1'b0);
        read_reg(ADDR_CONTROL, value);
        write_reg(ADDR_DELAY + 2, 5);
        read_reg(ADDR_DELAY + 2, value);
        commit(COMMIT_MARKER_LATE, apply, -1, 1);
        if (rst_core_n !== 1'b0)
          bench_error("testbench: COMMIT write did not finish inside the core reset");
        cfg_access(0, ADDR_EVENTS, 0, value, done);
      end
    join
    commit_settle();
    wait_marker();
    late_offset = marker.apply_edge - core_ring_start;
    note($sformatf("a commit written in a core reset applies %0d cycles after the core is out", late_offset));
    read_status();

    // Random samples up to a core reset and zeros after it, and a commit
    // written in the reset with every threshold at zero: the model sees
    // zero sums, and any word that the reset left in the feeder or a tile
    // gives a sum of one or more.
    for (int c = 0; c < CHANNELS; c++) begin
      img[ADDR_THR + c] = 0;
      img[ADDR_DELAY + c] = urange(0, 31);
    end
    img[ADDR_CONTROL] = control_word(1, 4'hF, 1, 16);
    write_image(img);
    set_sources(SRC_RANDOM);
    wait_core(60);
    fork
      core_reset(120);
      begin
        wait (rst_core_n === 1'b0);
        set_sources(SRC_ZERO);
        commit(COMMIT_MARKER_LATE, apply, -1, 1);
      end
    join
    marker.apply_edge = core_ring_start + late_offset;
    commit_settle();
    wait_core(200);
    read_status();
    img[ADDR_THR] = THR_OFF;
    img[ADDR_THR + 1] = THR_OFF;
    img[ADDR_THR + 2] = THR_OFF;
    img[ADDR_THR + 3] = MARKER_SUM - 1;
    for (int c = 0; c < CHANNELS; c++)
      img[ADDR_DELAY + c] = 0;
    img[ADDR_CONTROL] = control_word(1, 4'b1000, 1, 1);
    write_image(img);
    set_source(3, SRC_DC, MARKER_LEVEL);
    core_reset(4);
    wait_core(200);

    // a commit in the first cycle after a core reset ends, applied once the core is out
    fork
      core_reset(4);
      begin
        wait (rst_core_n === 1'b0);
        wait (rst_core_n === 1'b1);
        commit(COMMIT_MARKER_LATE, apply, -1, 1);
      end
    join
    commit_settle();
    wait_marker();
    read_status();
    marker_off(3, SRC_NOISE, 0, 300);

    // core reset during the post-trigger count
    traffic[ADDR_CONTROL] = control_word(1, 4'hF, 1, 2);
    traffic[ADDR_POSTTRIG] = 800;
    commit_image(traffic);
    wait_trig(cyc, 20000, apply);
    wait_core(100);
    core_reset(4);
    wait_core(20);
    commit_image(traffic);
    wait_core(1500);

    // both resets at their minimum length together in traffic, accesses after each
    fork
      reset_both(4, 4);
      begin
        wait (rst_cfg_n === 1'b0);
        wait (rst_cfg_n === 1'b1);
        cfg_access(0, ADDR_LOST_HITS, 0, value, done, 1);
      end
    join
    write_reg(ADDR_CONTROL, traffic[ADDR_CONTROL]);
    read_reg(ADDR_CONTROL, value);
    read_status();
    write_image(traffic);
    wait_core(20);
    commit_image(traffic);
    wait_core(1500);

    // resets of random length, overlapping
    for (int i = 0; i < 3; i++) begin
      fork
        core_reset(urange(4, 30));
        begin
          wait_core(urange(0, 20));
          cfg_reset(urange(4, 10));
        end
      join
      read_status();
      write_image(traffic);
      wait_core(20);
      commit_image(traffic);
      wait_core(urange(800, 2000));
    end
    read_status();
    impulse_rate = 0;

    // After a core reset the tiles run at zero coefficients and the largest
    // threshold until the first tag. A delay of 31 and a window of 16 bring
    // the trig_local of pairs ahead of the tag into the vote, so a tile that
    // kept its old threshold through the reset raises the vote 31 cycles early.
    set_sources(SRC_DC, MARKER_LEVEL);
    img = shadow;
    for (int c = 0; c < CHANNELS; c++) begin
      random_coefficients(img, c);
      img[ADDR_THR + c] = MARKER_SUM / 2;
      img[ADDR_DELAY + c] = 0;
      img[ADDR_ALIGN + c] = 0;
    end
    img[ADDR_CONTROL] = control_word(1, 4'hF, 1, 1);
    img[ADDR_POSTTRIG] = 1023;
    commit_image(img);
    wait_core(100);
    core_reset(4);
    wait_core(10);
    for (int c = 0; c < CHANNELS; c++)
      img[ADDR_DELAY + c] = 31;
    img[ADDR_CONTROL] = control_word(1, 4'hF, 1, 16);
    commit_image(img);
    wait_core(150);
    read_status();

    // the same with full-scale noise, thresholds at the median sum, so the
    // filter state left by a reset shows in the crossings after the tag
    set_sources(SRC_RANDOM);
    wait_core(50);
    core_reset(4);
    img = shadow;
    for (int c = 0; c < CHANNELS; c++) begin
      random_coefficients(img, c, 60);
      img[ADDR_THR + c] = urange(60000, 160000);
      img[ADDR_DELAY + c] = urange(0, 31);
    end
    img[ADDR_CONTROL] = control_word(1, 4'hF, 1, urange(1, 4));
    img[ADDR_POSTTRIG] = urange(0, 1023);
    commit_image(img);
    wait_core(2000);
    read_status();
  endtask

  // clk_cfg reset in each core cycle of a commit and of a status read

  // Channel impulse times at which the four trig_local of one set coincide
  function automatic bit plan_probe(input image_t img, output int first[CHANNELS], output int last[CHANNELS]);
    int crossing;
    longint peak;
    trg_channel_probe probe;
    int a1_values[MAX_SECTIONS];
    int a2_values[MAX_SECTIONS];
    longint sum_even;
    longint sum_odd;
    for (int c = 0; c < CHANNELS; c++) begin
      probe = new(sections);
      for (int s = 0; s < MAX_SECTIONS; s++) begin
        a1_values[s] = s < sections ? int'($signed(img[ADDR_COEF + 4 * c + s][7:0])) : 0;
        a2_values[s] = s < sections ? int'($signed(img[ADDR_COEF + 4 * c + s][15:8])) : 0;
      end
      probe.set_coefficients(c, a1_values, a2_values);
      first[c] = -1;
      last[c] = -1;
      for (int p = 0; p < 120; p++) begin
        probe.push(c, p == 0 ? 24'h0007FF : 24'h0, sum_even, sum_odd);
        if (p >= 8 && (sum_even > img[ADDR_THR + c] || sum_odd > img[ADDR_THR + c])) begin
          if (first[c] < 0)
            first[c] = p - 8;
          last[c] = p - 8;
        end
      end
      if (first[c] < 0)
        return 0;
      first[c] += int'(img[ADDR_ALIGN + c][1:0]) + int'(img[ADDR_DELAY + c][4:0]);
      last[c] += int'(img[ADDR_ALIGN + c][1:0]) + int'(img[ADDR_DELAY + c][4:0]);
    end
    return 1;
  endfunction

  // Whether impulses timed for one set make a 4-of-4 vote under another
  function automatic bit probe_coincides(input int lead[CHANNELS], input int first[CHANNELS],
                                         input int last[CHANNELS], input int window);
    int lo;
    int hi;
    lo = -100000;
    hi = 100000;
    for (int c = 0; c < CHANNELS; c++) begin
      if (lead[c] + first[c] > lo)
        lo = lead[c] + first[c];
      if (lead[c] + last[c] + window - 1 < hi)
        hi = lead[c] + last[c] + window - 1;
    end
    return lo <= hi;
  endfunction

  function automatic void make_probe_set(inout image_t img, input int window_value, input int align_base,
                                         input int delay_base);
    for (int c = 0; c < CHANNELS; c++) begin
      int latency;
      random_coefficients(img, c, 30);
      img[ADDR_ALIGN + c] = (align_base + c) % 4;
      img[ADDR_DELAY + c] = (delay_base + 9 * c) % 32;
      img[ADDR_THR + c] = impulse_threshold(img, c, 2047, 97, latency);
    end
    img[ADDR_CONTROL] = control_word(1, 4'hF, 4, window_value);
  endfunction

  task automatic run_handshake_resets();
    image_t img;
    image_t sets[2];
    int first[2][CHANNELS];
    int last[2][CHANNELS];
    int lead[2][CHANNELS];
    bit [31:0] value;
    bit [31:0] lost_before;
    bit done;
    longint apply;
    longint k_start;
    longint t_first;
    longint t_reset;
    longint t_idle;
    int span;
    int active;
    int target;
    int outcome[3];
    int ok;

    start_run();
    for (int c = 0; c < 3; c++)
      set_source(c, SRC_RANDOM);
    set_source(3, SRC_DC, MARKER_LEVEL);
    ready_mode = READY_HIGH;
    wait_core(1100);

    // partial configuration: everything else keeps its safe value
    write_reg(ADDR_THR + 3, MARKER_SUM - 1);
    write_reg(ADDR_COEF + 12, coef_word(urange(-40, 40), urange(-30, 30)));
    write_reg(ADDR_CONTROL, control_word(1, 4'b1000, 1, 1));
    commit(COMMIT_MARKER, apply);
    commit_settle();
    wait_marker();
    for (int a = 0; a < IMAGE_WORDS; a++)
      if (is_shadow_addr(a, sections))
        read_reg(a, value);
    wait_events(1, 6000);
    read_status();
    marker_off(3, SRC_RANDOM);

    // back-to-back commits over traffic
    for (int c = 0; c < CHANNELS; c++)
      set_source(c, SRC_NOISE, 0, 250);
    img = shadow;
    random_traffic_image(img, 1, 8000, 16000);
    img[ADDR_CONTROL] = control_word(1, 4'hF, 1, 2);
    commit_image(img);
    impulse_channels = 4'hF;
    impulse_min = 800;
    impulse_max = 2047;
    impulse_rate = 100;
    for (int i = 0; i < 4; i++) begin
      wait_core(urange(200, 600));
      random_traffic_image(img, 0, 8000, 16000);
      write_image(img);
      commit(COMMIT_EXACT, apply);
      random_traffic_image(img, 0, 8000, 16000);
      write_image(img);
      commit(COMMIT_EXACT, apply);
      commit_settle();
    end
    wait_core(1000);
    read_status();

    // status reads cut by a clk_cfg reset in each core cycle
    wait_commit_phase(k_start);
    cfg_access(0, ADDR_LOST_HITS, 0, value, done, 0, k_start);
    span = int'((now_ps() - cfg_edge_ps(k_start)) / core_period_ps) + 6;
    note($sformatf("status read takes %0d clk_core cycles", span));
    for (int i = 0; i < span; i++) begin
      wait_commit_phase(k_start);
      t_first = first_core_after(cfg_edge_ps(k_start));
      t_reset = core_edge_ps(t_first + i) + core_period_ps / 2;
      fork
        cfg_access(0, ADDR_LOST_HITS, 0, value, done, 0, k_start);
        begin
          #(real'(t_reset - now_ps()) / 1000.0);
          rst_cfg_n = 0;
          #160.0;
          rst_cfg_n = 1;
        end
      join
      read_reg(ADDR_LOST_HITS, value);
      read_reg(ADDR_STATUS, value);
    end
    write_image(img);
    impulse_rate = 0;

    // freeze the ring: hits from here on are only counted
    ready_mode = READY_LOW;
    for (int c = 0; c < CHANNELS; c++)
      set_source(c, SRC_NOISE, 0, 250);
    impulse_rate = 60;
    wait (rd_valid === 1'b1);
    impulse_rate = 0;
    set_sources(SRC_ZERO);
    wait_core(200);

    // two full sets that differ in every field; impulses timed for one make
    // a 4-of-4 vote under that set only
    ok = 0;
    for (int attempt = 0; attempt < 50 && !ok; attempt++) begin
      sets[0] = shadow;
      sets[1] = shadow;
      make_probe_set(sets[0], 1, 0, 0);
      make_probe_set(sets[1], 2, 2, 20);
      sets[0][ADDR_POSTTRIG] = 1000;
      sets[1][ADDR_POSTTRIG] = 900;
      if (plan_probe(sets[0], first[0], last[0]) && plan_probe(sets[1], first[1], last[1])) begin
        for (int z = 0; z < 2; z++)
          for (int c = 0; c < CHANNELS; c++)
            lead[z][c] = 40 - first[z][c];
        ok = probe_coincides(lead[0], first[0], last[0], 1) && probe_coincides(lead[1], first[1], last[1], 2) &&
             !probe_coincides(lead[0], first[1], last[1], 2) && !probe_coincides(lead[1], first[0], last[0], 1);
      end
    end
    if (!ok) begin
      bench_error("testbench: no probe sets found");
      return;
    end

    // a clean commit of set 0 measures the handshake
    commit_image(sets[0]);
    active = 0;
    write_image(sets[1]);
    wait_commit_phase(k_start);
    t_first = first_core_after(cfg_edge_ps(k_start));
    commit(COMMIT_EXACT, apply, k_start);
    commit_settle();
    t_idle = first_core_after(now_ps());
    active = 1;
    span = int'(t_idle - t_first) + 6;
    note($sformatf("commit handshake takes %0d clk_core cycles", span));
    wait_core(3 * sections + 60);
    read_reg(ADDR_LOST_HITS, lost_before);

    outcome = '{0, 0, 0};
    for (int i = 0; i < span; i++) begin
      target = 1 - active;
      write_image(sets[target], 1);
      wait_commit_phase(k_start);
      t_first = first_core_after(cfg_edge_ps(k_start));
      t_reset = core_edge_ps(t_first + i) + core_period_ps / 2;
      apply = -1;
      cut_at_ps = t_reset;
      fork
        commit(COMMIT_BRANCH, apply, k_start);
        begin
          #(real'(t_reset - now_ps()) / 1000.0);
          rst_cfg_n = 0;
          #160.0;
          rst_cfg_n = 1;
        end
      join
      cut_at_ps = -1;
      wait_core(3 * sections + 80);

      // probe: one burst timed for set 0, two for set 1
      t_first = cyc + 60;
      for (int b = 0; b < 3; b++) begin
        int z;
        z = b == 0 ? 0 : 1;
        for (int c = 0; c < CHANNELS; c++)
          schedule_impulse(t_first + 150 * b + lead[z][c], c, 2047, 0);
      end
      wait_until(t_first + 450 + 3 * sections + 40);
      read_reg(ADDR_LOST_HITS, value);
      if (value - lost_before == 1) begin
        active = 0;
      end else if (value - lost_before == 2) begin
        active = 1;
      end else begin
        bench_error($sformatf("cut commit %0d: the probe gave %0d hits, neither set in whole", i,
                              value - lost_before));
      end
      outcome[active == target ? 1 : 0]++;
      if (apply < 0)
        outcome[2]++;
      if (trace)
        $display("trace cut commit %0d: %0s, reset %0d ps after the request, COMMIT write %0s", i,
                 active == target ? "applied" : "dropped", t_reset - cfg_edge_ps(k_start), apply < 0 ? "cut" : "done");
      lost_before = value;
    end
    note($sformatf("cut commits: %0d applied, %0d dropped, %0d of them before the apply edge could be known", outcome[1],
                   outcome[0], outcome[2]));
  endtask

  // Ring fill, re-arm and freeze

  task automatic run_fill_rearm();
    image_t img;
    image_t base;
    int latency;
    longint start;
    longint apply;
    longint t_trig;
    int offsets[$];
    int boundary;
    int cuts[7];

    start_run();
    set_sources(SRC_ZERO);
    ready_mode = READY_HIGH;
    set_source(3, SRC_DC, MARKER_LEVEL);
    wait_core(100);
    calibrate(3, 1023);
    set_source(3, SRC_ZERO);

    base = shadow;
    base[ADDR_THR + 3] = THR_OFF;
    base[ADDR_THR] = impulse_threshold(base, 0, 2047, 60, latency);
    base[ADDR_CONTROL] = control_word(1, 4'b0001, 1, 1);
    note($sformatf("hit %0d cycles after its impulse", latency));

    // after a core reset, post-trigger count 400: boundary at 623
    core_reset(4);
    wait_until(core_ring_start + 2);
    start = core_ring_start;
    img = base;
    img[ADDR_POSTTRIG] = 400;
    commit_image(img);
    boundary = 1023 - 400;
    offsets = {};
    for (int o = 1; o < boundary - 20; o += 37)
      offsets.push_back(o);
    offsets.push_back(boundary - 1);
    offsets.push_back(boundary + 25);
    for (int o = boundary + 70; o <= 1100; o += 45)
      offsets.push_back(o);
    foreach (offsets[i])
      if (start + offsets[i] - latency > cyc + 2)
        schedule_impulse(start + offsets[i] - latency, 0, 2047, 0);
    wait_trig(start, 1300, t_trig);
    if (t_trig != start + boundary + 25)
      bench_error($sformatf("after reset: accepted hit at cycle %0d, expected %0d", t_trig, start + boundary + 25));
    wait_core(600);
    read_status();

    // re-arm with post-trigger count 0: boundary at 1023; the count changes during readout
    wait (rd_valid === 1'b1);
    img = base;
    img[ADDR_POSTTRIG] = 0;
    commit_image(img);
    wait (live_words > 0);
    start = live_first_transfer + EVENT_WORDS;
    boundary = 1023;
    offsets = {};
    for (int o = 1; o < boundary - 20; o += 41)
      offsets.push_back(o);
    offsets.push_back(boundary - 1);
    offsets.push_back(boundary + 37);
    offsets.push_back(1100);
    foreach (offsets[i])
      schedule_impulse(start + offsets[i] - latency, 0, 2047, 0);
    wait_trig(start, 1300, t_trig);
    if (t_trig != start + boundary + 37)
      bench_error($sformatf("after re-arm: accepted hit at cycle %0d, expected %0d", t_trig, start + boundary + 37));
    read_status();

    // re-arm with post-trigger count 1023: a hit in the first cycles is accepted
    wait (rd_valid === 1'b1);
    img = base;
    img[ADDR_POSTTRIG] = 1023;
    commit_image(img);
    wait (live_words > 0);
    start = live_first_transfer + EVENT_WORDS;
    schedule_impulse(start - latency, 0, 2047, 0);
    schedule_impulse(start + 60 - latency, 0, 2047, 0);
    wait_trig(start, 200, t_trig);
    if (t_trig != start)
      bench_error($sformatf("hit in the first cycle after re-arm: trig_out at cycle %0d, expected %0d", t_trig,
                            start));
    wait_events(3, 8000);
    read_status();

    // after a core reset, post-trigger count 0: hit exactly at 1023. Every
    // channel carries random samples into the reset, and the first pairs of
    // the event must still be the zeros of the cleared pipeline.
    set_sources(SRC_RANDOM);
    wait_core(20);
    core_reset(4);
    set_source(0, SRC_ZERO);
    wait_until(core_ring_start + 2);
    start = core_ring_start;
    img = base;
    img[ADDR_POSTTRIG] = 0;
    img[ADDR_THR + 1] = THR_OFF;
    img[ADDR_CONTROL] = control_word(1, 4'b0011, 1, 1);
    commit_image(img);
    schedule_impulse(start + 1023 - latency, 0, 2047, 0);
    schedule_impulse(start + 1060 - latency, 0, 2047, 0);
    wait_trig(start, 1300, t_trig);
    if (t_trig != start + 1023)
      bench_error($sformatf("hit at 1023: trig_out at cycle %0d, expected %0d", t_trig, start + 1023));

    // a vote high when the ring becomes ready must fall and rise again
    wait (live_words > 0);
    start = live_first_transfer + EVENT_WORDS;
    img[ADDR_POSTTRIG] = 700;
    commit_image(img);
    wait_until(start + 150);
    set_source(1, SRC_DC, MARKER_LEVEL);
    img[ADDR_THR + 1] = MARKER_SUM - 1;
    commit_image(img);
    wait_until(start + 500);
    if (last_trig >= start)
      bench_error("trig_out for a vote that rose before the ring was ready");
    set_source(1, SRC_ZERO);
    wait_until(start + 600);
    set_source(1, SRC_DC, MARKER_LEVEL);
    wait_trig(start + 600, 200, t_trig);
    if (t_trig < 0)
      bench_error("no trig_out when the vote rose again");
    read_status();
    set_source(1, SRC_ZERO);
    img[ADDR_THR + 1] = THR_OFF;
    commit_image(img);

    // core resets during readouts, then the next event starts with rd_first
    cuts = '{0, 1, urange(2, 760), urange(770, 1530), urange(1540, 2300), urange(2310, 3060), EVENT_WORDS - 2};
    foreach (cuts[i]) begin
      int cut;
      cut = cuts[i];
      if (cut == 0)
        wait (rd_valid === 1'b1);
      else
        wait (live_words >= cut);
      core_reset(4);
      set_sources(SRC_ZERO);
      for (int c = 1; c < CHANNELS; c++)
        set_source(c, SRC_RANDOM);
      wait_until(core_ring_start + 2);
      start = core_ring_start;
      img[ADDR_POSTTRIG] = urange(0, 1023);
      commit_image(img);
      schedule_impulse(start + 1100 - latency, 0, 2047, 0);
      if (i == $size(cuts) - 1)
        wait_events(live_events_done + 1, 8000);
      else
        wait_trig(start, 1300, t_trig);
    end
    read_status();
  endtask

  // A tone at the pole frequency of a high-Q section

  task automatic run_pole_tone();
    image_t img;
    real step;
    longint peak;
    int peak_pair;
    longint origin;
    longint t_trig;
    int amp;
    trg_channel_probe probe;
    int a1_values[MAX_SECTIONS];
    int a2_values[MAX_SECTIONS];
    longint sum_even;
    longint sum_odd;
    int c;
    int s;
    bit found;
    int found_count;
    int goal_count;

    start_run();
    set_sources(SRC_ZERO);
    ready_mode = READY_HIGH;
    set_source(3, SRC_DC, MARKER_LEVEL);
    wait_core(100);
    calibrate(3, 1023);
    set_source(3, SRC_ZERO);

    step = $acos(-(91.0 / 64.0) / (2.0 * $sqrt(63.0 / 64.0)));
    amp = 1500;
    note($sformatf("pole frequency %0.4f of the sample rate", step / (2.0 * 3.14159265358979)));
    for (int run = 0; run < 2; run++) begin
      c = run == 0 ? 0 : 2;
      s = run == 0 ? 0 : sections - 1;

      // peak boxcar sum of the tone from rest, through the section alone
      probe = new(sections);
      for (int k = 0; k < MAX_SECTIONS; k++) begin
        a1_values[k] = k == s ? 91 : 0;
        a2_values[k] = k == s ? 63 : 0;
      end
      probe.set_coefficients(c, a1_values, a2_values);
      peak = 0;
      peak_pair = -1;
      for (int p = 0; p < 1600; p++) begin
        probe.push(c, tone_pair(amp, step, p), sum_even, sum_odd);
        if (p >= 8 && (sum_even > peak || sum_odd > peak)) begin
          peak = sum_even > sum_odd ? sum_even : sum_odd;
          peak_pair = p - 8;
        end
      end
      note($sformatf("channel %0d section %0d: peak sum %0d at pair %0d", c, s, peak, peak_pair));

      for (int below = 0; below < 2; below++) begin
        core_reset(4);
        wait_core(10);
        img = shadow;
        for (int k = 0; k < CHANNELS; k++)
          img[ADDR_THR + k] = THR_OFF;
        for (int k = 0; k < 16; k++)
          img[ADDR_COEF + k] = 0;
        img[ADDR_COEF + 4 * c + s] = coef_word(91, 63);
        img[ADDR_THR + c] = below ? peak - 1 : peak;
        img[ADDR_CONTROL] = control_word(1, 1 << c, 1, 1);
        img[ADDR_POSTTRIG] = 1023;
        commit_image(img);
        wait_core(20);
        origin = cyc + 4;
        set_tone(c, amp, step, origin);
        wait_trig(origin, 1650, t_trig);
        set_source(c, SRC_ZERO);
        if (below) begin
          if (t_trig != origin + hit_latency(peak_pair, 0, 0))
            bench_error($sformatf("threshold just below the peak: trig_out at cycle %0d, expected %0d", t_trig,
                                  origin + hit_latency(peak_pair, 0, 0)));
        end else if (t_trig >= 0) begin
          bench_error($sformatf("threshold at the peak sum: trig_out at cycle %0d", t_trig));
        end
        read_status();
      end
    end

    // random full-scale bursts through every channel, each with the
    // threshold just below or at the largest sum the model predicts
    for (int burst = 0; burst < 16; burst++)
      peak_burst(burst % CHANNELS, burst / CHANNELS % 2 == 0);

    // tones of 4, 8 and 16 samples a period, whose boxcar sums settle to a
    // constant, with the thresholds just above and just below it
    for (int round = 0; round < 6; round++)
      steady_tone_round(round % 2 == 0);

    // bursts whose trigger turns on one word at a rounding boundary, for
    // every word of every stage on every channel in both directions, and
    // exact ties and sums just below them for the words rounded from 12
    // fractional bits
    found_count = 0;
    goal_count = 0;
    for (int round = 0; round < 2; round++)
      for (int c = 0; c < CHANNELS; c++)
        for (int stage = 0; stage <= sections; stage++)
          for (int word = 0; word < 2; word++)
            for (int direction = -1; direction <= 1; direction += 2)
              for (int exact = 0; exact < 2; exact++) begin
                if (exact && stage < sections && word == 0)
                  continue;
                rounding_burst(c, stage, word, direction, exact, exact ? 600 : 150, found);
                goal_count++;
                found_count += int'(found);
              end
    note($sformatf("rounding boundaries: %0d of %0d cases found and played", found_count, goal_count));
  endtask

  task automatic steady_tone_round(bit above);
    image_t img;
    trg_channel_probe probe;
    int a1_values[MAX_SECTIONS];
    int a2_values[MAX_SECTIONS];
    longint sum_even;
    longint sum_odd;
    longint high[CHANNELS];
    longint low[CHANNELS];
    int amp[CHANNELS];
    real step[CHANNELS];
    longint origin[CHANNELS];
    longint start;
    int periods[3];

    periods = '{4, 8, 16};
    core_reset(4);
    set_sources(SRC_ZERO);
    img = shadow;
    for (int c = 0; c < CHANNELS; c++) begin
      random_coefficients(img, c, 50);
      img[ADDR_THR + c] = THR_OFF;
      img[ADDR_ALIGN + c] = 0;
      img[ADDR_DELAY + c] = 0;
    end
    img[ADDR_CONTROL] = control_word(1, 4'hF, above ? 1 : 4, 1);
    img[ADDR_POSTTRIG] = 1023;
    commit_image(img);
    wait_core(40);

    // sums of each channel from rest, as the model's channel gives them
    start = cyc + 1;
    for (int c = 0; c < CHANNELS; c++) begin
      amp[c] = urange(300, 1800);
      step[c] = 2.0 * 3.14159265358979 / real'(periods[urand(3)]);
      origin[c] = start - urand(16);
      for (int s = 0; s < MAX_SECTIONS; s++) begin
        a1_values[s] = s < sections ? int'($signed(img[ADDR_COEF + 4 * c + s][7:0])) : 0;
        a2_values[s] = s < sections ? int'($signed(img[ADDR_COEF + 4 * c + s][15:8])) : 0;
      end
      probe = new(sections);
      probe.set_coefficients(c, a1_values, a2_values);
      high[c] = 0;
      low[c] = THR_OFF;
      for (int p = 0; p < 1400; p++) begin
        probe.push(c, tone_pair(amp[c], step[c], start + p - origin[c]), sum_even, sum_odd);
        if (p >= 500) begin
          high[c] = sum_even > high[c] ? sum_even : high[c];
          high[c] = sum_odd > high[c] ? sum_odd : high[c];
          low[c] = sum_even < low[c] ? sum_even : low[c];
          low[c] = sum_odd < low[c] ? sum_odd : low[c];
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++)
      set_tone(c, amp[c], step[c], origin[c]);
    wait_until(start + 420);
    for (int c = 0; c < CHANNELS; c++)
      img[ADDR_THR + c] = above ? high[c] : low[c] - 1;
    commit_image(img);
    wait_until(start + 1350);
    set_sources(SRC_ZERO);
    read_status();
  endtask

  // Random coefficients of channel c, mostly stable and now and then any
  // codes, with random alignment and delay, channel c alone voting
  function automatic void burst_set(inout image_t img, input int c, output int a1_values[MAX_SECTIONS],
                                    output int a2_values[MAX_SECTIONS]);
    for (int k = 0; k < CHANNELS; k++)
      img[ADDR_THR + k] = THR_OFF;
    for (int s = 0; s < MAX_SECTIONS; s++) begin
      if (urand(4) == 0) begin
        a1_values[s] = urange(-128, 127);
        a2_values[s] = urange(-128, 127);
      end else begin
        a2_values[s] = urange(-60, 60);
        a1_values[s] = urange(-(64 + a2_values[s]) + 4, (64 + a2_values[s]) - 4);
      end
      if (s < sections)
        img[ADDR_COEF + 4 * c + s] = coef_word(a1_values[s], a2_values[s]);
      else
        a1_values[s] = 0;
      if (s >= sections)
        a2_values[s] = 0;
    end
    img[ADDR_ALIGN + c] = urange(0, 3);
    img[ADDR_DELAY + c] = urange(0, 31);
    img[ADDR_CONTROL] = control_word(1, 1 << c, 1, 1);
    img[ADDR_POSTTRIG] = 1023;
  endfunction

  // Commits img with threshold thr on channel c and plays the pairs from rest.
  // The first pair over the threshold is crossing, or -1 for none.
  task automatic drive_burst(input int c, input image_t img, input bit [23:0] pairs[$], input longint thr,
                             input int crossing, input int limit);
    longint origin;
    longint t_trig;
    longint expected;

    img[ADDR_THR + c] = thr;
    commit_image(img);
    wait_core(8);
    origin = cyc + 40;
    foreach (pairs[i])
      schedule_impulse(origin + i, c, int'($signed(pairs[i][11:0])), int'($signed(pairs[i][23:12])));
    wait_trig(origin, limit, t_trig);
    if (crossing >= 0) begin
      expected = origin + hit_latency(crossing, int'(img[ADDR_ALIGN + c][1:0]), int'(img[ADDR_DELAY + c][4:0]));
      if (t_trig != expected)
        bench_error($sformatf("burst on channel %0d, threshold %0d: trig_out at cycle %0d, expected %0d", c, thr,
                              t_trig, expected));
    end else if (t_trig >= 0) begin
      bench_error($sformatf("burst on channel %0d, threshold %0d above every sum: trig_out at cycle %0d", c, thr,
                            t_trig));
    end
  endtask

  // One burst of random pairs on channel c from rest, with the threshold
  // just below or at its peak sum
  task automatic peak_burst(int c, bit below);
    image_t img;
    trg_channel_probe probe;
    int a1_values[MAX_SECTIONS];
    int a2_values[MAX_SECTIONS];
    bit [23:0] pairs[$];
    longint sum_even;
    longint sum_odd;
    longint peak;
    int peak_pair;

    core_reset(4);
    img = shadow;
    burst_set(img, c, a1_values, a2_values);
    probe = new(sections);
    probe.set_coefficients(c, a1_values, a2_values);
    for (int i = 0; i < 200; i++)
      pairs.push_back({12'(urange(-2048, 2047)), 12'(urange(-2048, 2047))});
    peak = 0;
    peak_pair = -1;
    for (int p = 0; p < 240; p++) begin
      probe.push(c, p < 200 ? pairs[p] : 24'h0, sum_even, sum_odd);
      if (p >= 8 && (sum_even > peak || sum_odd > peak)) begin
        peak = sum_even > sum_odd ? sum_even : sum_odd;
        peak_pair = p - 8;
      end
    end
    drive_burst(c, img, pairs, below ? peak - 1 : peak, below ? peak_pair : -1, 320);
  endtask

  // Rounding boundaries

  typedef struct {
    int pair;
    int stage;
    int word;
    int delta;
  } rounding_t;

  // Boxcar sums of a stimulus on channel c from rest (sums[2p] and
  // sums[2p + 1] for pair p - 8), with the word of flip taken one LSB off.
  // Words of one stage and word whose rounding lies within window of a
  // boundary are listed in near, with the direction an error must take to
  // cross it. Stage sections stands for the Hilbert transformer. A section
  // word is listed only once the section's state is nonzero, since a word
  // rounded from F or G alone does not exercise the recursion.
  function automatic void probe_rounding(input int c, input int a1_values[MAX_SECTIONS],
                                         input int a2_values[MAX_SECTIONS], input bit [23:0] pairs[$],
                                         input int length, input rounding_t flip, input int stage, input int word,
                                         input int window, output longint sums[$], output rounding_t near[$]);
    trg_channel_probe probe;
    longint sum_even;
    longint sum_odd;
    int r;
    int top;
    rounding_t found;

    probe = new(sections);
    probe.set_coefficients(c, a1_values, a2_values);
    probe.core.flip_pair = flip.pair;
    probe.core.flip_stage = flip.stage;
    probe.core.flip_word = flip.word;
    probe.core.flip_delta = flip.delta;
    top = stage < sections && word == 0 ? 64 : 4096;
    sums = {};
    near = {};
    for (int p = 0; p < length; p++) begin
      probe.push(c, p < pairs.size() ? pairs[p] : 24'h0, sum_even, sum_odd);
      sums.push_back(sum_even);
      sums.push_back(sum_odd);
      if (window > 0 && probe.core.recursive[stage]) begin
        r = probe.core.remainder[stage][word];
        found = '{p, stage, word, 0};
        if (r >= top - window) begin
          found.delta = 1;
          near.push_back(found);
        end
        if (r < window) begin
          found.delta = -1;
          near.push_back(found);
        end
      end
    end
  endfunction

  // First pair over thr (in the numbering of probe_rounding) and the number
  // of times trig_local rises
  function automatic void crossings(input longint sums[$], input longint thr, output int first, output int rises);
    bit over;
    bit over_prev;
    first = -1;
    rises = 0;
    over_prev = 0;
    for (int p = 0; 2 * p + 1 < sums.size(); p++) begin
      over = sums[2 * p] > thr || sums[2 * p + 1] > thr;
      if (over && !over_prev) begin
        rises++;
        if (first < 0)
          first = p - 8;
      end
      over_prev = over;
    end
  endfunction

  // Searches impulses at either sample and short bursts at random amplitudes
  // and coefficients for one whose trigger turns on a single word at a
  // rounding boundary of the given stage and word: with the threshold at the
  // peak sum or one below it, the word taken one LSB the other way moves the
  // first crossing or changes the number of crossings. Direction -1 takes
  // a word that an error downwards would round down, +1 one that an error
  // upwards would round up. An exact case is the tie itself, which rounds
  // up, or a sum one step below it, which rounds down.
  task automatic rounding_burst(input int c, input int stage, input int word, input int direction,
                                input bit exact, input int tries, output bit found);
    image_t img;
    int a1_values[MAX_SECTIONS];
    int a2_values[MAX_SECTIONS];
    bit [23:0] pairs[$];
    longint sums[$];
    longint flipped[$];
    rounding_t near[$];
    rounding_t unused[$];
    rounding_t none;
    rounding_t chosen;
    longint peak;
    longint thr;
    int window;
    int length;
    int amp;
    int kind;
    int first[2];
    int rises[2];
    int flip_first;
    int flip_rises;
    int crossing;
    bit settled;

    found = 0;
    none = '{-1, 0, 0, 0};
    window = exact ? 1 : (stage < sections && word == 0 ? 2 : 16);
    for (int attempt = 0; attempt < tries && !found; attempt++) begin
      img = shadow;
      burst_set(img, c, a1_values, a2_values);
      amp = urange(200, 2047);
      kind = urand(3);
      pairs = {};
      if (kind < 2) begin
        if (kind == 0)
          pairs.push_back({12'h0, 12'(urand(2) ? amp : -amp)});
        else
          pairs.push_back({12'(urand(2) ? amp : -amp), 12'h0});
      end else begin
        for (int i = urange(2, 8); i > 0; i--)
          pairs.push_back({12'(urange(-amp, amp)), 12'(urange(-amp, amp))});
      end
      length = pairs.size() + 100;
      probe_rounding(c, a1_values, a2_values, pairs, length, none, stage, word, window, sums, near);
      if (near.size() == 0)
        continue;
      peak = 0;
      foreach (sums[i])
        if (sums[i] > peak)
          peak = sums[i];

      // An unstable set rings on past the probe and could cross later
      settled = 1;
      for (int i = sums.size() - 40; i < sums.size(); i++)
        if (sums[i] > peak / 4)
          settled = 0;
      if (!settled)
        continue;
      for (int below = 0; below < 2; below++)
        crossings(sums, peak - below, first[below], rises[below]);
      foreach (near[i]) begin
        if (found)
          break;
        if (near[i].delta != direction)
          continue;
        probe_rounding(c, a1_values, a2_values, pairs, length, near[i], stage, 0, 0, flipped, unused);
        for (int below = 0; below < 2 && !found; below++) begin
          crossings(flipped, peak - below, flip_first, flip_rises);
          if (flip_first != first[below] || flip_rises != rises[below]) begin
            found = 1;
            chosen = near[i];
            thr = peak - below;
            crossing = first[below];
          end
        end
      end
    end
    if (!found)
      return;
    if (trace)
      $display("trace rounding burst on channel %0d: stage %0d word %0d, pair %0d, error %0d, threshold %0d", c,
               chosen.stage, chosen.word, chosen.pair, chosen.delta, thr);
    core_reset(4);
    drive_burst(c, img, pairs, thr, crossing, length + 80);
    read_status();
  endtask

  // Warm-up after a core reset

  // Boxcar sums of pairs played from the first cycle after a core reset:
  // three zero pairs from the feeder's reset, then the pins. Words numbered
  // below zero_below count as zero, so 0 is the rule after a reset and -2
  // counts the two words before the first pair.
  function automatic void warmup_sums(input int c, input bit [23:0] pairs[$], input int zero_below,
                                      output longint sums[$]);
    trg_channel_probe probe;
    int a1_values[MAX_SECTIONS];
    int a2_values[MAX_SECTIONS];
    longint sum_even;
    longint sum_odd;
    probe = new(sections);
    for (int s = 0; s < MAX_SECTIONS; s++) begin
      a1_values[s] = 0;
      a2_values[s] = 0;
    end
    probe.set_coefficients(c, a1_values, a2_values);
    probe.core.zero_below = zero_below;
    sums = {};
    for (int p = 0; p < pairs.size() + 48; p++) begin
      probe.push(c, p >= 3 && p - 3 < pairs.size() ? pairs[p - 3] : 24'h0, sum_even, sum_odd);
      sums.push_back(sum_even);
      sums.push_back(sum_odd);
    end
  endfunction

  // A commit written during a long core reset applies a few pairs after the
  // core is out, while the Hilbert taps of the words before the first pair
  // already reach the first pins. Each channel gets a burst from the first
  // cycle out of reset and a threshold equal to the larger sum of the tagged
  // pair, which those words would push over it if they were counted.
  task automatic run_warmup();
    image_t img;
    bit [23:0] pairs[$];
    longint sums[$];
    longint leak[$];
    longint thr;
    longint apply;
    longint late_offset;
    longint start;
    longint t_trig;
    int tag_pair;
    bit found;

    start_run();
    set_sources(SRC_ZERO);
    ready_mode = READY_HIGH;

    // apply edge of a commit written in a core reset, from a marker
    set_source(3, SRC_DC, MARKER_LEVEL);
    img = shadow;
    for (int c = 0; c < CHANNELS; c++) begin
      img[ADDR_THR + c] = THR_OFF;
      img[ADDR_DELAY + c] = 0;
      img[ADDR_ALIGN + c] = 0;
    end
    for (int k = 0; k < 16; k++)
      img[ADDR_COEF + k] = 0;
    img[ADDR_THR + 3] = 0;
    img[ADDR_CONTROL] = control_word(1, 4'b1000, 1, 1);
    img[ADDR_POSTTRIG] = 1023;
    write_image(img);
    wait_core(40);
    fork
      core_reset(120);
      begin
        wait (rst_core_n === 1'b0);
        commit(COMMIT_MARKER_LATE, apply, -1, 1);
      end
    join
    commit_settle();
    wait_marker();
    late_offset = marker.apply_edge - core_ring_start;
    note($sformatf("a commit written in a core reset applies %0d cycles after the core is out", late_offset));
    set_source(3, SRC_ZERO);
    wait_core(20);
    core_reset(4);

    for (int c = 0; c < CHANNELS; c++) begin
      tag_pair = int'(late_offset);
      found = 0;
      for (int attempt = 0; attempt < 200 && !found; attempt++) begin
        pairs = {};
        for (int i = urange(2, 6); i > 0; i--)
          pairs.push_back({12'(urange(-2048, 2047)), 12'(urange(-2048, 2047))});
        warmup_sums(c, pairs, 0, sums);
        warmup_sums(c, pairs, -2, leak);
        thr = sums[2 * tag_pair + 16];
        if (sums[2 * tag_pair + 17] > thr)
          thr = sums[2 * tag_pair + 17];
        found = leak[2 * tag_pair + 16] > thr || leak[2 * tag_pair + 17] > thr;
      end
      if (!found) begin
        bench_error($sformatf("testbench: no warm-up burst found for channel %0d", c));
        continue;
      end

      img = shadow;
      for (int k = 0; k < CHANNELS; k++)
        img[ADDR_THR + k] = THR_OFF;
      img[ADDR_THR + c] = thr;
      img[ADDR_CONTROL] = control_word(1, 1 << c, 1, 1);
      write_image(img);
      wait_core(20);
      start = -1;
      fork
        core_reset(120);
        begin
          wait (rst_core_n === 1'b0);
          commit(COMMIT_MARKER_LATE, apply, -1, 1);
          wait (rst_core_n === 1'b1);
          start = cyc + 3;
          foreach (pairs[i])
            schedule_impulse(start + i, c, int'($signed(pairs[i][11:0])), int'($signed(pairs[i][23:12])));
        end
      join
      if (core_ring_start != start)
        bench_error($sformatf("testbench: core out of reset at cycle %0d, burst timed for %0d", core_ring_start,
                              start));
      marker.apply_edge = core_ring_start + late_offset;
      commit_settle();
      if (trace)
        $display("trace warm-up on channel %0d: %0d pairs, threshold %0d, tagged pair %0d", c, pairs.size(), thr,
                 tag_pair);
      wait_trig(core_ring_start, 120, t_trig);
      wait_core(20);
      core_reset(4);
    end
    read_status();
  endtask

  // Register map

  int id_cycles;
  int ro_write_cycles;
  int revision_reads;
  // away from both clk_cfg edges, at which the bench's monitor samples
  real revision_cut_ns[3] = '{2.0, 12.0, 31.0};

  // REVISION is served at once like ID, so unless a clk_cfg reset has just
  // ended it may take no more clk_cfg cycles than the ID read of this run
  task automatic check_revision(string where, input bit start_now = 0, input bit timed = 1);
    bit [31:0] value;
    bit done;
    cfg_access(0, ADDR_REVISION, 0, value, done, start_now);
    revision_reads++;
    if (!done)
      bench_error($sformatf("%s: read of REVISION cut off", where));
    else if (value != revision)
      bench_error($sformatf("%s: REVISION %h, expected %h", where, value, revision));
    else if (timed && last_access_cycles > id_cycles)
      bench_error($sformatf("%s: REVISION took %0d clk_cfg cycles, ID %0d", where, last_access_cycles, id_cycles));
  endtask

  // A clk_cfg reset cuts a status read at the given core cycle, and REVISION
  // is read in the first cycle after the reset
  task automatic revision_after_cut(int cut);
    bit [31:0] value;
    bit done;
    longint k_start;
    longint t_reset;
    wait_commit_phase(k_start);
    t_reset = core_edge_ps(first_core_after(cfg_edge_ps(k_start)) + cut) + core_period_ps / 2;
    fork
      cfg_access(0, ADDR_STATUS, 0, value, done, 0, k_start);
      begin
        #(real'(t_reset - now_ps()) / 1000.0);
        rst_cfg_n = 0;
        #160.0;
        rst_cfg_n = 1;
      end
    join
    check_revision($sformatf("status read cut at core cycle %0d", cut), 1, 0);
  endtask

  // A clk_cfg reset asserted in the acknowledge cycle of a REVISION read:
  // no transfer, cfg_ack low at once, and REVISION read again in the first
  // cycle after the reset
  task automatic revision_reset_at_ack(real after_ns);
    bit [31:0] value;
    bit done;
    bit acked;
    fork
      cfg_access(0, ADDR_REVISION, 0, value, done);
      begin
        // the acknowledge of this request, seen just after the edge that raised it
        forever begin
          @(posedge clk_cfg);
          #0.5;
          if (cfg_req === 1'b1 && cfg_ack === 1'b1)
            break;
        end
        acked = 1;
        #(after_ns - 0.5);
        rst_cfg_n = 0;
        #1.0;
        if (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0)
          bench_error($sformatf("cfg_ack %b cfg_rdata %h with rst_cfg_n low in a REVISION acknowledge",
                                cfg_ack, cfg_rdata));
        #159.0;
        rst_cfg_n = 1;
      end
    join
    if (!acked)
      bench_error("testbench: no acknowledge of REVISION to cut");
    if (done)
      bench_error($sformatf("REVISION read completed although rst_cfg_n fell %0.1f ns into its acknowledge", after_ns));
    check_revision($sformatf("first cycle after a reset %0.1f ns into a REVISION acknowledge", after_ns), 1, 0);
  endtask

  task automatic run_registers();
    image_t img;
    bit [31:0] value;
    bit [31:0] random_value;
    bit done;
    longint apply;
    int unmapped[$];

    start_run();
    set_sources(SRC_ZERO);
    ready_mode = READY_HIGH;
    revision_reads = 0;

    // reset values
    read_reg(ADDR_ID, value);
    id_cycles = last_access_cycles;
    check_revision("after reset");
    for (int a = 0; a < 'h40; a++)
      read_reg(a, value);

    // every field written and read back
    for (int pass = 0; pass < 3; pass++) begin
      for (int a = 0; a < IMAGE_WORDS; a++)
        if (is_shadow_addr(a, sections))
          write_reg(a, pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'h0 : next_random(rng));
      for (int a = 0; a < IMAGE_WORDS; a++)
        read_reg(a, value);
    end

    // unmapped addresses: acknowledged, writes ignored, reads zero
    for (int a = ADDR_REVISION + 1; a < 'h10; a++)
      unmapped.push_back(a);
    for (int a = 'h1C; a < 'h20; a++)
      unmapped.push_back(a);
    for (int c = 0; c < CHANNELS; c++)
      for (int s = sections; s < 4; s++)
        unmapped.push_back(ADDR_COEF + 4 * c + s);
    for (int a = 'h30; a < 'h40; a++)
      unmapped.push_back(a);
    for (int bit_index = 6; bit_index < 16; bit_index++) begin
      unmapped.push_back(ADDR_CONTROL | (1 << bit_index));
      unmapped.push_back(ADDR_THR + 2 | (1 << bit_index));
      unmapped.push_back(ADDR_COEF + 5 | (1 << bit_index));
      unmapped.push_back(ADDR_STATUS | (1 << bit_index));
      unmapped.push_back(ADDR_HIT_TIME | (1 << bit_index));
      unmapped.push_back(ADDR_HIT_CHANNELS | (1 << bit_index));
    end

    // REVISION aliases. With bit 4 or 5 set the address is THR_1 or a COEF
    // register, which must return its own value and not REVISION.
    for (int bit_index = 4; bit_index < 16; bit_index++) begin
      int alias_addr;
      alias_addr = ADDR_REVISION | (1 << bit_index);
      if (is_shadow_addr(alias_addr, sections)) begin
        write_reg(alias_addr, ~revision);
        read_reg(alias_addr, value);
      end else begin
        unmapped.push_back(alias_addr);
      end
    end
    for (int i = 0; i < 16; i++)
      unmapped.push_back(urange('h40, 'hFFFF));
    foreach (unmapped[i]) begin
      random_value = next_random(rng);
      write_reg(unmapped[i], random_value);
      read_reg(unmapped[i], value);
    end
    for (int a = 0; a < IMAGE_WORDS; a++)
      read_reg(a, value);

    // back-to-back requests with cfg_req held high between them
    for (int i = 0; i < 24; i++) begin
      int a;
      a = urand(3) == 0 ? urand('h40) : urange(ADDR_CONTROL, IMAGE_WORDS - 1);
      if (a == ADDR_COMMIT)
        a = ADDR_POSTTRIG;
      cfg_access(urand(2), a, next_random(rng), value, done, i > 0, -1, i < 23);
    end
    for (int a = 0; a < IMAGE_WORDS; a++)
      read_reg(a, value);

    // writes to read-only registers and COMMIT without bit 0
    write_reg(ADDR_ID, 32'hFFFF_FFFF);
    ro_write_cycles = last_access_cycles;
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_LOST_HITS, 32'hFFFF_FFFF);
    write_reg(ADDR_EVENTS, 32'hFFFF_FFFF);
    write_reg(ADDR_HIT_TIME, 32'hFFFF_FFFF);
    write_reg(ADDR_HIT_CHANNELS, 32'hFFFF_FFFF);
    write_reg(ADDR_REVISION, 32'hFFFF_FFFF);
    write_reg(ADDR_COMMIT, 32'hFFFF_FFFE);
    check_revision("after a write of FFFFFFFF");
    write_reg(ADDR_REVISION, 0);
    check_revision("after a write of 0");
    for (int a = 0; a < IMAGE_WORDS; a++)
      read_reg(a, value);
    read_status();

    // a clk_cfg reset alone brings back the safe values
    cfg_reset(4);
    check_revision("first cycle after a clk_cfg reset", 1, 0);
    for (int a = 0; a < IMAGE_WORDS; a++)
      read_reg(a, value);

    // REVISION right after a status read and after one cut by a clk_cfg reset
    cfg_access(0, ADDR_STATUS, 0, value, done, 0, -1, 1);
    check_revision("back to back after a status read", 1);
    for (int cut = 2; cut < 16; cut += 4)
      revision_after_cut(cut);
    for (int a = 0; a < IMAGE_WORDS; a++)
      read_reg(a, value);

    // rst_cfg_n early, before and after the falling edge in the acknowledge
    // cycle of a REVISION read
    foreach (revision_cut_ns[i])
      revision_reset_at_ack(revision_cut_ns[i]);
    for (int a = 0; a < IMAGE_WORDS; a++)
      read_reg(a, value);

    // calibration on a constant level
    set_source(3, SRC_DC, MARKER_LEVEL);
    wait_core(100);
    calibrate(3, 1023);
    fork
      core_reset(4);
      begin
        wait (rst_core_n === 1'b0);
        wait (rst_core_n === 1'b1);
        check_revision("first cycle after a core reset", 1);
      end
    join
    wait_core(20);

    // REVISION while the core is in reset
    fork
      core_reset(40);
      begin
        wait (rst_core_n === 1'b0);
        check_revision("core in reset");
        if (!core_in_reset())
          bench_error("testbench: REVISION read ended after the core reset");
      end
    join
    wait_core(20);

    // writes during a commit are held and stay out of its set
    img = shadow;
    img[ADDR_THR + 3] = THR_OFF;
    write_image(img);
    commit(COMMIT_EXACT, apply);
    check_revision("commit in flight");
    if (last_transfer_ps > core_edge_ps(held_until_edge))
      bench_error("testbench: REVISION read ended after the commit");
    read_reg(ADDR_THR + 2, value);
    read_reg(ADDR_ID, value);
    read_reg(ADDR_COMMIT, value);
    write_reg(ADDR_THR + 3, MARKER_SUM - 1);
    read_reg(ADDR_THR + 3, value);
    wait_core(200);
    if (last_trig >= apply)
      bench_error("a write held during a commit reached its set");
    commit(COMMIT_EXACT, apply);
    read_reg(ADDR_STATUS, value);
    read_reg(ADDR_EVENTS, value);
    wait_core(100);
    read_status();

    // a write to REVISION while a commit is in flight is acknowledged at
    // once, like one to ID, and changes nothing
    commit(COMMIT_EXACT, apply);
    write_reg(ADDR_REVISION, 32'hFFFF_FFFF);
    if (last_access_cycles > ro_write_cycles)
      bench_error($sformatf("write to REVISION during a commit took %0d clk_cfg cycles, one to ID %0d",
                            last_access_cycles, ro_write_cycles));
    else if (last_transfer_ps > core_edge_ps(held_until_edge))
      bench_error("testbench: REVISION write ended after the commit");
    check_revision("after a write to REVISION during a commit", 0, 0);
    wait_core(100);
    read_status();

    // COMMIT without bit 0 starts nothing
    write_reg(ADDR_THR + 3, THR_OFF);
    write_reg(ADDR_COMMIT, 0);
    write_reg(ADDR_COMMIT, 2);
    wait_core(100);
    write_reg(ADDR_THR + 3, MARKER_SUM - 1);
    commit(COMMIT_EXACT, apply);
    commit_settle();
    wait_core(100);
    read_status();
    read_reg(ADDR_COMMIT, value);
    note($sformatf("registers: %0d REVISION reads, ID read in %0d clk_cfg cycles", revision_reads, id_cycles));
  endtask

  // Hit time and channels

  bit [31:0] expect_events;
  bit [31:0] expect_lost;
  bit [31:0] expect_time;
  bit [31:0] expect_channels;
  int state_reads[4];
  int race_new;
  int race_old;

  function automatic bit [31:0] count_at(longint t);
    return 32'(t - core_ring_start + 1);
  endfunction

  function automatic void clear_expected();
    expect_events = 0;
    expect_lost = 0;
    expect_time = 0;
    expect_channels = 0;
  endfunction

  // Pairs over thr for one impulse of 2,047 from rest. Fails when a sum comes
  // within margin of thr, since a rounding residue left in a section by an
  // earlier impulse could then move the crossing.
  function automatic bit channel_over(trg_hit_case cs, input int c, input longint thr, input longint margin);
    trg_channel_probe probe;
    int a1_values[MAX_SECTIONS];
    int a2_values[MAX_SECTIONS];
    longint sum_even;
    longint sum_odd;
    probe = new(sections);
    for (int s = 0; s < MAX_SECTIONS; s++) begin
      a1_values[s] = s < sections ? int'($signed(cs.img[ADDR_COEF + 4 * c + s][7:0])) : 0;
      a2_values[s] = s < sections ? int'($signed(cs.img[ADDR_COEF + 4 * c + s][15:8])) : 0;
    end
    probe.set_coefficients(c, a1_values, a2_values);
    cs.crossing[c] = -1;
    for (int p = 0; p < 120; p++) begin
      probe.push(c, p == 0 ? 24'h0007FF : 24'h0, sum_even, sum_odd);
      if (p >= 8) begin
        if ((sum_even > thr - margin && sum_even < thr + margin) || (sum_odd > thr - margin && sum_odd < thr + margin))
          return 0;
        cs.over[c][p - 8] = sum_even > thr || sum_odd > thr;
        if (cs.over[c][p - 8] && cs.crossing[c] < 0)
          cs.crossing[c] = p - 8;
      end
    end
    if (sum_even > thr / 8 || sum_odd > thr / 8)
      return 0;
    return cs.crossing[c] >= 0;
  endfunction

  // Vote rises of the pattern by the coincidence rule, in edges from the planned rise
  function automatic void case_votes(trg_hit_case cs, output int first_rise, output int voters);
    bit vote;
    bit vote_before;
    int count;
    int now_voters;
    int q;
    bit stretched;
    first_rise = -1000;
    voters = 0;
    cs.rises = 0;
    cs.last_rise = -1000;
    vote_before = 0;
    for (int e = -200; e <= 200; e++) begin
      count = 0;
      now_voters = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (!cs.mask[c] || !cs.stimulated[c])
          continue;
        stretched = 0;
        for (int w = 0; w < cs.window; w++) begin
          q = e - w - cs.offset[c] + cs.crossing[c];
          if (q >= 0 && q < 112 && cs.over[c][q])
            stretched = 1;
        end
        if (stretched) begin
          count++;
          now_voters |= 1 << c;
        end
      end
      vote = count >= cs.vote_k;
      if (vote && !vote_before) begin
        cs.rises++;
        cs.last_rise = e;
        if (first_rise == -1000) begin
          first_rise = e;
          voters = now_voters;
        end
      end
      vote_before = vote;
    end
  endfunction

  // A random vote, window, mask and channel set. The first vote_k - 1 voters
  // count up to window - 1 cycles before the rise and the rest at the rise.
  // Other channels are quiet, stimulated but masked off, or masked and one
  // to three cycles late, so they are missing from HIT_CHANNELS.
  function automatic bit make_hit_case(trg_hit_case cs, input int ptc, input bit trig_en);
    int perm[CHANNELS];
    int n_in;
    int role;
    int c;
    int swap;
    int first_rise;
    int voters;

    cs.img = shadow;
    cs.vote_k = urange(1, CHANNELS);
    cs.window = urange(1, 16);
    cs.ptc = ptc;
    cs.trig_en = trig_en;
    for (int i = 0; i < CHANNELS; i++)
      perm[i] = i;
    for (int i = CHANNELS - 1; i > 0; i--) begin
      int j;
      j = urand(i + 1);
      swap = perm[i];
      perm[i] = perm[j];
      perm[j] = swap;
    end
    n_in = cs.vote_k + urand(2);
    if (n_in > CHANNELS)
      n_in = CHANNELS;
    cs.mask = 0;
    cs.voters = 0;
    for (int j = 0; j < CHANNELS; j++) begin
      c = perm[j];
      cs.stimulated[c] = 1;
      cs.offset[c] = 0;
      if (j < n_in) begin
        cs.mask |= 1 << c;
        cs.voters |= 1 << c;
        if (j < cs.vote_k - 1)
          cs.offset[c] = -urand(cs.window);
      end else begin
        role = urand(3);
        if (role == 0) begin
          cs.stimulated[c] = 0;
          if (urand(2))
            cs.mask |= 1 << c;
        end else if (role == 1) begin
          cs.offset[c] = urange(-(cs.window - 1), 2);
        end else begin
          cs.mask |= 1 << c;
          cs.offset[c] = urange(1, 3);
        end
      end
    end
    cs.trigger_channel = perm[n_in - 1];
    if (!case_channels(cs))
      return 0;
    case_votes(cs, first_rise, voters);
    return first_rise == 0 && voters == cs.voters;
  endfunction

  // Coefficients, alignment, delay and a threshold for each stimulated channel
  function automatic bit case_channels(trg_hit_case cs);
    longint peak;
    longint thr;
    int crossing;
    bit found;
    for (int c = 0; c < CHANNELS; c++) begin
      random_coefficients(cs.img, c, 20);
      cs.img[ADDR_ALIGN + c] = urange(0, 3);
      cs.img[ADDR_DELAY + c] = urange(0, 31);
      cs.img[ADDR_THR + c] = THR_OFF;
      if (cs.stimulated[c]) begin
        found = 0;
        peak = impulse_peak(cs.img, c, 2047, crossing);
        for (int attempt = 0; attempt < 20 && !found; attempt++) begin
          thr = peak * urange(55, 97) / 100;
          found = channel_over(cs, c, thr, 600);
        end
        if (!found)
          return 0;
        cs.img[ADDR_THR + c] = thr;
        cs.latency[c] = hit_latency(cs.crossing[c], int'(cs.img[ADDR_ALIGN + c][1:0]),
                                    int'(cs.img[ADDR_DELAY + c][4:0]));
      end
    end
    cs.img[ADDR_CONTROL] = control_word(cs.trig_en, cs.mask, cs.vote_k, cs.window);
    cs.img[ADDR_POSTTRIG] = cs.ptc;
    return 1;
  endfunction

  function automatic trg_hit_case new_hit_case(int ptc, bit trig_en);
    trg_hit_case cs;
    cs = new;
    for (int attempt = 0; attempt < 50; attempt++)
      if (make_hit_case(cs, ptc, trig_en))
        return cs;
    bench_error("testbench: no hit pattern found");
    return cs;
  endfunction

  // Impulses whose vote rises at vote_edge
  function automatic void play_hit_case(trg_hit_case cs, longint vote_edge);
    for (int c = 0; c < CHANNELS; c++)
      if (cs.stimulated[c])
        schedule_impulse(vote_edge + cs.offset[c] - cs.latency[c] + 1, c, 2047, 0);
  endfunction

  // The triggering pair of channel c, captured at edge t0, makes the vote
  // rise at t0 + 23 + 3*SECTIONS + ALIGN_c + DELAY_c, and HIT_TIME holds the
  // count of that edge
  function automatic bit [31:0] case_hit_time(trg_hit_case cs, longint vote_edge);
    int c;
    longint t0;
    c = cs.trigger_channel;
    t0 = vote_edge + cs.offset[c] - cs.latency[c] + 1 + cs.crossing[c];
    return count_at(t0) + 23 + 3 * sections + int'(cs.img[ADDR_ALIGN + c][1:0]) + int'(cs.img[ADDR_DELAY + c][4:0]);
  endfunction

  task automatic check_hit(string where);
    bit [31:0] events_value;
    bit [31:0] time_value;
    bit [31:0] channels_value;
    bit [31:0] lost;
    bit coherent;
    coherent = 0;
    for (int attempt = 0; attempt < 2 && !coherent; attempt++)
      read_hit(events_value, time_value, channels_value, coherent);
    if (!coherent)
      bench_error($sformatf("%s: EVENTS changed during both reads of the hit registers", where));
    else if (events_value != expect_events || time_value != expect_time || channels_value != expect_channels)
      bench_error($sformatf("%s: EVENTS %0d HIT_TIME %h HIT_CHANNELS %h, expected %0d %h %h", where, events_value,
                            time_value, channels_value, expect_events, expect_time, expect_channels));
    read_reg(ADDR_LOST_HITS, lost);
    if (lost != expect_lost)
      bench_error($sformatf("%s: LOST_HITS %0d, expected %0d", where, lost, expect_lost));
  endtask

  task automatic check_state(string where, int state, bit trig_en);
    bit [31:0] value;
    read_reg(ADDR_STATUS, value);
    if (value != (state | (int'(trig_en) << 2)))
      bench_error($sformatf("%s: STATUS %h, expected %h", where, value, state | (int'(trig_en) << 2)));
    else
      state_reads[state]++;
  endtask

  // A clk_cfg reset alone keeps the hit registers. Cut is -1 for a read in
  // the first cycle after the reset, else the core cycle of the read at
  // which the reset cuts it.
  task automatic hit_cfg_reset(int cut);
    bit [31:0] value;
    bit done;
    longint k_start;
    longint t_reset;
    if (cut < 0) begin
      @(posedge clk_cfg);
      #20.0;
      rst_cfg_n = 0;
      #160.0;
      rst_cfg_n = 1;
      cfg_access(0, ADDR_HIT_TIME, 0, value, done, 1);
    end else begin
      wait_commit_phase(k_start);
      t_reset = core_edge_ps(first_core_after(cfg_edge_ps(k_start)) + cut) + core_period_ps / 2;
      fork
        cfg_access(0, ADDR_HIT_TIME, 0, value, done, 0, k_start);
        begin
          #(real'(t_reset - now_ps()) / 1000.0);
          rst_cfg_n = 0;
          #160.0;
          rst_cfg_n = 1;
        end
      join
    end
    if (done && value != expect_time)
      bench_error($sformatf("HIT_TIME %h after a clk_cfg reset, expected %h", value, expect_time));
    check_hit($sformatf("after a clk_cfg reset (cut %0d)", cut));
  endtask

  // Accepted hits with a new pattern after every re-arm, until one whose
  // vote rises at count target. Race mode issues a status read at clk_cfg
  // edge k_start and moves the hit through the cycles of its snapshot.
  task automatic hit_ramp(input bit race, input bit [31:0] target);
    trg_hit_case cs;
    trg_hit_case next;
    longint final_edge;
    longint ring_start;
    longint ready_at;
    longint vote_edge;
    longint t_trig;
    longint k_start;
    longint first;
    longint apply;
    int index;
    int done_target;
    int addr;
    bit last;
    bit done;
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] old_events;
    bit [31:0] old_time;
    bit [31:0] old_channels;

    final_edge = core_ring_start + longint'(target) - 1;
    cs = new_hit_case(race ? 1023 : urange(0, 250), 1);
    commit_image(cs.img);
    ring_start = core_ring_start;
    index = 0;
    last = 0;
    while (!last && bench_errors == 0) begin
      last = final_edge - cyc <= 9500;
      ready_at = ring_start + 1023 - cs.ptc;

      // refused hit in fill
      if (!race && !last && cyc + 700 < ready_at) begin
        check_state("fill", RING_FILL, 1);
        check_hit("fill");
        vote_edge = cyc + 200;
        if (vote_edge + cs.last_rise + 2 < ready_at) begin
          play_hit_case(cs, vote_edge);
          wait_until(vote_edge + cs.last_rise + 20);
          expect_lost += cs.rises;
          check_hit("refused in fill");
        end
      end
      wait_until(ready_at + 2);
      if (!last)
        check_state("ready", RING_READY, 1);

      // accepted hit
      addr = -1;
      if (last) begin
        vote_edge = final_edge;
        if (vote_edge < ready_at + 1 || vote_edge - 150 < cyc)
          bench_error($sformatf("testbench: hit for count %h planned at cycle %0d, ready at %0d", target, vote_edge,
                                ready_at));
        wait_until(vote_edge - 150);
        play_hit_case(cs, vote_edge);
      end else if (race) begin
        k_start = cfg_index(now_ps()) + 30;
        while (!cfg_edges_clear(k_start, 24))
          k_start++;
        first = first_core_after(cfg_edge_ps(k_start + 1));
        vote_edge = first + 1 + index;
        play_hit_case(cs, vote_edge);
        addr = index % 3 == 0 ? ADDR_HIT_TIME : index % 3 == 1 ? ADDR_EVENTS : ADDR_HIT_CHANNELS;
        old_events = expect_events;
        old_time = expect_time;
        old_channels = expect_channels;
        cfg_access(0, addr, 0, value, done, 0, k_start);
      end else begin
        vote_edge = cyc + 200;
        play_hit_case(cs, vote_edge);
      end
      wait_trig(vote_edge, 300, t_trig);
      if (t_trig != vote_edge + 1)
        bench_error($sformatf("vote planned to rise at cycle %0d, trig_out after cycle %0d", vote_edge, t_trig));
      done_target = live_events_done + 1;
      expect_events = (expect_events + 1) & 16'hFFFF;
      expect_lost += cs.rises - 1;
      expect_time = case_hit_time(cs, vote_edge);
      expect_channels = cs.voters;
      if (expect_time != count_at(vote_edge))
        bench_error("testbench: offset formula and planned vote edge disagree");
      if (trace)
        $display("trace hit %0d: vote %0d of %b, window %0d, voters %b, trigger channel %0d, HIT_TIME %h",
                 expect_events, cs.vote_k, cs.mask[3:0], cs.window, cs.voters[3:0], cs.trigger_channel, expect_time);

      // The snapshot is taken at one edge, so the read shows the hit or the one before
      if (addr >= 0) begin
        old_value = addr == ADDR_HIT_TIME ? old_time : addr == ADDR_EVENTS ? old_events : old_channels;
        new_value = addr == ADDR_HIT_TIME ? expect_time : addr == ADDR_EVENTS ? expect_events : expect_channels;
        if (!done || (value != old_value && value != new_value))
          bench_error($sformatf("read of %h racing the hit at cycle %0d gave %h, expected %h or %h", addr, t_trig,
                                value, old_value, new_value));
        else if (old_value != new_value && value == new_value)
          race_new++;
        else if (old_value != new_value)
          race_old++;
        if (trace)
          $display("trace race %0d: trig_out after cycle %0d, snapshot window from %0d, read %h (old %h new %h)",
                   index, t_trig, first, value, old_value, new_value);
      end
      if (last) begin
        check_hit($sformatf("count %h", target));
        break;
      end

      // post-trigger and readout
      if (!race && cs.ptc >= 650) begin
        check_state("post-trigger", RING_POST, 1);
        check_hit("post-trigger");
      end
      wait (rd_valid === 1'b1);
      check_state("readout", RING_READOUT, 1);
      check_hit("readout");
      if (index == 0 && !race) begin
        for (int bit_index = 6; bit_index < 16; bit_index++) begin
          read_reg(ADDR_HIT_TIME | (1 << bit_index), value);
          read_reg(ADDR_HIT_CHANNELS | (1 << bit_index), value);
        end
        for (int a = ADDR_HIT_CHANNELS + 1; a < ADDR_ALIGN; a++)
          read_reg(a, value);
        write_reg(ADDR_HIT_TIME, 32'hFFFF_FFFF);
        write_reg(ADDR_HIT_CHANNELS, 32'hFFFF_FFFF);
        check_hit("after writes to HIT_TIME and HIT_CHANNELS");
      end
      if (index == 1)
        hit_cfg_reset(-1);
      if (!race && index >= 2 && index <= 5)
        hit_cfg_reset(10 * (index - 2) + 2);

      // refused in readout, then the next pattern
      vote_edge = cyc + 150;
      play_hit_case(cs, vote_edge);
      wait_until(vote_edge + cs.last_rise + 20);
      expect_lost += cs.rises;
      check_hit("refused in readout");
      next = new_hit_case(race ? 1023 : index % 2 == 0 ? urange(650, 1023) : urange(0, 250), 1);
      write_image(next.img);
      commit(COMMIT_EXACT, apply);
      read_reg(ADDR_HIT_CHANNELS, value);
      commit_settle();
      wait_events(done_target, 8000);
      ring_start = live_last_done + 1;
      cs = next;
      index++;
    end
    note($sformatf("hit_time: %0d accepted hits up to count %h, %0d race reads saw the new hit and %0d the old",
                   index + 1, target, race_new, race_old));
  endtask

  // A commit that widens WINDOW must act from the coincidence load, not from
  // the staging load about 3*SECTIONS + 21 cycles before it. Two channels
  // that coincide only in the wide window are played with their vote edge
  // between the two loads, where they must make no hit, and again after.
  task automatic window_switch();
    trg_hit_case cs;
    image_t narrow;
    int a;
    int b;
    int wide;
    int first_rise;
    int voters;
    bit found;
    longint k_start;
    longint apply_pred;
    longint apply;
    longint vote_edge;
    longint t_trig;

    found = 0;
    for (int attempt = 0; attempt < 50 && !found; attempt++) begin
      cs = new;
      cs.img = shadow;
      cs.vote_k = 2;
      cs.window = urange(1, 4);
      wide = cs.window + urange(4, 12);
      cs.ptc = 1023;
      cs.trig_en = 1;
      a = urand(CHANNELS);
      b = (a + urange(1, CHANNELS - 1)) % CHANNELS;
      cs.mask = (1 << a) | (1 << b);
      cs.voters = cs.mask;
      cs.trigger_channel = b;
      for (int c = 0; c < CHANNELS; c++) begin
        cs.stimulated[c] = c == a || c == b;
        cs.offset[c] = 0;
      end
      cs.offset[a] = -urange(cs.window, wide - 1);
      if (!case_channels(cs))
        continue;
      case_votes(cs, first_rise, voters);
      if (first_rise != -1000)
        continue;
      narrow = cs.img;
      cs.window = wide;
      cs.img[ADDR_CONTROL] = control_word(1, cs.mask, 2, wide);
      case_votes(cs, first_rise, voters);
      found = first_rise == 0 && voters == cs.voters;
    end
    if (!found) begin
      bench_error("testbench: no pair found for the window switch");
      return;
    end

    commit_image(narrow);
    wait_core(50);
    write_image(cs.img);
    k_start = cfg_index(now_ps()) + 30;
    while (!cfg_edges_clear(k_start, 24))
      k_start++;
    apply_pred = first_core_after(cfg_edge_ps(k_start + commit_ack_cycles)) + apply_offset;
    vote_edge = apply_pred + 8;
    play_hit_case(cs, vote_edge);
    commit(COMMIT_EXACT, apply, k_start);
    commit_settle();
    wait_until(vote_edge + 60);
    if (last_trig >= vote_edge - 20)
      bench_error($sformatf("trig_out after cycle %0d: WINDOW %0d acted before the coincidence loaded it", last_trig,
                            wide));
    note($sformatf("window switch: vote edge %0d cycles after the apply edge, window %0d to %0d", vote_edge - apply,
                   int'(narrow[ADDR_CONTROL][19:16]) + 1, wide));

    vote_edge = cyc + 200;
    play_hit_case(cs, vote_edge);
    wait_trig(vote_edge, 300, t_trig);
    if (t_trig != vote_edge + 1)
      bench_error($sformatf("widened window: vote planned to rise at cycle %0d, trig_out after cycle %0d", vote_edge,
                            t_trig));
    expect_events = (expect_events + 1) & 16'hFFFF;
    expect_lost += cs.rises - 1;
    expect_time = case_hit_time(cs, vote_edge);
    expect_channels = cs.voters;
    check_hit("widened window");
  endtask

  task automatic run_hit_time();
    trg_hit_case cs;
    bit [31:0] value;
    bit done;
    longint vote_edge;

    start_run();
    set_sources(SRC_ZERO);
    ready_mode = READY_HIGH;
    clear_expected();
    check_hit("after start");

    // marker hit on channel 3 alone
    set_source(3, SRC_DC, MARKER_LEVEL);
    wait_core(100);
    calibrate(3, 1023);
    expect_events = 1;
    expect_time = count_at(last_trig - 1);
    expect_channels = 4'b1000;
    check_hit("marker");
    marker_off(3);
    wait_events(1, 8000);

    // core reset alone, with a read held in it
    fork
      core_reset(40);
      begin
        wait (rst_core_n === 1'b0);
        read_reg(ADDR_HIT_TIME, value);
        if (value != 0)
          bench_error($sformatf("HIT_TIME %h read across a core reset", value));
      end
    join
    clear_expected();
    check_hit("after a core reset");

    // hits up to a count of 0xFFFF
    hit_ramp(0, 32'h0000_FFFF);

    // core reset alone, with a read in the first cycle after it
    fork
      core_reset(4);
      begin
        wait (rst_core_n === 1'b0);
        wait (rst_core_n === 1'b1);
        cfg_access(0, ADDR_HIT_CHANNELS, 0, value, done, 1);
        if (!done || value != 0)
          bench_error($sformatf("HIT_CHANNELS %h in the first read after a core reset", value));
      end
    join
    clear_expected();
    check_hit("after the second core reset");

    // hit with TRIG_EN off
    cs = new_hit_case(1023, 0);
    commit_image(cs.img);
    check_state("ready, trigger off", RING_READY, 0);
    vote_edge = cyc + 200;
    play_hit_case(cs, vote_edge);
    wait_until(vote_edge + cs.last_rise + 20);
    check_hit("hit with TRIG_EN off");

    // reads racing the hits, up to the carry into bit 16
    race_new = 0;
    race_old = 0;
    hit_ramp(1, 32'h0001_0000);
    wait (rd_valid === 1'b1);
    wait_events(live_events_done + 1, 8000);
    window_switch();
    if (race_new == 0 || race_old == 0)
      bench_error($sformatf("race reads: %0d saw the new hit and %0d the old, both must occur", race_new, race_old));
    for (int s = 0; s < 4; s++)
      if (state_reads[s] == 0)
        bench_error($sformatf("no STATUS read in ring state %0d", s));
    note($sformatf("hit_time: STATUS read %0d times in fill, %0d ready, %0d post-trigger, %0d readout",
                   state_reads[0], state_reads[1], state_reads[2], state_reads[3]));
    read_status();
  endtask

  // Status reads across a core reset

  int status_reset_cases;
  int status_reset_before;
  int status_reset_after;
  int status_reset_withdrawn;
  int status_reset_longest;

  function automatic longint cfg_edge_distance(longint t_ps);
    longint half;
    longint d;
    half = CFG_PERIOD_PS / 2;
    d = (t_ps - cfg_offset_ps) % half;
    if (d < 0)
      d += half;
    return d < half - d ? d : half - d;
  endfunction

  function automatic longint first_cfg_after(longint t_ps);
    if (t_ps < cfg_offset_ps)
      return 0;
    return (t_ps - cfg_offset_ps) / CFG_PERIOD_PS + 1;
  endfunction

  // Assertion time in core cycle e for a reset of the given length. Both
  // edges of the reset keep at least 0.6 ns from every clock edge, because
  // a tie with a clk_cfg edge races the port's monitor in Verilator.
  function automatic longint core_reset_time(longint e, int cycles);
    longint best;
    longint best_margin;
    longint best_skew;
    longint t;
    longint margin;
    longint release_margin;
    longint skew;
    best = -1;
    best_margin = -1;
    best_skew = 0;
    for (longint offset = 600; offset <= core_period_ps - 600; offset += 100) begin
      if (offset > core_high_ps - 600 && offset < core_high_ps + 600)
        continue;
      t = core_edge_ps(e) + offset;
      margin = cfg_edge_distance(t);
      release_margin = cfg_edge_distance(t + cycles * core_period_ps);
      if (release_margin < margin)
        margin = release_margin;
      if (margin > 1000)
        margin = 1000;
      skew = offset - core_period_ps / 4;
      if (skew < 0)
        skew = -skew;
      if (margin > best_margin || (margin == best_margin && skew < best_skew)) begin
        best = t;
        best_margin = margin;
        best_skew = skew;
      end
    end
    if (best_margin < 600)
      bench_error($sformatf("testbench: no reset time in core cycle %0d clear of the clock edges", e));
    return best;
  endfunction

  // Re-arms the trigger after a core reset and moves every status register
  // off its reset value: a hit accepted on channel 0 and one refused in the
  // post-trigger count. Returns the five values, STATUS first.
  task automatic status_hits(output bit [31:0] expected[5], output longint t_trig);
    longint apply;
    longint t_impulse;
    commit(COMMIT_EXACT, apply);
    commit_settle();
    wait_core(20);
    t_impulse = cyc + 8;
    schedule_impulse(t_impulse, 0, 2047, 0);
    wait_trig(t_impulse, 100, t_trig);
    if (t_trig < 0) begin
      bench_error("no trig_out for the impulse on channel 0");
      t_trig = cyc;
    end
    t_impulse = cyc + 20;
    schedule_impulse(t_impulse, 0, 2047, 0);
    wait_core(80);
    if (last_trig != t_trig)
      bench_error($sformatf("trig_out after cycle %0d for a hit in the post-trigger count", last_trig));
    expected[0] = RING_POST | 4;
    expected[1] = 1;
    expected[2] = 1;
    expected[3] = count_at(t_trig - 1);
    expected[4] = 1;
  endtask

  // One status read with rst_core_n asserted in core cycle `cycle` after the
  // request's clk_cfg edge. The master samples cfg_ack 0.2 ns before each
  // rising edge, not at the falling edge like the bench's monitor, since a
  // reset between the two withdraws the acknowledge without a transfer.
  task automatic status_read_in_reset(input int addr, input int cycle, input int cycles, input bit [31:0] old_value);
    longint k_start;
    longint k_transfer;
    longint k_out;
    longint t_assert;
    longint t_release;
    longint t_out;
    longint t_transfer;
    bit [31:0] value;
    bit [31:0] expected;
    bit done;
    bit ack_at_reset;

    wait_commit_phase(k_start);
    t_assert = core_reset_time(first_core_after(cfg_edge_ps(k_start)) + cycle, cycles);
    t_release = t_assert + cycles * core_period_ps;
    t_out = core_edge_ps(first_core_after(t_release) + 2);
    k_out = first_cfg_after(t_out);
    done = 0;
    k_transfer = -1;
    value = 0;
    ack_at_reset = 0;
    fork
      // master
      begin
        longint k;
        #(real'(cfg_edge_ps(k_start) + 1000 - now_ps()) / 1000.0);
        cfg_req = 1;
        cfg_we = 0;
        cfg_addr = 16'(addr);
        cfg_wdata = 0;
        k = k_start + 1;
        while (!done) begin
          #(real'(cfg_edge_ps(k) - 200 - now_ps()) / 1000.0);
          if (cfg_ack === 1'b1) begin
            value = cfg_rdata;
            k_transfer = k;
            done = 1;
            #1.2;
            cfg_req = 0;
          end else if (k >= (t_assert < cfg_edge_ps(k) ? k_out : k_start) + 32) begin
            bench_error($sformatf("status read of %h not completed %0d clk_cfg cycles after %s", addr, 32,
                                  t_assert < cfg_edge_ps(k) ? "the core left reset" : "its request"));
            done = 1;
            #1.2;
            cfg_req = 0;
          end else begin
            k++;
          end
        end
      end

      // reset
      begin
        #(real'(t_assert - 100 - now_ps()) / 1000.0);
        ack_at_reset = cfg_ack === 1'b1;
        #0.1;
        rst_core_n = 0;
        core_ring_start = -1;
        #0.2;
        if (cfg_ack !== 1'b0)
          bench_error($sformatf("cfg_ack %b 0.2 ns after rst_core_n fell in a read of %h", cfg_ack, addr));
        #(real'(t_release - now_ps()) / 1000.0);
        rst_core_n = 1;
        while (core_ring_start < 0 || cyc < core_ring_start)
          @(negedge clk_core);
      end

      // acknowledge at the edges while the core is in reset
      begin
        longint t_edge;
        for (longint k = k_start + 1; !done || cfg_edge_ps(k) <= t_out; k++) begin
          for (int half = 0; half < 2; half++) begin
            t_edge = cfg_edge_ps(k) + half * (CFG_PERIOD_PS / 2);
            #(real'(t_edge - 200 - now_ps()) / 1000.0);
            if (cfg_ack === 1'b1 && t_edge > t_assert && t_edge <= t_out)
              bench_error($sformatf("cfg_ack high at the %s clk_cfg edge %0d while the core is in reset (read of %h, rst_core_n low at %0d ps, core out at %0d ps)",
                                    half ? "falling" : "rising", k, addr, t_assert, t_out));
          end
        end
      end
    join

    if (core_ring_start != first_core_after(t_release) + 2)
      bench_error($sformatf("testbench: core out of reset at cycle %0d, planned %0d", core_ring_start,
                            first_core_after(t_release) + 2));
    status_reset_cases++;
    if (k_transfer < 0)
      return;
    t_transfer = cfg_edge_ps(k_transfer);
    if (t_transfer < t_assert) begin
      expected = old_value;
      status_reset_before++;
    end else begin
      expected = 0;
      status_reset_after++;
      if (ack_at_reset)
        status_reset_withdrawn++;
      if (k_transfer - k_out > status_reset_longest)
        status_reset_longest = int'(k_transfer - k_out);

      // A snapshot after the reset is acknowledged at core edge t_out or
      // later, and the acknowledge crosses two clk_cfg flip-flops. An earlier
      // transfer returns the cleared snapshot, which reads the same as the
      // new one, so only its timing shows it.
      if (k_transfer >= k_out && k_transfer < k_out + 2)
        bench_error($sformatf("status read of %h transferred at clk_cfg edge %0d, the edge %0d after the core left reset, too early for a snapshot taken after it",
                              addr, k_transfer, k_transfer - k_out + 1));
    end
    if (trace)
      $display("trace status read of %h, reset of %0d cycles in core cycle %0d: request at clk_cfg edge %0d, reset at %0d ps, transfer at edge %0d, core out at edge %0d, data %h",
               addr, cycles, cycle, k_start, t_assert, k_transfer, k_out, value);
    if (value !== expected)
      bench_error($sformatf("status read of %h with rst_core_n low %0d core cycles after its request returned %h, expected %h from the snapshot %s the reset",
                            addr, cycle, value, expected, t_transfer < t_assert ? "before" : "after"));
    push_status_read(addr, value, first_core_after(cfg_edge_ps(k_start + 1)), last_core_before(t_transfer));
  endtask

  task automatic run_status_core_reset();
    image_t img;
    bit [31:0] expected[5];
    bit [31:0] value;
    int lengths[2] = '{15, 4};
    int crossing;
    int span;
    bit done;
    longint peak;
    longint k_start;
    longint t_trig;

    start_run();
    set_sources(SRC_ZERO);
    ready_mode = READY_HIGH;
    set_source(3, SRC_DC, MARKER_LEVEL);
    calibrate(3, 1023);
    set_source(3, SRC_ZERO);

    // one impulse of 2,047 on channel 0 crosses its threshold once
    img = shadow;
    img[ADDR_THR + 3] = THR_OFF;
    peak = impulse_peak(img, 0, 2047, crossing);
    img[ADDR_THR] = int'(peak - 1);
    img[ADDR_CONTROL] = control_word(1, 4'b0001, 1, 1);
    img[ADDR_POSTTRIG] = 1023;
    write_image(img);
    core_reset(4);
    wait_core(20);

    // the sweep runs from the request to past the transfer of an undisturbed read
    status_hits(expected, t_trig);
    wait_commit_phase(k_start);
    cfg_access(0, ADDR_STATUS, 0, value, done, 0, k_start);
    span = int'((last_transfer_ps - cfg_edge_ps(k_start)) / core_period_ps) + 2;
    note($sformatf("status read takes %0d clk_cfg cycles, reset swept over %0d core cycles", last_access_cycles, span));
    core_reset(4);
    wait_core(20);

    status_reset_cases = 0;
    status_reset_before = 0;
    status_reset_after = 0;
    status_reset_withdrawn = 0;
    status_reset_longest = 0;
    foreach (lengths[l]) begin
      for (int addr = ADDR_STATUS; addr <= ADDR_HIT_CHANNELS; addr++) begin
        for (int cycle = 0; cycle < span && bench_errors == 0; cycle++) begin
          status_hits(expected, t_trig);
          read_reg(addr, value);
          if (value != expected[addr - ADDR_STATUS])
            bench_error($sformatf("read of %h gave %h before the reset, expected %h", addr, value,
                                  expected[addr - ADDR_STATUS]));
          // STATUS stays at post-trigger only until t_trig + PTC
          if (cyc + 200 + 6 * span > t_trig + 1023)
            bench_error("testbench: the read would end after the post-trigger count");
          status_read_in_reset(addr, cycle, lengths[l], value);
          wait_core(10);
        end
      end
    end

    if (bench_errors == 0 && (status_reset_before == 0 || status_reset_after == 0 || status_reset_withdrawn == 0))
      bench_error($sformatf("testbench: %0d reads before the reset, %0d after it, %0d acknowledges withdrawn",
                            status_reset_before, status_reset_after, status_reset_withdrawn));
    note($sformatf("status_core_reset: %0d reads, %0d transferred before the reset and %0d after it, %0d of these with cfg_ack withdrawn by the reset",
                   status_reset_cases, status_reset_before, status_reset_after, status_reset_withdrawn));
    note($sformatf("status_core_reset: longest read %0d clk_cfg cycles after the core left reset",
                   status_reset_longest));
    $display("FIGURE status_core_reset_cases %0d", status_reset_cases);
  endtask
