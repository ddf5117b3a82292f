// Gate and frame selector that gives the label of the open set.
// Both triggers are synchronized and their rising edges drive one phase
// unit each. The frame timer counts ticks into frame units and units into
// frames from the frame table while acquisition runs, and is held clear
// while it is stopped, so a start always begins at frame 0.
module shg_gate_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cardiac_trigger,
  input  logic        respiratory_trigger,
  input  logic        tick,
  input  logic        running,
  input  logic        start,
  input  logic [4:0]  cardiac_gates,
  input  logic [3:0]  resp_gates,
  input  logic [5:0]  frame_count,
  input  logic [15:0] frame_unit,
  output logic [4:0]  frame_index,
  input  logic [23:0] frame_length,
  output logic [11:0] label,
  output logic        end_of_table,
  output logic [25:0] rr_average
);

  // Trigger edges
  logic [1:0] trigger_sync;
  logic [1:0] trigger_last;
  logic [1:0] trigger_edge;

  // Both stages and the edge register reset high, so a trigger that is
  // high when rst_n is released gives no edge until it has been low.
  shg_sync #(
    .WIDTH       (2),
    .RESET_VALUE (1'b1)
  ) u_trigger_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({respiratory_trigger, cardiac_trigger}),
    .sync_out (trigger_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_last <= '1;
    end else begin
      trigger_last <= trigger_sync;
    end
  end

  assign trigger_edge = trigger_sync & ~trigger_last;

  // Phase units
  logic [3:0]  cardiac_gate;
  logic [2:0]  resp_gate;

  shg_trigger_phase #(
    .COUNT_WIDTH (5),
    .GATE_WIDTH  (4)
  ) u_cardiac (
    .clk        (clk),
    .rst_n      (rst_n),
    .trigger    (trigger_edge[0]),
    .tick       (tick),
    .gate_count (cardiac_gates),
    .gate       (cardiac_gate),
    .average    (rr_average)
  );

  // Only the cardiac average is a register
  /* verilator lint_off PINCONNECTEMPTY */
  shg_trigger_phase #(
    .COUNT_WIDTH (4),
    .GATE_WIDTH  (3)
  ) u_respiratory (
    .clk        (clk),
    .rst_n      (rst_n),
    .trigger    (trigger_edge[1]),
    .tick       (tick),
    .gate_count (resp_gates),
    .gate       (resp_gate),
    .average    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Frames in the table, 0 taken as 1 and at most 32 entries
  logic [5:0] frames;

  always_comb begin
    if (frame_count == 6'd0) begin
      frames = 6'd1;
    end else if (frame_count > 6'd32) begin
      frames = 6'd32;
    end else begin
      frames = frame_count;
    end
  end

  // Frame timer
  logic [15:0] unit_ticks;
  logic [23:0] frame_units;
  logic [4:0]  frame;
  logic        table_ended;
  logic        unit_done;
  logic        frame_done;
  logic        last_frame;

  assign unit_done  = unit_ticks == frame_unit;
  assign frame_done = frame_length != '0 && {1'b0, frame_units} + 25'd1 == {1'b0, frame_length};
  assign last_frame = {1'b0, frame} + 6'd1 == frames;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_ticks   <= '0;
      frame_units  <= '0;
      frame        <= '0;
      table_ended  <= 1'b0;
      end_of_table <= 1'b0;
    end else begin
      end_of_table <= 1'b0;
      if (!running || start) begin
        unit_ticks  <= '0;
        frame_units <= '0;
        frame       <= '0;
        table_ended <= 1'b0;
      end else if (tick && !table_ended) begin
        if (!unit_done) begin
          unit_ticks <= unit_ticks + 16'd1;
        end else begin
          unit_ticks <= '0;
          if (!frame_done) begin
            frame_units <= frame_units + 24'd1;
          end else begin
            frame_units <= '0;
            if (last_frame) begin
              table_ended  <= 1'b1;
              end_of_table <= 1'b1;
            end else begin
              frame <= frame + 5'd1;
            end
          end
        end
      end
    end
  end

  assign frame_index = frame;
  assign label       = {cardiac_gate, resp_gate, frame};

endmodule
