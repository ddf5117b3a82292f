// Scan shift through all nine chains of the gate-level netlist

`timescale 1ns/1ps

module shg_scan_flush;

  localparam int Chains = 9;
  localparam int PatternBits = 400;

  logic        clk = 1'b0;
  logic        timebase_clk = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic [31:0] readout_data;
  logic        readout_valid;
  logic        readout_last;
  logic [3:0]  lane_ready;

  // Shift mode: scan enable and test mode asserted, resets released, so the
  // reset synchronizers are bypassed and every clock gate is open
  shg dut (
    .clk                 (clk),
    .rst_n               (1'b1),
    .lane0_data          (32'h0),
    .lane0_valid         (1'b0),
    .lane0_ready         (lane_ready[0]),
    .lane1_data          (32'h0),
    .lane1_valid         (1'b0),
    .lane1_ready         (lane_ready[1]),
    .lane2_data          (32'h0),
    .lane2_valid         (1'b0),
    .lane2_ready         (lane_ready[2]),
    .lane3_data          (32'h0),
    .lane3_valid         (1'b0),
    .lane3_ready         (lane_ready[3]),
    .readout_data        (readout_data),
    .readout_valid       (readout_valid),
    .readout_last        (readout_last),
    .readout_ready       (1'b0),
    .cardiac_trigger     (1'b0),
    .respiratory_trigger (1'b0),
    .timebase_clk        (timebase_clk),
    .timebase_rst_n      (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .scan_en             (1'b1),
    .test_mode           (1'b1)
  );

  // Both clocks at the shift period of 40 ns, in phase
  always #20 clk = ~clk;
  always #20 timebase_clk = ~timebase_clk;

  int unsigned length [Chains];
  int unsigned longest;
  logic [Chains-1:0] pattern [];
  logic [Chains-1:0] seen [];
  logic [31:0] lfsr [Chains];
  int errors;

  initial begin
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 32'hACE1_0000 + chain * 32'h1F3D;
    end
    pattern = new[longest + PatternBits];
    seen = new[longest + PatternBits];

    // Each chain shifts its own pseudo-random bits. A new bit goes in on
    // every falling edge, when scan_out shows what the last rising edge
    // shifted out.
    for (int cycle = 0; cycle < longest + PatternBits; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < Chains; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[cycle][chain] = lfsr[chain][0];
      end
      scan_in = pattern[cycle];
    end

    // A chain of n flops gives back on cycle c the bit that went in on cycle c - n
    errors = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int unsigned chain_errors;
      chain_errors = 0;
      for (int cycle = length[chain]; cycle < longest + PatternBits; cycle++) begin
        if (seen[cycle][chain] !== pattern[cycle - length[chain]][chain]) begin
          if (chain_errors < 4) begin
            $display("chain %0d: bit %0d came out as %b, not %b", chain, cycle - length[chain],
                     seen[cycle][chain], pattern[cycle - length[chain]][chain]);
          end
          chain_errors++;
        end
      end
      $display("chain %0d: %0d flops, %0d bits shifted, %0d wrong", chain, length[chain],
               longest + PatternBits - length[chain], chain_errors);
      errors += chain_errors;
    end
    if (errors > 0) begin
      $error("scan flush: %0d wrong bits", errors);
    end else begin
      $display("scan flush: every chain shifts its pattern");
    end
    $finish;
  end

endmodule
