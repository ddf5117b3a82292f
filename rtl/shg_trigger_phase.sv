// Gate phase of one physiological trigger.
// The unit counts ticks since the last trigger, keeps a running average of
// the interval, and steps its gate whenever the ticks since the trigger
// reach the next multiple of avg / N, using an accumulator instead of a
// divider. A trigger that meets a tick waits one cycle, so the tick counts
// in the interval that it ends, and a gate above a newly written N - 1 is
// held at N - 1.
module shg_trigger_phase #(
  parameter int COUNT_WIDTH = 5,
  parameter int GATE_WIDTH  = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   trigger,
  input  logic                   tick,
  input  logic [COUNT_WIDTH-1:0] gate_count,
  output logic [GATE_WIDTH-1:0]  gate,
  output logic [25:0]            average
);

  localparam int GatesMax = 1 << GATE_WIDTH;

  // Gate count, 0 taken as 1 and held to what the label can carry.
  // It is registered to keep the clamp out of the step compare.
  logic [GATE_WIDTH:0] gates_limited;
  logic [GATE_WIDTH:0] gates;

  always_comb begin
    if (gate_count == '0) begin
      gates_limited = (GATE_WIDTH + 1)'(1);
    end else if (32'(gate_count) > GatesMax) begin
      gates_limited = (GATE_WIDTH + 1)'(GatesMax);
    end else begin
      gates_limited = (GATE_WIDTH + 1)'(gate_count);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gates <= (GATE_WIDTH + 1)'(1);
    end else begin
      gates <= gates_limited;
    end
  end

  logic        trigger_pending;
  logic        apply_trigger;
  logic        seen;
  logic [25:0] ticks;
  logic [25:0] accumulator;

  assign apply_trigger = (trigger || trigger_pending) && !tick;

  // We write avg + ((t - avg) >>> 3) as (7 * avg + t) >> 3, which gives
  // the same value from one sum instead of two in a row.
  logic [25:0] average_moved;

  assign average_moved = 26'(({average, 3'b000} - {3'b000, average} + {3'b000, ticks}) >> 3);

  // Gate step on a tick
  logic               stepping;
  logic [25:0]        acc_plus;
  logic signed [27:0] acc_diff;
  logic               reached;
  logic [25:0]        acc_over;
  logic [GATE_WIDTH-1:0] last_gate;

  assign last_gate = GATE_WIDTH'(gates - 1'b1);
  assign stepping = average != '0 && last_gate > gate;
  assign acc_plus = 26'({1'b0, accumulator} + 27'(gates));
  assign acc_diff = $signed({2'b00, accumulator}) + $signed(28'(gates)) - $signed({2'b00, average});
  assign reached  = acc_diff >= 28'sd0;
  assign acc_over = acc_diff[25:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_pending <= 1'b0;
      seen            <= 1'b0;
      ticks           <= '0;
      accumulator     <= '0;
      gate            <= '0;
      average         <= '0;
    end else begin
      trigger_pending <= (trigger || trigger_pending) && tick;
      if (apply_trigger) begin
        seen        <= 1'b1;
        ticks       <= '0;
        accumulator <= '0;
        gate        <= '0;
        if (seen) begin
          average <= average == '0 ? ticks : average_moved;
        end
      end else if (tick) begin
        ticks <= ticks + 26'(ticks != '1);
        if (stepping) begin
          if (reached) begin
            accumulator <= acc_over;
            gate        <= gate + 1'b1;
          end else begin
            accumulator <= acc_plus;
          end
        end
      end

      // A write of fewer gates holds a later gate at the new last one
      if (!apply_trigger && gate > last_gate) begin
        gate <= last_gate;
      end
    end
  end

endmodule
