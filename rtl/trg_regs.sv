// Register port, shadow registers and the clk_cfg side of both handshakes
//
// The port's inputs and outputs are registered; the top withdraws a status
// read's answer on a core reset (status_answer). Writes land in shadow
// registers, which reset to safe values. A write of 1 to COMMIT completes at
// once and raises the commit request, which falls on the core's acknowledge.
// Shadow writes, commits and status reads then wait until the commit handshake
// is idle. A status read raises the status request and returns the addressed
// value from the core's snapshot.
module trg_regs #(
  parameter int SECTIONS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   cfg_req,
  input  logic                   cfg_we,
  input  logic [15:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,
  output logic                   status_answer,
  output logic                   commit_request,
  input  logic                   commit_acknowledge,
  output logic                   status_request,
  input  logic                   status_acknowledge,
  input  logic [2:0]             snapshot_status,
  input  logic [15:0]            snapshot_lost_hits,
  input  logic [15:0]            snapshot_events,
  input  logic [31:0]            snapshot_hit_time,
  input  logic [3:0]             snapshot_hit_channels,
  output logic [64*SECTIONS-1:0] shadow_coef,
  output logic [95:0]            shadow_thr,
  output logic [7:0]             shadow_align,
  output logic [19:0]            shadow_delay,
  output logic [3:0]             shadow_window,
  output logic [1:0]             shadow_vote,
  output logic [3:0]             shadow_mask,
  output logic                   shadow_trig_en,
  output logic [9:0]             shadow_ptc
);

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL   = 16'h0001;
  localparam logic [15:0] ADDR_POSTTRIG  = 16'h0002;
  localparam logic [15:0] ADDR_COMMIT    = 16'h0003;
  localparam logic [15:0] ADDR_STATUS    = 16'h0004;
  localparam logic [15:0] ADDR_LOST_HITS = 16'h0005;
  localparam logic [15:0] ADDR_EVENTS    = 16'h0006;
  localparam logic [15:0] ADDR_HIT_TIME  = 16'h0007;
  localparam logic [15:0] ADDR_HIT_CHAN  = 16'h0008;
  localparam logic [15:0] ADDR_REVISION  = 16'h0009;
  localparam logic [31:0] REVISION       = 32'h0000_0104;


  logic        request_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [23:0] data_q;
  logic        ack_delayed;
  logic        commit_ack_sync;
  logic        status_ack_sync;
  logic        status_wait;
  logic        commit_pending;

  logic        request_valid;
  logic        commit_busy;
  logic        status_busy;
  logic        hit_control;
  logic        hit_posttrig;
  logic        hit_commit;
  logic        hit_status;
  logic        hit_align;
  logic        hit_delay;
  logic        hit_thr;
  logic        hit_coef;
  logic        shadow_hit;
  logic        shadow_write;
  logic        ack_next;
  logic [31:0] rdata_next;
  logic [31:0] read_value;
  logic [31:0] status_value;

  // Port input registers, without the write data bits that no register holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q   <= 1'b0;
      address_q <= '0;
      data_q    <= '0;
    end else begin
      request_q <= cfg_req;
      write_q   <= cfg_we;
      address_q <= cfg_addr;
      data_q    <= cfg_wdata[23:0];
    end
  end

  trg_sync2 #(
    .WIDTH (2)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({status_acknowledge, commit_acknowledge}),
    .q     ({status_ack_sync, commit_ack_sync})
  );

  // Address decode
  assign hit_control  = (address_q == ADDR_CONTROL);
  assign hit_posttrig = (address_q == ADDR_POSTTRIG);
  assign hit_commit   = (address_q == ADDR_COMMIT);
  assign hit_status   = (address_q == ADDR_STATUS) | (address_q == ADDR_LOST_HITS) | (address_q == ADDR_EVENTS) |
                        (address_q == ADDR_HIT_TIME) | (address_q == ADDR_HIT_CHAN);
  assign hit_align    = (address_q[15:2] == 14'h0004);
  assign hit_delay    = (address_q[15:2] == 14'h0005);
  assign hit_thr      = (address_q[15:2] == 14'h0006);
  assign hit_coef     = (address_q[15:4] == 12'h002) & (32'(address_q[1:0]) < SECTIONS);
  assign shadow_hit   = hit_control | hit_posttrig | hit_align | hit_delay | hit_thr | hit_coef;

  // After an acknowledge the input register still shows the finished request for two edges
  assign request_valid = request_q & ~cfg_ack & ~ack_delayed & ~status_wait;
  assign commit_busy   = commit_pending | commit_request | commit_ack_sync;
  assign status_busy   = status_request | status_ack_sync;
  assign shadow_write  = request_valid & write_q & shadow_hit & ~commit_busy;

  // Port sequence
  always_comb begin
    ack_next   = 1'b0;
    rdata_next = '0;
    if (status_wait) begin
      ack_next   = status_ack_sync;
      rdata_next = status_ack_sync ? status_value : 32'd0;
    end else if (request_valid) begin
      if (write_q) begin
        ack_next = ~((shadow_hit | hit_commit) & commit_busy);
      end else if (!hit_status) begin
        ack_next   = 1'b1;
        rdata_next = read_value;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_wait    <= 1'b0;
      commit_pending <= 1'b0;
      commit_request <= 1'b0;
      status_request <= 1'b0;
      status_answer  <= 1'b0;
      cfg_ack        <= 1'b0;
      cfg_rdata      <= '0;
      ack_delayed    <= 1'b0;
    end else begin
      cfg_ack     <= ack_next;
      cfg_rdata   <= rdata_next;
      // High with every cfg_ack that answers a status read
      status_answer <= status_wait;
      ack_delayed <= cfg_ack;
      // The request rises at the edge that transfers the COMMIT write, so a
      // clk_cfg reset during the acknowledge cycle leaves no commit behind
      commit_pending <= request_valid & write_q & hit_commit & data_q[0] & ~commit_busy;
      if (commit_pending) begin
        commit_request <= 1'b1;
      end else if (commit_ack_sync) begin
        commit_request <= 1'b0;
      end
      if (request_valid && !write_q && hit_status && !commit_busy && !status_busy) begin
        status_request <= 1'b1;
        status_wait    <= 1'b1;
      end else if (status_ack_sync) begin
        status_request <= 1'b0;
        status_wait    <= 1'b0;
      end
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    if (address_q == ADDR_ID) begin
      read_value = {24'h545247, 8'(SECTIONS)};
    end
    if (address_q == ADDR_REVISION) begin
      read_value = REVISION;
    end
    if (hit_control) begin
      read_value = {12'd0, shadow_window, 6'd0, shadow_vote, shadow_mask, 3'd0, shadow_trig_en};
    end
    if (hit_posttrig) begin
      read_value = {22'd0, shadow_ptc};
    end
    if (hit_align) begin
      read_value = {30'd0, shadow_align[2*address_q[1:0] +: 2]};
    end
    if (hit_delay) begin
      read_value = {27'd0, shadow_delay[5*address_q[1:0] +: 5]};
    end
    if (hit_thr) begin
      read_value = {8'd0, shadow_thr[24*address_q[1:0] +: 24]};
    end
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < SECTIONS; s++) begin
        if (hit_coef && address_q[3:2] == 2'(c) && address_q[1:0] == 2'(s)) begin
          read_value = {16'd0, shadow_coef[16*(SECTIONS*c+s) +: 16]};
        end
      end
    end
  end

  always_comb begin
    status_value = '0;
    case (address_q)
      ADDR_STATUS:    status_value = {29'd0, snapshot_status};
      ADDR_LOST_HITS: status_value = {16'd0, snapshot_lost_hits};
      ADDR_EVENTS:    status_value = {16'd0, snapshot_events};
      ADDR_HIT_TIME:  status_value = snapshot_hit_time;
      ADDR_HIT_CHAN:  status_value = {28'd0, snapshot_hit_channels};
      default:        status_value = '0;
    endcase
  end

  // Shadow registers, each on its own gated clock
  logic control_clk;
  logic posttrig_clk;
  logic small_clk;

  trg_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (shadow_write & hit_control),
    .test_enable (test_enable),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_trig_en <= 1'b0;
      shadow_mask    <= '0;
      shadow_vote    <= '0;
      shadow_window  <= '0;
    end else begin
      shadow_trig_en <= data_q[0];
      shadow_mask    <= data_q[7:4];
      shadow_vote    <= data_q[9:8];
      shadow_window  <= data_q[19:16];
    end
  end

  trg_clock_gate u_posttrig_gate (
    .clk         (clk),
    .enable      (shadow_write & hit_posttrig),
    .test_enable (test_enable),
    .gclk        (posttrig_clk)
  );

  always_ff @(posedge posttrig_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_ptc <= '0;
    end else begin
      shadow_ptc <= data_q[9:0];
    end
  end

  // Alignments and delays share one gate
  trg_clock_gate u_small_gate (
    .clk         (clk),
    .enable      (shadow_write & (hit_align | hit_delay)),
    .test_enable (test_enable),
    .gclk        (small_clk)
  );

  always_ff @(posedge small_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_align <= '0;
      shadow_delay <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (hit_align && address_q[1:0] == 2'(c)) begin
          shadow_align[2*c +: 2] <= data_q[1:0];
        end
        if (hit_delay && address_q[1:0] == 2'(c)) begin
          shadow_delay[5*c +: 5] <= data_q[4:0];
        end
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic        thr_clk;
    logic [23:0] thr;

    trg_clock_gate u_thr_gate (
      .clk         (clk),
      .enable      (shadow_write & hit_thr & (address_q[1:0] == 2'(c))),
      .test_enable (test_enable),
      .gclk        (thr_clk)
    );

    always_ff @(posedge thr_clk or negedge rst_n) begin
      if (!rst_n) begin
        thr <= '1;
      end else begin
        thr <= data_q[23:0];
      end
    end

    assign shadow_thr[24*c +: 24] = thr;

    for (genvar s = 0; s < SECTIONS; s++) begin : g_section
      logic        coef_clk;
      logic [15:0] coef;

      trg_clock_gate u_coef_gate (
        .clk         (clk),
        .enable      (shadow_write & hit_coef & (address_q[3:2] == 2'(c)) & (address_q[1:0] == 2'(s))),
        .test_enable (test_enable),
        .gclk        (coef_clk)
      );

      always_ff @(posedge coef_clk or negedge rst_n) begin
        if (!rst_n) begin
          coef <= '0;
        end else begin
          coef <= data_q[15:0];
        end
      end

      assign shadow_coef[16*(SECTIONS*c+s) +: 16] = coef;
    end
  end

endmodule
