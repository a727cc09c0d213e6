// Proof environments that hold every reset low for at least four cycles of its own clock

module trg_reset_stretch (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [3:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[2:0], 1'b1};
    end
  end

  assign rst_out_n = stage[3];

endmodule

module trg_tile_reset_env #(
  parameter int SECTIONS = 2
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   test_mode,
  input  logic [23:0]            smp_in,
  input  logic [16*SECTIONS-1:0] coef_in,
  input  logic [23:0]            thr_in,
  input  logic                   apply_in,
  output logic                   trig_local,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  logic rst_n;

  trg_reset_stretch u_stretch (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (rst_n)
  );

  trg_tile #(.SECTIONS(SECTIONS)) dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_n),
    .test_mode  (test_mode),
    .smp_in     (smp_in),
    .coef_in    (coef_in),
    .thr_in     (thr_in),
    .apply_in   (apply_in),
    .trig_local (trig_local),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule

module inari_trg_reset_env (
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

  logic core_rst_n;
  logic cfg_rst_n;

  trg_reset_stretch u_core_stretch (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  trg_reset_stretch u_cfg_stretch (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .rst_out_n (cfg_rst_n)
  );

  inari_trg dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (core_rst_n),
    .rst_cfg_n  (cfg_rst_n),
    .smp_data   (smp_data),
    .trig_out   (trig_out),
    .rd_data    (rd_data),
    .rd_valid   (rd_valid),
    .rd_first   (rd_first),
    .rd_ready   (rd_ready),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
