`timescale 1ns/1ps

// Both phase units at heart and breath intervals, with a tick in every cycle
module shg_phase_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic trigger = 1'b0;
  logic tick = 1'b0;
  logic [4:0] cardiac_count = 5'd16;
  logic [3:0] resp_count = 4'd8;
  logic [25:0] cardiac_average;
  logic [25:0] resp_average;

  always #5 clk = ~clk;

  shg_phase_check #(
    .NAME        ("cardiac"),
    .COUNT_WIDTH (5),
    .GATE_WIDTH  (4)
  ) u_cardiac (
    .clk        (clk),
    .rst_n      (rst_n),
    .trigger    (trigger),
    .tick       (tick),
    .gate_count (cardiac_count),
    .average    (cardiac_average)
  );

  shg_phase_check #(
    .NAME        ("respiratory"),
    .COUNT_WIDTH (4),
    .GATE_WIDTH  (3)
  ) u_respiratory (
    .clk        (clk),
    .rst_n      (rst_n),
    .trigger    (trigger),
    .tick       (tick),
    .gate_count (resp_count),
    .average    (resp_average)
  );

  // Intervals in ticks of 100 ns, with the gate counts that hold during
  // each. A restart resets both units before the interval, whose trigger
  // then sets the average to the interval itself.
  typedef struct {
    longint ticks;
    int     cardiac;
    int     resp;
    bit     restart;
  } interval_t;

  interval_t plan[$];
  int scale = 1;
  longint planned_cycles = 0;
  int restarts = 0;

  function automatic void add(real seconds, int cardiac, int resp, int times = 1, bit restart = 0);
    interval_t interval;
    interval.ticks = longint'(seconds * 1.0e7) / scale;
    interval.cardiac = cardiac;
    interval.resp = resp;
    interval.restart = restart;
    restarts += restart;
    repeat (times) begin
      plan.push_back(interval);
      planned_cycles += interval.ticks + 20;
    end
  endfunction

  task automatic restart(interval_t interval);
    tick = 1'b0;
    rst_n = 1'b0;
    cardiac_count = 5'(interval.cardiac);
    resp_count = 4'(interval.resp);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    trigger = 1'b1;
    @(negedge clk);
    trigger = 1'b0;
  endtask

  // Gate counts change only in a cycle without a tick, the cycle in which the
  // trigger is taken, because the unit registers the count
  task automatic run_interval(interval_t interval, interval_t next, bit meets_tick);
    tick = 1'b1;
    if (meets_tick) begin
      repeat (interval.ticks - 1) @(negedge clk);
      trigger = 1'b1;
      @(negedge clk);
      trigger = 1'b0;
      tick = 1'b0;
    end else begin
      repeat (interval.ticks) @(negedge clk);
      trigger = 1'b1;
      tick = 1'b0;
    end
    cardiac_count = 5'(next.cardiac);
    resp_count = 4'(next.resp);
    @(negedge clk);
    trigger = 1'b0;
  endtask

  function automatic int errors();
    return u_cardiac.errors + u_respiratory.errors;
  endfunction

  initial begin
    void'($value$plusargs("scale=%d", scale));

    // Heart beats of 1 s, the fastest and slowest, then a step from 1 s to
    // 0.4 s and back
    add(1.0, 16, 8, 1, 1);
    add(1.0, 8, 4);
    add(0.3, 0, 0);
    add(2.0, 1, 1);
    add(0.4, 16, 8, 4);
    add(1.0, 31, 15, 3);

    // Breaths from a restart, the first longer than the tick count can hold,
    // so the average starts at its top value. The last is again too long,
    // and the trigger moves the average toward the top.
    add(6.8, 16, 8, 1, 1);
    add(6.0, 16, 8);
    add(4.0, 17, 9);
    add(2.0, 12, 5);
    add(6.8, 16, 8);

    planned_cycles += 100;
    $display("phase bench: %0d intervals, %0d cycles planned", plan.size(), planned_cycles);

    fork
      begin
        #(10 * (planned_cycles + 1000));
        $display("BENCH FAIL: watchdog after %0d cycles", planned_cycles + 1000);
        $finish;
      end
    join_none

    foreach (plan[i]) begin
      if (plan[i].restart) restart(plan[i]);
      run_interval(plan[i], plan[i + 1 < plan.size() ? i + 1 : i], i % 2);
      $display("interval %2d: %8d ticks, counts %2d and %2d, avg %8d and %8d, %0d and %0d errors",
               i, plan[i].ticks, plan[i].cardiac, plan[i].resp, cardiac_average, resp_average,
               u_cardiac.errors, u_respiratory.errors);
    end
    repeat (10) @(negedge clk);

    // Verdict
    $display("cardiac: %0d cycles compared, %0d gate changes, %0d triggers, %0d saturated intervals",
             u_cardiac.cycles, u_cardiac.changes, u_cardiac.triggers, u_cardiac.saturated);
    $display("respiratory: %0d cycles compared, %0d gate changes, %0d triggers, %0d saturated intervals",
             u_respiratory.cycles, u_respiratory.changes, u_respiratory.triggers, u_respiratory.saturated);
    if (errors() != 0) begin
      $display("BENCH FAIL: %0d errors", errors());
    end else if (u_cardiac.triggers != plan.size() + restarts || u_respiratory.triggers != plan.size() + restarts) begin
      $display("BENCH FAIL: triggers taken differ from the %0d sent", plan.size() + restarts);
    end else if (scale == 1 && (u_cardiac.saturated != 2 || u_respiratory.saturated != 2)) begin
      $display("BENCH FAIL: the tick count saturated in other than two intervals");
    end else if (u_cardiac.changes < 100 || u_respiratory.changes < 50) begin
      $display("BENCH FAIL: too few gate changes");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
