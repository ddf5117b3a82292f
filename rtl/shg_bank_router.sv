// Crossbar from the four lanes to one queue per bank. A lane stalls only when
// its bank's queue is full, counted after this cycle's pop and the pushes of
// lower lanes to the same bank, so lanes that meet at one bank are taken in
// lane order as far as the room goes.
module shg_bank_router #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      push_valid,
  input  logic [3:0][1:0] push_bank,
  input  logic [3:0][8:0] push_addr,
  input  logic [3:0]      push_half,
  input  logic [3:0]      push_set,
  output logic [3:0]      push_ready,
  output logic [3:0]      inc_valid,
  output logic [3:0][8:0] inc_addr,
  output logic [3:0]      inc_half,
  output logic [3:0]      inc_set
);

  logic [3:0][4:0] room;
  logic [3:0][3:0] bank_push;

  // Room check per lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [4:0] ahead;
      ahead = '0;
      for (int lower = 0; lower < lane; lower++) begin
        if (push_valid[lower] && push_bank[lower] == push_bank[lane]) begin
          ahead = ahead + 5'd1;
        end
      end
      push_ready[lane] = room[push_bank[lane]] > ahead;
    end
  end

  // Accepted pushes by bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bank_push[bank][lane] = push_valid[lane] && push_ready[lane] && push_bank[lane] == bank[1:0];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    shg_bank_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (bank_push[bank]),
      .push_addr (push_addr),
      .push_half (push_half),
      .push_set  (push_set),
      .room      (room[bank]),
      .pop_valid (inc_valid[bank]),
      .pop_addr  (inc_addr[bank]),
      .pop_half  (inc_half[bank]),
      .pop_set   (inc_set[bank])
    );
  end

endmodule
