// One bank's increment loop over its macro in both sets, four cycles from
// read address to write port: A drives port 1 from the queue head, R takes the
// read data, M merges and adds, W drives port 0. The read in M can miss the
// writes of the three increments ahead of it, so M compares with those three
// and takes the newest match instead of the read data. The same bank's ports
// also carry the streamer's reads and clears of the set that is streaming.
module shg_increment (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            inc_valid,
  input  logic [8:0]      inc_addr,
  input  logic            inc_half,
  input  logic            inc_set,
  input  logic [1:0]      stream_read,
  input  logic [8:0]      stream_read_addr,
  input  logic [1:0]      stream_clear,
  input  logic [8:0]      stream_clear_addr,
  output logic [1:0]      macro_read,
  output logic [1:0][8:0] macro_read_addr,
  input  logic [1:0][31:0] macro_read_data,
  output logic [1:0]      macro_write,
  output logic [1:0][8:0] macro_write_addr,
  output logic [1:0][31:0] macro_write_data,
  output logic            write_done,
  output logic            write_set,
  output logic            saturated
);

  // Stage R
  logic        r_valid;
  logic [8:0]  r_addr;
  logic        r_half;
  logic        r_set;

  // Stage M
  logic        m_valid;
  logic [8:0]  m_addr;
  logic        m_half;
  logic        m_set;
  logic [31:0] m_read;

  // Stage W and the two writes behind it
  logic        w_valid;
  logic [8:0]  w_addr;
  logic        w_set;
  logic [31:0] w_data;
  logic        w_saturated;
  logic        old1_valid;
  logic [8:0]  old1_addr;
  logic        old1_set;
  logic [31:0] old1_data;
  logic        old2_valid;
  logic [8:0]  old2_addr;
  logic        old2_set;
  logic [31:0] old2_data;

  logic        hit_w;
  logic        hit_old1;
  logic        hit_old2;
  logic [31:0] merged;
  logic [15:0] count;
  logic        full;
  logic [15:0] count_next;
  logic [31:0] result;

  // Port 1: pipeline read or streamer read
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (inc_valid && inc_set == s[0]) begin
        macro_read[s]      = 1'b1;
        macro_read_addr[s] = inc_addr;
      end else begin
        macro_read[s]      = stream_read[s];
        macro_read_addr[s] = stream_read_addr;
      end
    end
  end

  // Port 0: pipeline write or streamer clear
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (w_valid && w_set == s[0]) begin
        macro_write[s]      = 1'b1;
        macro_write_addr[s] = w_addr;
        macro_write_data[s] = w_data;
      end else begin
        macro_write[s]      = stream_clear[s];
        macro_write_addr[s] = stream_clear_addr;
        macro_write_data[s] = '0;
      end
    end
  end

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid    <= 1'b0;
      m_valid    <= 1'b0;
      w_valid    <= 1'b0;
      old1_valid <= 1'b0;
      old2_valid <= 1'b0;
    end else begin
      r_valid    <= inc_valid;
      m_valid    <= r_valid;
      w_valid    <= m_valid;
      old1_valid <= w_valid;
      old2_valid <= old1_valid;
    end
  end

  // Stages A to R, R to M
  always_ff @(posedge clk) begin
    r_addr <= inc_addr;
    r_half <= inc_half;
    r_set  <= inc_set;
    m_addr <= r_addr;
    m_half <= r_half;
    m_set  <= r_set;
    m_read <= macro_read_data[r_set];
  end

  // Merge with the three older writes
  assign hit_w    = w_valid && w_addr == m_addr && w_set == m_set;
  assign hit_old1 = old1_valid && old1_addr == m_addr && old1_set == m_set;
  assign hit_old2 = old2_valid && old2_addr == m_addr && old2_set == m_set;

  always_comb begin
    if (hit_w) begin
      merged = w_data;
    end else if (hit_old1) begin
      merged = old1_data;
    end else if (hit_old2) begin
      merged = old2_data;
    end else begin
      merged = m_read;
    end
  end

  // Saturating add on one half
  assign count      = m_half ? merged[31:16] : merged[15:0];
  assign full       = &count;
  assign count_next = full ? count : count + 16'd1;
  assign result     = m_half ? {count_next, merged[15:0]} : {merged[31:16], count_next};

  // Stage W and history
  always_ff @(posedge clk) begin
    w_addr      <= m_addr;
    w_set       <= m_set;
    w_data      <= result;
    w_saturated <= full;
    old1_addr   <= w_addr;
    old1_set    <= w_set;
    old1_data   <= w_data;
    old2_addr   <= old1_addr;
    old2_set    <= old1_set;
    old2_data   <= old1_data;
  end

  assign write_done = w_valid;
  assign write_set  = w_set;
  assign saturated  = w_valid && w_saturated;

endmodule
