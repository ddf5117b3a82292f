// Core side of the time base crossing.
// The Gray count and its running flag pass two-flop synchronizers, the
// count is decoded, and each sample is compared with the one before it. A
// step of exactly one with the flag high is a tick, no change feeds a
// watchdog of 16 cycles, and any other change is a restart.
module shg_timebase_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] count_gray,
  input  logic        running_flag,
  output logic        tick,
  output logic        tb_running,
  output logic        restart
);

  localparam int WatchdogCycles = 16;

  logic [31:0] gray_sync;
  logic        flag_sync;

  shg_sync #(
    .WIDTH (33)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({running_flag, count_gray}),
    .sync_out ({flag_sync, gray_sync})
  );

  // Gray decode as a prefix XOR from the top bit down
  logic [31:0] prefix [6];
  logic [31:0] count_now;

  always_comb begin
    prefix[0] = gray_sync;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i + (1 << level) < 32) begin
          prefix[level + 1][i] = prefix[level][i] ^ prefix[level][i + (1 << level)];
        end else begin
          prefix[level + 1][i] = prefix[level][i];
        end
      end
    end
    count_now = prefix[5];
  end

  // Sample pipeline. The valid bits skip the samples that still hold the
  // synchronizer's reset value, so the first real sample gives no restart.
  logic [3:0]  sample_valid;
  logic [31:0] count_cur;
  logic [31:0] count_prev;
  logic        flag_cur;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= '0;
      count_cur    <= '0;
      count_prev   <= '0;
      flag_cur     <= 1'b0;
    end else begin
      sample_valid <= {sample_valid[2:0], 1'b1};
      count_cur    <= count_now;
      count_prev   <= count_cur;
      flag_cur     <= flag_sync;
    end
  end

  // Compare with the sample before
  logic compare;
  logic unchanged;
  logic step;

  assign compare   = sample_valid[3];
  assign unchanged = count_cur == count_prev;
  assign step      = count_cur == count_prev + 32'd1;

  logic [4:0] idle_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick        <= 1'b0;
      restart     <= 1'b0;
      idle_cycles <= '0;
      tb_running  <= 1'b0;
    end else begin
      tick    <= compare && step && flag_cur;
      restart <= compare && !unchanged && !(step && flag_cur);
      if (!compare || !unchanged) begin
        idle_cycles <= '0;
      end else if (idle_cycles != 5'(WatchdogCycles)) begin
        idle_cycles <= idle_cycles + 5'd1;
      end
      tb_running <= flag_cur && compare && idle_cycles != 5'(WatchdogCycles);
    end
  end

endmodule
