// Queue of one bank: up to four pushes a cycle in lane order, one pop a cycle
module shg_bank_queue #(
  parameter int DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      push,
  input  logic [3:0][8:0] push_addr,
  input  logic [3:0]      push_half,
  input  logic [3:0]      push_set,
  output logic [4:0]      room,
  output logic            pop_valid,
  output logic [8:0]      pop_addr,
  output logic            pop_half,
  output logic            pop_set
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][8:0] entry_addr;
  logic [DEPTH-1:0]      entry_half;
  logic [DEPTH-1:0]      entry_set;

  logic [PW-1:0] head;
  logic [PW-1:0] tail;
  logic [CW-1:0] used;

  logic [3:0][PW-1:0] slot;
  logic [2:0]         pushes;
  logic [PW-1:0]      head_next;
  logic [PW-1:0]      tail_next;

  // Head of queue
  assign pop_valid = used != '0;

  always_comb begin
    pop_addr = '0;
    pop_half = 1'b0;
    pop_set  = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (head == PW'(entry)) begin
        pop_addr = entry_addr[entry];
        pop_half = entry_half[entry];
        pop_set  = entry_set[entry];
      end
    end
  end

  // Free entries once this cycle's pop has left
  assign room = 5'(DEPTH) - 5'(used) + 5'(pop_valid);

  // Slot of each push, behind the pushes of lower lanes
  always_comb begin
    logic [PW:0] offset;
    offset = '0;
    for (int lane = 0; lane < 4; lane++) begin
      logic [PW:0] position;
      position = {1'b0, tail} + offset;
      if (position >= (PW + 1)'(DEPTH)) begin
        position = position - (PW + 1)'(DEPTH);
      end
      slot[lane] = position[PW-1:0];
      offset = offset + (PW + 1)'(push[lane]);
    end
  end

  assign pushes = 3'(push[0]) + 3'(push[1]) + 3'(push[2]) + 3'(push[3]);

  // Pointers
  always_comb begin
    logic [PW:0] sum;
    sum = {1'b0, tail} + (PW + 1)'(pushes);
    if (sum >= (PW + 1)'(DEPTH)) begin
      sum = sum - (PW + 1)'(DEPTH);
    end
    tail_next = sum[PW-1:0];
  end

  always_comb begin
    if (pop_valid && head == PW'(DEPTH - 1)) begin
      head_next = '0;
    end else begin
      head_next = head + PW'(pop_valid);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      used <= used + CW'(pushes) - CW'(pop_valid);
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (push[lane]) begin
        entry_addr[slot[lane]] <= push_addr[lane];
        entry_half[slot[lane]] <= push_half[lane];
        entry_set[slot[lane]]  <= push_set[lane];
      end
    end
  end

endmodule
