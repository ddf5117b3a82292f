// Time base counter in the timebase_clk domain, handed out in Gray code
module shg_timebase (
  input  logic        timebase_clk,
  input  logic        timebase_rst_n,
  input  logic        test_mode,
  output logic [31:0] count_gray,
  output logic        running_flag
);

  logic rst_sync_n;

  shg_reset_sync u_reset_sync (
    .clk        (timebase_clk),
    .rst_n      (timebase_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  logic [31:0] count;

  always_ff @(posedge timebase_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      count        <= '0;
      count_gray   <= '0;
      running_flag <= 1'b0;
    end else begin
      count        <= count + 32'd1;
      count_gray   <= count ^ (count >> 1);
      running_flag <= 1'b1;
    end
  end

endmodule
