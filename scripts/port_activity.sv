// Selected cycles of every macro port and load cycles of the register groups,
// counted by monitors bound into the design so that the testbench is unchanged

`timescale 1ns/1ps

module port_activity_core (
  input logic clk,
  input logic rst_sync_n
);

  int cycles = 0;
  int running = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (rst_sync_n) running <= running + 1;
  end

  final $display("ACTIVITY cycles %0d out_of_reset %0d", cycles, running);

endmodule

// Both edges of a pin draw power whether the port is selected or not, so we
// count the pin's own rising edges, the selected ones, and the edges a gate
// would pass if it were enabled by the select or the select one edge before.
module port_activity_macro (
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1
);

  int edges[2] = '{0, 0};
  int selected[2] = '{0, 0};
  int gated[2] = '{0, 0};
  int accesses[2] = '{0, 0};
  logic [1:0] last = 2'b00;
  string path;

  initial path = $sformatf("%m");

  always @(posedge clk0) begin
    edges[0] <= edges[0] + 1;
    if (!csb0) selected[0] <= selected[0] + 1;
    if (!csb0 || last[0]) gated[0] <= gated[0] + 1;
    if (!csb0 && !last[0]) accesses[0] <= accesses[0] + 1;
    last[0] <= !csb0;
  end

  always @(posedge clk1) begin
    edges[1] <= edges[1] + 1;
    if (!csb1) selected[1] <= selected[1] + 1;
    if (!csb1 || last[1]) gated[1] <= gated[1] + 1;
    if (!csb1 && !last[1]) accesses[1] <= accesses[1] + 1;
    last[1] <= !csb1;
  end

  final begin
    for (int port = 0; port < 2; port++) begin
      $display("ACTIVITY macro %s port %0d edges %0d selected %0d gated %0d accesses %0d",
               path, port, edges[port], selected[port], gated[port], accesses[port]);
    end
  end

endmodule

module port_activity_queue #(
  parameter int DEPTH = 8
) (
  input logic                                clk,
  input logic [3:0]                          push,
  input logic [3:0][$clog2(DEPTH)-1:0]       slot
);

  int loads[DEPTH];
  int pushes = 0;
  string path;

  initial begin
    foreach (loads[entry]) loads[entry] = 0;
    path = $sformatf("%m");
  end

  always @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic written;
      written = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (push[lane] && slot[lane] == entry[$clog2(DEPTH)-1:0]) written = 1'b1;
      end
      if (written) loads[entry] = loads[entry] + 1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (push[lane]) pushes = pushes + 1;
    end
  end

  final begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      $display("ACTIVITY queue %s entry %0d loads %0d", path, entry, loads[entry]);
    end
    $display("ACTIVITY queue %s pushes %0d", path, pushes);
  end

endmodule

module port_activity_increment (
  input logic clk,
  input logic inc_valid,
  input logic r_valid,
  input logic m_valid,
  input logic w_valid,
  input logic old1_valid
);

  // Loads of stages R, M, W and the two history stages
  int loads[5] = '{0, 0, 0, 0, 0};

  always @(posedge clk) begin
    if (inc_valid) loads[0] <= loads[0] + 1;
    if (r_valid) loads[1] <= loads[1] + 1;
    if (m_valid) loads[2] <= loads[2] + 1;
    if (w_valid) loads[3] <= loads[3] + 1;
    if (old1_valid) loads[4] <= loads[4] + 1;
  end

  final begin
    $display("ACTIVITY stage %m R loads %0d", loads[0]);
    $display("ACTIVITY stage %m M loads %0d", loads[1]);
    $display("ACTIVITY stage %m W loads %0d", loads[2]);
    $display("ACTIVITY stage %m old1 loads %0d", loads[3]);
    $display("ACTIVITY stage %m old2 loads %0d", loads[4]);
  end

endmodule

module port_activity_streamer #(
  parameter int WORDS = 5
) (
  input logic       clk,
  input logic       issue,
  input logic       read_valid,
  input logic       capture_valid,
  input logic       queue_in_valid,
  input logic [2:0] queue_tail,
  input logic [2:0] queue_used,
  input logic       port_load,
  input logic       readout_valid
);

  int read_loads = 0;
  int capture_loads = 0;
  int queue_in_loads = 0;
  int port_loads = 0;
  int entry_loads[WORDS];
  string path;

  initial begin
    foreach (entry_loads[entry]) entry_loads[entry] = 0;
    path = $sformatf("%m");
  end

  always @(posedge clk) begin
    if (issue) read_loads <= read_loads + 1;
    if (read_valid) capture_loads <= capture_loads + 1;
    if (capture_valid) queue_in_loads <= queue_in_loads + 1;
    if (port_load && (queue_used != '0 || readout_valid)) port_loads <= port_loads + 1;
    for (int entry = 0; entry < WORDS; entry++) begin
      if (queue_in_valid && queue_tail == 3'(entry)) entry_loads[entry] <= entry_loads[entry] + 1;
    end
  end

  final begin
    $display("ACTIVITY stage %s read loads %0d", path, read_loads);
    $display("ACTIVITY stage %s capture loads %0d", path, capture_loads);
    $display("ACTIVITY stage %s queue_in loads %0d", path, queue_in_loads);
    for (int entry = 0; entry < WORDS; entry++) begin
      $display("ACTIVITY stage %s queue_data[%0d] loads %0d", path, entry, entry_loads[entry]);
    end
    $display("ACTIVITY stage %s readout loads %0d", path, port_loads);
  end

endmodule

// The first stage and the result registers load on every advance today, but
// hold useful data only after an event was taken or stage 1 was valid.
module port_activity_mapper (
  input logic clk,
  input logic advance,
  input logic tag,
  input logic s1_valid
);

  int advances = 0;
  int first_loads = 0;
  int result_loads = 0;

  always @(posedge clk) begin
    if (advance) advances <= advances + 1;
    if (advance && tag) first_loads <= first_loads + 1;
    if (advance && s1_valid) result_loads <= result_loads + 1;
  end

  final begin
    $display("ACTIVITY stage %m s1 loads %0d", first_loads);
    $display("ACTIVITY stage %m map loads %0d", result_loads);
    $display("ACTIVITY stage %m advance loads %0d", advances);
  end

endmodule

module port_activity_intake (
  input logic clk,
  input logic push,
  input logic pop,
  input logic head_valid,
  input logic skid_valid
);

  int head_loads = 0;
  int skid_loads = 0;

  always @(posedge clk) begin
    if ((skid_valid && pop) || (!skid_valid && push && (!head_valid || pop))) head_loads <= head_loads + 1;
    if (push && head_valid && !pop) skid_loads <= skid_loads + 1;
  end

  final begin
    $display("ACTIVITY stage %m head loads %0d", head_loads);
    $display("ACTIVITY stage %m skid loads %0d", skid_loads);
  end

endmodule

bind shg port_activity_core u_port_activity (.clk(clk), .rst_sync_n(rst_sync_n));

bind sky130_sram_2kbyte_1rw1r_32x512_8 port_activity_macro u_port_activity (
  .clk0 (clk0),
  .csb0 (csb0),
  .clk1 (clk1),
  .csb1 (csb1)
);

bind shg_bank_queue port_activity_queue #(.DEPTH(DEPTH)) u_port_activity (
  .clk  (clk),
  .push (push),
  .slot (slot)
);

bind shg_increment port_activity_increment u_port_activity (
  .clk        (clk),
  .inc_valid  (inc_valid),
  .r_valid    (r_valid),
  .m_valid    (m_valid),
  .w_valid    (w_valid),
  .old1_valid (old1_valid)
);

bind shg_streamer port_activity_streamer #(.WORDS(QUEUE_WORDS)) u_port_activity (
  .clk            (clk),
  .issue          (issue),
  .read_valid     (read_valid),
  .capture_valid  (capture_valid),
  .queue_in_valid (queue_in_valid),
  .queue_tail     (queue_tail),
  .queue_used     (queue_used),
  .port_load      (port_load),
  .readout_valid  (readout_valid)
);

bind shg_bin_mapper port_activity_mapper u_port_activity (
  .clk      (clk),
  .advance  (advance),
  .tag      (tag),
  .s1_valid (s1_valid)
);

bind shg_intake port_activity_intake u_port_activity (
  .clk        (clk),
  .push       (push),
  .pop        (pop),
  .head_valid (head_valid),
  .skid_valid (skid_valid)
);
