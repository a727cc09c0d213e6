// Core side of the commit and status handshakes
//
// A synchronized commit request loads every shadow value into the staging
// registers in one cycle. Three cycles later apply is pulsed if the request has
// stayed high, and after the tile latency plus the top's trig_local register
// the coincidence is told to load the same set. Only then is the request
// acknowledged, so staging never changes while a tagged pair is in flight. The
// status request copies the ring state, the hit counters and the last accepted
// hit's time and channels into a snapshot.
module trg_core_ctrl #(
  parameter int SECTIONS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     commit_request,
  output logic                     commit_acknowledge,
  input  logic [64*SECTIONS-1:0]   shadow_coef,
  input  logic [95:0]              shadow_thr,
  input  logic [7:0]               shadow_align,
  input  logic [19:0]              shadow_delay,
  input  logic [3:0]               shadow_window,
  input  logic [1:0]               shadow_vote,
  input  logic [3:0]               shadow_mask,
  input  logic                     shadow_trig_en,
  input  logic [9:0]               shadow_ptc,
  output logic [64*SECTIONS-1:0]   staged_coef,
  output logic [95:0]              staged_thr,
  output logic [7:0]               staged_align,
  output logic [19:0]              staged_delay,
  output logic [3:0]               staged_window,
  output logic [1:0]               staged_vote,
  output logic [3:0]               staged_mask,
  output logic                     staged_trig_en,
  output logic [9:0]               staged_ptc,
  output logic                     apply,
  output logic                     settings_load,
  input  logic                     status_request,
  output logic                     status_acknowledge,
  input  logic [1:0]               ring_state,
  input  logic                     trig_en_active,
  input  logic [15:0]              lost_hits,
  input  logic [15:0]              events,
  input  logic [31:0]              hit_time,
  input  logic [3:0]               hit_channels,
  output logic [2:0]               snapshot_status,
  output logic [15:0]              snapshot_lost_hits,
  output logic [15:0]              snapshot_events,
  output logic [31:0]              snapshot_hit_time,
  output logic [3:0]               snapshot_hit_channels
);

  // Edges from apply to the coincidence load, counted from the edge after apply is set
  localparam int FLIGHT = 3 * SECTIONS + 18;

  localparam logic [1:0] IDLE        = 2'd0;
  localparam logic [1:0] CHECK       = 2'd1;
  localparam logic [1:0] IN_FLIGHT   = 2'd2;
  localparam logic [1:0] ACKNOWLEDGE = 2'd3;

  logic       commit_sync;
  logic       status_sync;
  logic [1:0] commit_state;
  logic [5:0] commit_count;
  logic       dropped;
  logic       stage_load;
  logic       stage_clk;
  logic       snapshot_load;
  logic       snapshot_clk;

  trg_sync2 #(
    .WIDTH (2)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({status_request, commit_request}),
    .q     ({status_sync, commit_sync})
  );

  // Commit sequence
  assign stage_load = (commit_state == IDLE) & commit_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_state       <= IDLE;
      commit_count       <= '0;
      dropped            <= 1'b0;
      apply              <= 1'b0;
      settings_load      <= 1'b0;
      commit_acknowledge <= 1'b0;
    end else begin
      apply         <= 1'b0;
      settings_load <= 1'b0;
      case (commit_state)
        IDLE: begin
          if (commit_sync) begin
            commit_state <= CHECK;
            commit_count <= '0;
            dropped      <= 1'b0;
          end
        end
        CHECK: begin
          if (commit_count == 6'd2) begin
            commit_count <= '0;
            if (commit_sync && !dropped) begin
              apply        <= 1'b1;
              commit_state <= IN_FLIGHT;
            end else begin
              commit_acknowledge <= 1'b1;
              commit_state       <= ACKNOWLEDGE;
            end
          end else begin
            commit_count <= commit_count + 6'd1;
            dropped      <= dropped | ~commit_sync;
          end
        end
        IN_FLIGHT: begin
          commit_count <= commit_count + 6'd1;
          dropped      <= dropped | ~commit_sync;
          if (commit_count == 6'(FLIGHT - 1)) begin
            settings_load <= 1'b1;
          end
          // A request that fell while the tag was in flight came from a clk_cfg
          // reset, so any request seen now is a new commit and gets no acknowledge.
          if (commit_count == 6'(FLIGHT)) begin
            if (dropped || !commit_sync) begin
              commit_state <= IDLE;
            end else begin
              commit_acknowledge <= 1'b1;
              commit_state       <= ACKNOWLEDGE;
            end
          end
        end
        default: begin
          if (!commit_sync) begin
            commit_acknowledge <= 1'b0;
            commit_state       <= IDLE;
          end
        end
      endcase
    end
  end

  // Staging registers
  trg_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (test_enable),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_coef    <= '0;
      staged_thr     <= '1;
      staged_align   <= '0;
      staged_delay   <= '0;
      staged_window  <= '0;
      staged_vote    <= '0;
      staged_mask    <= '0;
      staged_trig_en <= 1'b0;
      staged_ptc     <= '0;
    end else begin
      staged_coef    <= shadow_coef;
      staged_thr     <= shadow_thr;
      staged_align   <= shadow_align;
      staged_delay   <= shadow_delay;
      staged_window  <= shadow_window;
      staged_vote    <= shadow_vote;
      staged_mask    <= shadow_mask;
      staged_trig_en <= shadow_trig_en;
      staged_ptc     <= shadow_ptc;
    end
  end

  // Status snapshot
  assign snapshot_load = status_sync & ~status_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_acknowledge <= 1'b0;
    end else if (snapshot_load) begin
      status_acknowledge <= 1'b1;
    end else if (!status_sync) begin
      status_acknowledge <= 1'b0;
    end
  end

  trg_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (test_enable),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_status    <= '0;
      snapshot_lost_hits <= '0;
      snapshot_events    <= '0;
      snapshot_hit_time     <= '0;
      snapshot_hit_channels <= '0;
    end else begin
      snapshot_status    <= {trig_en_active, ring_state};
      snapshot_lost_hits <= lost_hits;
      snapshot_events    <= events;
      snapshot_hit_time     <= hit_time;
      snapshot_hit_channels <= hit_channels;
    end
  end

endmodule
