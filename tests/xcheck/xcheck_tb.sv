`timescale 1ns / 1ps

// Four-state check of inari_trg: no unknown control output after reset
module xcheck_tb;

  localparam real CORE_HALF = 3.3335;
  localparam real CFG_HALF = 20.0;
  localparam int WORDS = 3072;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        rst_cfg_n = 1'bx;
  logic [95:0] smp_data = 'x;
  logic        trig_out;
  logic [31:0] rd_data;
  logic        rd_valid;
  logic        rd_first;
  logic        rd_ready = 1'bx;
  logic        cfg_req = 1'bx;
  logic        cfg_we = 1'bx;
  logic [15:0] cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  inari_trg dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks, clk_cfg started off any clk_core edge
  initial begin
    #1.7;
    forever #CFG_HALF clk_cfg = ~clk_cfg;
  end

  always #CORE_HALF clk_core = ~clk_core;

  // Checks
  int   errors = 0;
  bit   core_armed = 0;
  bit   cfg_armed = 0;
  bit   traffic = 0;
  bit   impulses = 0;
  int   core_edges = 0;
  int   cfg_edges = 0;
  int   triggers = 0;
  int   words = 0;
  int   firsts = 0;
  int   valid_cycles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("xcheck_tb: FAIL at %t: %s", $realtime, message);
    end
  endtask

  always @(trig_out or rd_valid or rd_first) begin
    if (core_armed && $isunknown({trig_out, rd_valid, rd_first})) begin
      fail($sformatf("trig_out %b rd_valid %b rd_first %b", trig_out, rd_valid, rd_first));
    end
  end

  always @(cfg_ack or cfg_rdata) begin
    if (cfg_armed && $isunknown({cfg_ack, cfg_rdata})) begin
      fail($sformatf("cfg_ack %b cfg_rdata %h", cfg_ack, cfg_rdata));
    end
  end

  always @(posedge clk_core) begin
    if (core_armed) begin
      core_edges++;
      if ($isunknown({trig_out, rd_valid, rd_first})) begin
        fail($sformatf("at clk_core edge: trig_out %b rd_valid %b rd_first %b", trig_out, rd_valid, rd_first));
      end
      if (rd_valid === 1'b1) begin
        valid_cycles++;
        if ($isunknown(rd_data)) begin
          fail($sformatf("rd_data %h with rd_valid high, word %0d", rd_data, words));
        end
        if (rd_ready === 1'b1) begin
          words++;
          firsts += rd_first;
        end
      end
      triggers += (trig_out === 1'b1);
    end
  end

  always @(posedge clk_cfg) begin
    if (cfg_armed) begin
      cfg_edges++;
    end
  end

  // Samples and rd_ready: unknown while rst_core_n is low, then noise with
  // an impulse on one channel every 97 cycles
  int sample_count = 0;

  always @(negedge rst_core_n) begin
    smp_data <= 'x;
    rd_ready <= 1'bx;
  end

  always @(negedge clk_core) begin
    if (traffic && rst_core_n === 1'b1) begin
      sample_count++;
      for (int c = 0; c < 8; c++) begin
        smp_data[12*c +: 12] <= 12'($urandom_range(200)) - 12'd100;
      end
      if (impulses && sample_count % 97 == 0) begin
        smp_data[24*(sample_count % 4) +: 12] <= 12'd2047;
      end
      rd_ready <= 1'($urandom_range(1));
    end
  end

  // Register port
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited = 0;
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 200);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for address %h", address));
    end
    read_data = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    // The master holds direction, address and data only while it requests
    cfg_we = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
    if ($isunknown(data)) begin
      fail($sformatf("read of %h gave %h", address, data));
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Both resets at their minimum length: 4 cycles of their own clock
  task automatic reset_core();
    @(negedge clk_core);
    #1.1 rst_core_n = 1'b0;
    #0.1 core_armed = 1;
    core_cycles(4);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    traffic = 1;
  endtask

  task automatic reset_cfg();
    @(negedge clk_cfg);
    #3.0 rst_cfg_n = 1'b0;
    #0.1 cfg_armed = 1;
    repeat (4) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  // A status read waits behind a commit in flight, so it marks the commit as done
  task automatic commit();
    logic [31:0] status;
    write(16'h0003, 32'd1);
    read(16'h0004, status);
    $display("xcheck_tb: commit done at %t, STATUS %h", $realtime, status);
  endtask

  // Wait for a full event to pass the readout
  task automatic read_event();
    int start = words;
    int waited = 0;
    while (words < start + WORDS && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (words < start + WORDS) begin
      fail($sformatf("event gave %0d words", words - start));
    end
  endtask

  logic [31:0] value;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("xcheck_tb: unknown start, inputs unknown until reset");
    #150;

    // Resets, overlapping, from an unknown start
    fork
      reset_cfg();
      begin
        #30;
        reset_core();
      end
    join
    scan_in = 8'h00;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    core_cycles(8);

    // Partial configuration: trigger on, all channels, channel 1 threshold
    // and channel 2 section 0 coefficients. Every other shadow register keeps
    // its reset value into the commit.
    write(16'h0001, 32'h0000_00F1);
    write(16'h0019, 32'd20000);
    write(16'h0028, 32'h0000_1020);
    commit();
    for (int address = 16'h0000; address <= 16'h0009; address++) begin
      read(16'(address), value);
    end

    // First event: impulses after the ring has filled
    impulses = 1;
    core_cycles(1100);
    read_event();

    // Second partial commit (delay and window only), a cfg reset in traffic,
    // then a core reset and a third commit after it
    write(16'h0015, 32'd7);
    write(16'h0001, 32'h0003_00F1);
    commit();
    reset_cfg();
    // REVISION (0 before release 1.3) in the first cycles after the reset
    read(16'h0009, value);
    $display("xcheck_tb: REVISION %h after a clk_cfg reset", value);
    core_cycles(200);
    reset_core();
    write(16'h0002, 32'd100);
    write(16'h0001, 32'h0000_00F1);
    write(16'h0019, 32'd20000);
    commit();
    core_cycles(1100);
    read_event();

    $display("xcheck_tb: %0d clk_core and %0d clk_cfg edges checked, %0d triggers, %0d words (%0d first), %0d cycles with rd_valid",
             core_edges, cfg_edges, triggers, words, firsts, valid_cycles);
    if (triggers < 2 || firsts < 2) begin
      fail("fewer than two events seen, so the readout was not checked");
    end
    if (errors == 0) begin
      $display("xcheck_tb: PASS");
    end else begin
      $display("xcheck_tb: FAIL, %0d unknown values", errors);
      $error("xcheck_tb: %0d unknown values", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("xcheck_tb: FAIL, time-out");
    $error("xcheck_tb: time-out");
    $finish;
  end

endmodule
