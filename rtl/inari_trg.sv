// Inari-TRG top level: feeder, four channel tiles, coincidence, ring buffers, readout and register block
module inari_trg (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic [95:0] smp_data,
  output logic        trig_out,
  output logic [31:0] rd_data,
  output logic        rd_valid,
  output logic        rd_first,
  input  logic        rd_ready,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Must equal the default of trg_tile, which is instantiated without an override
  localparam int SECTIONS = 2;

  logic                   core_rst_n;
  logic                   cfg_rst_n;
  logic                   cfg_core_rst_n;
  logic                   core_ready;
  logic                   regs_ack;
  logic                   status_answer;
  logic                   answer_valid;

  logic                   commit_request;
  logic                   commit_acknowledge;
  logic                   status_request;
  logic                   status_acknowledge;
  logic [2:0]             snapshot_status;
  logic [15:0]            snapshot_lost_hits;
  logic [15:0]            snapshot_events;
  logic [31:0]            snapshot_hit_time;
  logic [3:0]             snapshot_hit_channels;

  logic [64*SECTIONS-1:0] shadow_coef;
  logic [95:0]            shadow_thr;
  logic [7:0]             shadow_align;
  logic [19:0]            shadow_delay;
  logic [3:0]             shadow_window;
  logic [1:0]             shadow_vote;
  logic [3:0]             shadow_mask;
  logic                   shadow_trig_en;
  logic [9:0]             shadow_ptc;

  logic [64*SECTIONS-1:0] staged_coef;
  logic [95:0]            staged_thr;
  logic [7:0]             staged_align;
  logic [19:0]            staged_delay;
  logic [3:0]             staged_window;
  logic [1:0]             staged_vote;
  logic [3:0]             staged_mask;
  logic                   staged_trig_en;
  logic [9:0]             staged_ptc;
  logic                   apply;
  logic                   settings_load;

  logic [95:0]            aligned;
  logic [3:0]             trig_local;
  logic [15:0]            tile_scan_in;
  logic [15:0]            tile_scan_out;

  logic                   accept;
  logic [9:0]             ptc;
  logic                   trig_en;
  logic [15:0]            lost_hits;
  logic [15:0]            events;
  logic [31:0]            hit_time;
  logic [3:0]             hit_channels;

  logic                   ring_ready;
  logic [1:0]             ring_state;
  logic                   freeze;
  logic [8:0]             start_word;
  logic                   half_pending;
  logic [95:0]            pending_pairs;
  logic [383:0]           read_data;
  logic                   read_request;
  logic [1:0]             read_channel;
  logic                   read_bank;
  logic [7:0]             read_address;
  logic                   last_transfer;

  // Reset synchronizers
  trg_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  trg_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // The core's reset on clk_cfg: asserted with it, released two edges after it
  trg_reset_sync u_cfg_core_reset (
    .clk       (clk_cfg),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_core_rst_n)
  );

  // A core reset withdraws a status read's acknowledge at once, also one
  // that the register block took from the core before the reset. The master
  // keeps the request, and the register block serves it again once the core
  // has left reset. cfg_rdata is not gated, so a reset at a transfer edge
  // can never tear the read data.
  //
  // An acknowledge from before the reset can end a read up to the third
  // clk_cfg edge after the reset's assertion, so the gate opens one edge
  // after u_cfg_core_reset releases, never before that edge.
  always_ff @(posedge clk_cfg or negedge cfg_core_rst_n) begin
    if (!cfg_core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  assign answer_valid = core_ready | ~status_answer;
  assign cfg_ack      = regs_ack & answer_valid;

  // Register block
  trg_regs #(
    .SECTIONS (SECTIONS)
  ) u_regs (
    .clk                (clk_cfg),
    .rst_n              (cfg_rst_n),
    .test_enable        (scan_en),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (regs_ack),
    .cfg_rdata          (cfg_rdata),
    .status_answer      (status_answer),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .snapshot_status    (snapshot_status),
    .snapshot_lost_hits (snapshot_lost_hits),
    .snapshot_events    (snapshot_events),
    .snapshot_hit_time     (snapshot_hit_time),
    .snapshot_hit_channels (snapshot_hit_channels),
    .shadow_coef        (shadow_coef),
    .shadow_thr         (shadow_thr),
    .shadow_align       (shadow_align),
    .shadow_delay       (shadow_delay),
    .shadow_window      (shadow_window),
    .shadow_vote        (shadow_vote),
    .shadow_mask        (shadow_mask),
    .shadow_trig_en     (shadow_trig_en),
    .shadow_ptc         (shadow_ptc)
  );

  trg_core_ctrl #(
    .SECTIONS (SECTIONS)
  ) u_core_ctrl (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .shadow_coef        (shadow_coef),
    .shadow_thr         (shadow_thr),
    .shadow_align       (shadow_align),
    .shadow_delay       (shadow_delay),
    .shadow_window      (shadow_window),
    .shadow_vote        (shadow_vote),
    .shadow_mask        (shadow_mask),
    .shadow_trig_en     (shadow_trig_en),
    .shadow_ptc         (shadow_ptc),
    .staged_coef        (staged_coef),
    .staged_thr         (staged_thr),
    .staged_align       (staged_align),
    .staged_delay       (staged_delay),
    .staged_window      (staged_window),
    .staged_vote        (staged_vote),
    .staged_mask        (staged_mask),
    .staged_trig_en     (staged_trig_en),
    .staged_ptc         (staged_ptc),
    .apply              (apply),
    .settings_load      (settings_load),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .ring_state         (ring_state),
    .trig_en_active     (trig_en),
    .lost_hits          (lost_hits),
    .events             (events),
    .hit_time           (hit_time),
    .hit_channels       (hit_channels),
    .snapshot_status    (snapshot_status),
    .snapshot_lost_hits (snapshot_lost_hits),
    .snapshot_events    (snapshot_events),
    .snapshot_hit_time     (snapshot_hit_time),
    .snapshot_hit_channels (snapshot_hit_channels)
  );

  // Feeder
  trg_feeder u_feeder (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .smp_data     (smp_data),
    .apply        (apply),
    .align_staged (staged_align),
    .aligned      (aligned)
  );

  // Channel tiles. Top scan chain k runs through chains 2(k mod 2) and
  // 2(k mod 2) + 1 of tile k / 2, then through a segment of top flip-flops.
  for (genvar k = 0; k < 8; k++) begin : g_scan
    assign tile_scan_in[4*(k/2) + 2*(k%2)]     = scan_in[k];
    assign tile_scan_in[4*(k/2) + 2*(k%2) + 1] = tile_scan_out[4*(k/2) + 2*(k%2)];
  end

  assign scan_out = '0;

  trg_tile u_tile0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .smp_in     (aligned[23:0]),
    .coef_in    (staged_coef[16*SECTIONS*0 +: 16*SECTIONS]),
    .thr_in     (staged_thr[23:0]),
    .apply_in   (apply),
    .trig_local (trig_local[0]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[3:0]),
    .scan_out   (tile_scan_out[3:0])
  );

  trg_tile u_tile1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .smp_in     (aligned[47:24]),
    .coef_in    (staged_coef[16*SECTIONS*1 +: 16*SECTIONS]),
    .thr_in     (staged_thr[47:24]),
    .apply_in   (apply),
    .trig_local (trig_local[1]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[7:4]),
    .scan_out   (tile_scan_out[7:4])
  );

  trg_tile u_tile2 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .smp_in     (aligned[71:48]),
    .coef_in    (staged_coef[16*SECTIONS*2 +: 16*SECTIONS]),
    .thr_in     (staged_thr[71:48]),
    .apply_in   (apply),
    .trig_local (trig_local[2]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[11:8]),
    .scan_out   (tile_scan_out[11:8])
  );

  trg_tile u_tile3 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .smp_in     (aligned[95:72]),
    .coef_in    (staged_coef[16*SECTIONS*3 +: 16*SECTIONS]),
    .thr_in     (staged_thr[95:72]),
    .apply_in   (apply),
    .trig_local (trig_local[3]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[15:12]),
    .scan_out   (tile_scan_out[15:12])
  );

  // Coincidence and trigger
  trg_coincidence u_coincidence (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .trig_local     (trig_local),
    .load           (settings_load),
    .delay_staged   (staged_delay),
    .window_staged  (staged_window),
    .vote_staged    (staged_vote),
    .mask_staged    (staged_mask),
    .trig_en_staged (staged_trig_en),
    .ptc_staged     (staged_ptc),
    .ring_ready     (ring_ready),
    .accept         (accept),
    .ptc            (ptc),
    .trig_en        (trig_en),
    .trig_out       (trig_out),
    .lost_hits      (lost_hits),
    .events         (events),
    .hit_time       (hit_time),
    .hit_channels   (hit_channels)
  );

  // Ring buffers
  trg_ring u_ring (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .aligned       (aligned),
    .accept        (accept),
    .ptc           (ptc),
    .rearm         (last_transfer),
    .read_request  (read_request),
    .read_channel  (read_channel),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .ready         (ring_ready),
    .state         (ring_state),
    .freeze        (freeze),
    .start_word    (start_word),
    .half_pending  (half_pending),
    .pending_pairs (pending_pairs),
    .read_data     (read_data)
  );

  // Readout
  trg_readout u_readout (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .start         (freeze),
    .start_word    (start_word),
    .half_pending  (half_pending),
    .pending_pairs (pending_pairs),
    .read_data     (read_data),
    .read_request  (read_request),
    .read_channel  (read_channel),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .rd_first      (rd_first),
    .last_transfer (last_transfer)
  );

endmodule
