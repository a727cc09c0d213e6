`timescale 1ns / 1ps

// Scan shift through every chain of a stitched netlist of trg_tile or inari_trg
module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 4;
`endif
  // Upper bound on a chain, and the length of the mixed pattern
  localparam int MAX_LENGTH = 8000;
  localparam int PATTERN = 256;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  always #20 clk = ~clk;

  // Both clocks from one tester clock, resets inactive, synchronizers
  // bypassed; every functional input unknown
`ifdef SCAN_TOP
  inari_trg dut (
    .clk_core   (clk),
    .clk_cfg    (clk),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .smp_data   ('x),
    .trig_out   (),
    .rd_data    (),
    .rd_valid   (),
    .rd_first   (),
    .rd_ready   (1'bx),
    .cfg_req    (1'bx),
    .cfg_we     (1'bx),
    .cfg_addr   ('x),
    .cfg_wdata  ('x),
    .cfg_ack    (),
    .cfg_rdata  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  trg_tile dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .test_mode  (1'b1),
    .smp_in     ('x),
    .coef_in    ('x),
    .thr_in     ('x),
    .apply_in   (1'bx),
    .trig_local (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Clock gates: with scan_en and test_mode high every gate output must
  // rise once for each clock edge of the flush
`ifdef SCAN_GATES
  `include "scan_gates.svh"
  bit counting = 1'b0;
  int clock_edges = 0;
  int gate_edges [GATES];

  always @(posedge clk) begin
    if (counting) begin
      clock_edges++;
    end
  end

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    // A rise to an unknown value is no clock edge
    always @(posedge gate_clock[g]) begin
      if (counting && gate_clock[g] === 1'b1) begin
        gate_edges[g]++;
      end
    end
  end
`endif

  int errors = 0;
  int known_after [CHAINS];
  int marker_after [CHAINS];
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("scan_tb: FAIL %s", message);
    end
  endtask

  // One shift: inputs change after the falling edge, scan_out is read just
  // before the rising edge, so shift n shows what entered n shifts before
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    scan_in = bits;
    #19;
    seen = scan_out;
    @(posedge clk);
  endtask

  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] bits;
  int length [CHAINS];
  int longest;
  int total;
  bit [7:0] head = 8'b0011_0101;

  initial begin
    foreach (known_after[k]) begin
      known_after[k] = -1;
      marker_after[k] = -1;
    end

    // Flush with zeros from the unknown start. A chain of L flops gives
    // unknown values on its first L shifts and zeros from then on.
    for (int n = 0; n < MAX_LENGTH + 2; n++) begin
`ifdef SCAN_GATES
      counting <= n >= 2;
`endif
      shift('0, seen);
      for (int k = 0; k < CHAINS; k++) begin
        if (known_after[k] < 0 && !$isunknown(seen[k])) begin
          known_after[k] = n;
        end
        if (known_after[k] >= 0 && seen[k] !== 1'b0) begin
          fail($sformatf("chain %0d: %b at shift %0d after it had flushed", k, seen[k], n));
          known_after[k] = MAX_LENGTH + 1;
        end
      end
    end

`ifdef SCAN_GATES
    counting <= 1'b0;
    for (int g = 0; g < GATES; g++) begin
      if (gate_edges[g] != clock_edges) begin
        fail($sformatf("clock gate %s passed %0d of %0d clock edges in shift", GATE_NAMES[g], gate_edges[g], clock_edges));
      end
    end
    $display("scan_tb: %0d clock gates, %0d clock edges counted in shift", GATES, clock_edges);
`endif

    // Marker: one 1 into every chain, counted out
    for (int n = 0; n < MAX_LENGTH + 2; n++) begin
      shift(n == 0 ? '1 : '0, seen);
      for (int k = 0; k < CHAINS; k++) begin
        if (seen[k] === 1'b1 && marker_after[k] < 0) begin
          marker_after[k] = n;
        end
      end
    end

    longest = 0;
    total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = marker_after[k];
      if (known_after[k] < 0 || known_after[k] > MAX_LENGTH) begin
        fail($sformatf("chain %0d: scan_out never became known", k));
      end else if (marker_after[k] < 0) begin
        fail($sformatf("chain %0d: the marker never came out", k));
      end else if (known_after[k] != marker_after[k]) begin
        fail($sformatf("chain %0d: known after %0d shifts but the marker took %0d", k, known_after[k], marker_after[k]));
      end
      longest = length[k] > longest ? length[k] : longest;
      total += length[k] > 0 ? length[k] : 0;
    end

    // Mixed pattern: 0011 0101 then random bits, through every chain at once
    for (int n = 0; n < PATTERN + longest + 1; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        bits[k] = n < 8 ? head[7 - n] : (n < PATTERN ? 1'($urandom_range(1)) : 1'b0);
        sent[k].push_back(bits[k]);
      end
      shift(bits, seen);
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] >= 0 && n >= length[k] && n - length[k] < PATTERN) begin
          compared[k]++;
          if (seen[k] !== sent[k][n - length[k]]) begin
            mismatches[k]++;
            if (mismatches[k] <= 3) begin
              fail($sformatf("chain %0d: bit %0d of the pattern came out %b, sent %b", k, n - length[k], seen[k],
                             sent[k][n - length[k]]));
            end
          end
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_tb: chain %0d length %0d (known after %0d shifts, marker after %0d), %0d pattern bits compared, %0d wrong",
               k, length[k], known_after[k], marker_after[k], compared[k], mismatches[k]);
      if (compared[k] != PATTERN) begin
        fail($sformatf("chain %0d: %0d of %0d pattern bits compared", k, compared[k], PATTERN));
      end
    end
    $display("scan_tb: %0d chains, %0d flops in all, longest %0d", CHAINS, total, longest);
    if (errors == 0) begin
      $display("scan_tb: PASS");
    end else begin
      $display("scan_tb: FAIL, %0d errors", errors);
      $error("scan_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
