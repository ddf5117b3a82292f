// Gate phase of one physiological trigger.
// The unit counts ticks since the last trigger, keeps a running average of
// the interval, and steps its gate whenever the ticks since the trigger
// reach the next multiple of avg / N, using an accumulator instead of a
// divider. A trigger that meets a tick waits one cycle, so the tick counts
// in the interval that it ends.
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

  // Gate count, 0 taken as 1 and held to what the label can carry
  logic [GATE_WIDTH:0] gates;

  always_comb begin
    if (gate_count == '0) begin
      gates = (GATE_WIDTH + 1)'(1);
    end else if (32'(gate_count) > GatesMax) begin
      gates = (GATE_WIDTH + 1)'(GatesMax);
    end else begin
      gates = (GATE_WIDTH + 1)'(gate_count);
    end
  end

  logic        trigger_pending;
  logic        apply_trigger;
  logic        seen;
  logic [25:0] ticks;
  logic [25:0] accumulator;

  assign apply_trigger = (trigger || trigger_pending) && !tick;

  // Average update
  logic signed [26:0] difference;
  logic [25:0]        average_moved;

  assign difference    = $signed({1'b0, ticks}) - $signed({1'b0, average});
  assign average_moved = 26'($signed({1'b0, average}) + (difference >>> 3));

  // Gate step on a tick
  logic        stepping;
  logic [26:0] acc_plus;
  logic        reached;
  logic [25:0] acc_over;

  assign stepping = average != '0 && GATE_WIDTH'(gates - 1'b1) > gate;
  assign acc_plus = {1'b0, accumulator} + 27'(gates);
  assign reached  = acc_plus >= {1'b0, average};
  assign acc_over = 26'(acc_plus - {1'b0, average});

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
            accumulator <= 26'(acc_plus);
          end
        end
      end
    end
  end

endmodule
