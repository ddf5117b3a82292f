// One phase unit checked in every cycle against the model's gate counter
module shg_phase_check #(
  parameter string NAME        = "cardiac",
  parameter int    COUNT_WIDTH = 5,
  parameter int    GATE_WIDTH  = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   trigger,
  input  logic                   tick,
  input  logic [COUNT_WIDTH-1:0] gate_count,
  output logic [25:0]            average
);
  import shg_model_pkg::*;

  localparam int GatesMax = 1 << GATE_WIDTH;
  localparam int unsigned TicksMax = (1 << 26) - 1;

  logic [GATE_WIDTH-1:0] gate;

  shg_trigger_phase #(
    .COUNT_WIDTH (COUNT_WIDTH),
    .GATE_WIDTH  (GATE_WIDTH)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .trigger    (trigger),
    .tick       (tick),
    .gate_count (gate_count),
    .gate       (gate),
    .average    (average)
  );

  // Counts for the bench's summary
  int errors = 0;
  longint cycles = 0;
  int changes = 0;
  int triggers = 0;
  int saturated = 0;

  shg_gate model = new();
  bit waiting;
  longint since;
  int unsigned gates = 1;
  logic [GATE_WIDTH-1:0] gate_before;

  // Gate count as the header can carry it
  function automatic int unsigned limited(int unsigned count);
    if (count == 0) return 1;
    if (count > GatesMax) return GatesMax;
    return count;
  endfunction

  // The gate straight from its definition, floor(t * N / avg) held at N - 1
  function automatic int unsigned gate_defined();
    longint unsigned share;
    if (model.avg == 0) return 0;
    share = longint'(since) * gates / model.avg;
    return (share > gates - 1) ? gates - 1 : int'(share);
  endfunction

  function automatic void fail(string what, longint unsigned got, longint unsigned expected);
    errors++;
    if (errors <= 10) begin
      $display("%s: cycle %0d, %0d ticks since the trigger: %s is %0d, expected %0d",
               NAME, cycles, since, what, got, expected);
    end
  endfunction

  // State before the edge against the model, then the model takes the edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model.clear();
      waiting = 0;
      since = 0;
      gate_before = '0;
    end else begin
      cycles++;
      if ($isunknown({gate, average})) fail("an output with x or z", 0, 0);
      if (gate !== GATE_WIDTH'(model.gate)) fail("gate", gate, model.gate);
      if (gate !== GATE_WIDTH'(gate_defined())) fail("gate by its definition", gate, gate_defined());
      if (average !== 26'(model.avg)) fail("avg", average, model.avg);
      if (dut.ticks !== 26'(model.t)) fail("t", dut.ticks, model.t);
      if (dut.accumulator !== 26'(model.acc)) fail("acc", dut.accumulator, model.acc);
      if (gate != gate_before) changes++;
      gate_before = gate;

      // A trigger that meets a tick is taken in the next cycle, which must have none
      if (waiting || (trigger && !tick)) begin
        if (tick) fail("a tick behind a waiting trigger", 1, 0);
        model.trigger();
        triggers++;
        waiting = 0;
        since = 0;
      end else if (tick) begin
        gates = limited(gate_count);
        model.tick(gates);
        since++;
        if (since == TicksMax + 1) saturated++;
        waiting = trigger;
      end
    end
  end

endmodule
