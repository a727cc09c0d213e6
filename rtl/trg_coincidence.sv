// Channel coincidence, trigger acceptance and hit counters
//
// Each channel's trig_local is registered, delayed by DELAY_c through a tapped
// history and stretched over WINDOW cycles. The vote register is high when at
// least VOTE_K enabled channels are stretched high, and a hit is its rising
// edge. A hit is accepted when the trigger is enabled and the ring reports
// that the whole event would hold pairs written since reset or re-arm. A
// free-running cycle count and the vote inputs of the edge at which the vote
// rose are kept for each accepted hit.
module trg_coincidence (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  trig_local,
  input  logic        load,
  input  logic [19:0] delay_staged,
  input  logic [3:0]  window_staged,
  input  logic [1:0]  vote_staged,
  input  logic [3:0]  mask_staged,
  input  logic        trig_en_staged,
  input  logic [9:0]  ptc_staged,
  input  logic        ring_ready,
  output logic        accept,
  output logic [9:0]  ptc,
  output logic        trig_en,
  output logic        trig_out,
  output logic [15:0] lost_hits,
  output logic [15:0] events,
  output logic [31:0] hit_time,
  output logic [3:0]  hit_channels
);

  logic [19:0]      delay;
  logic [3:0]       window;
  logic [1:0]       vote_threshold;
  logic [3:0]       mask;
  logic [3:0]       local_q;
  logic [3:0][30:0] history;
  logic [3:0][31:0] taps;
  logic [3:0]       delayed;
  logic [3:0][14:0] window_history;
  logic [15:0]      window_span;
  logic [3:0]       stretched;
  logic [2:0]       vote_count;
  logic             vote;
  logic             vote_previous;
  logic             hit;
  logic [15:0]      cycle_low;
  logic [15:0]      cycle_high;
  logic             low_carry;
  logic [31:0]      cycle;
  logic [3:0]       voters;

  // Active settings, loaded with the tagged pair's trig_local
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay          <= '0;
      window         <= '0;
      vote_threshold <= '0;
      mask           <= '0;
      trig_en        <= 1'b0;
      ptc            <= '0;
    end else if (load) begin
      delay          <= delay_staged;
      window         <= window_staged;
      vote_threshold <= vote_staged;
      mask           <= mask_staged;
      trig_en        <= trig_en_staged;
      ptc            <= ptc_staged;
    end
  end

  // Input register and delay
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      taps[c] = {history[c], local_q[c]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_q <= '0;
      history <= '0;
      delayed <= '0;
    end else begin
      local_q <= trig_local;
      for (int c = 0; c < 4; c++) begin
        history[c] <= {history[c][29:0], local_q[c]};
        delayed[c] <= taps[c][delay[5*c +: 5]];
      end
    end
  end

  // Window and vote
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      window_span[i] = (4'(i) <= window);
    end
    for (int c = 0; c < 4; c++) begin
      stretched[c] = |({window_history[c], delayed[c]} & window_span);
    end
    vote_count = 3'd0;
    for (int c = 0; c < 4; c++) begin
      vote_count = vote_count + 3'(stretched[c] & mask[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_history <= '0;
      vote           <= 1'b0;
      vote_previous  <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        window_history[c] <= {window_history[c][13:0], delayed[c]};
      end
      vote          <= (vote_count > {1'b0, vote_threshold});
      vote_previous <= vote;
    end
  end

  assign hit    = vote & ~vote_previous;
  assign accept = hit & trig_en & ring_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_out  <= 1'b0;
      lost_hits <= '0;
      events    <= '0;
    end else begin
      trig_out <= accept;
      if (accept) begin
        events <= events + 16'd1;
      end
      if (hit && trig_en && !accept && lost_hits != 16'hFFFF) begin
        lost_hits <= lost_hits + 16'd1;
      end
    end
  end

  // Cycle count, split at bit 16. The carry into the upper half is
  // registered one edge ahead, when the lower half is 0xFFFE, so that each
  // half is a 16-bit increment and the count still steps by one every edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_low  <= '0;
      cycle_high <= '0;
      low_carry  <= 1'b0;
    end else begin
      cycle_low <= cycle_low + 16'd1;
      low_carry <= (cycle_low == 16'hFFFE);
      if (low_carry) begin
        cycle_high <= cycle_high + 16'd1;
      end
    end
  end

  assign cycle = {cycle_high, cycle_low};

  // Hit time and voting channels: cycle holds the count of the edge before,
  // and voters the vote inputs that the vote register took at that edge, so
  // an accepted hit keeps the edge at which its vote rose
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voters       <= '0;
      hit_time     <= '0;
      hit_channels <= '0;
    end else begin
      voters <= stretched & mask;
      if (accept) begin
        hit_time     <= cycle;
        hit_channels <= voters;
      end
    end
  end

endmodule
