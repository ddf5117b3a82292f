// Lane intake with a two-entry skid buffer at the port.
// Words are registered straight from the pins, and lane_ready comes from a
// flop that stays high while at most one entry is held, so the lane runs at
// full rate. The head word goes to the mapper if it is an event, to the
// configuration decoder on lane 0, and is dropped as stray on lanes 1 to 3.
module shg_intake #(
  parameter bit CONFIG_LANE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] lane_data,
  input  logic        lane_valid,
  output logic        lane_ready,
  input  logic        accept_enable,
  input  logic        hold,
  output logic        evt_valid,
  output logic [30:0] evt_data,
  input  logic        evt_take,
  output logic        cfg_valid,
  output logic [31:0] cfg_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // Tied off on lanes 1 to 3
  input  logic        cfg_take,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        stray
);

  logic        head_valid;
  logic [31:0] head_data;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        ready_q;

  logic        head_is_config;
  logic        push;
  logic        pop;
  logic        head_valid_next;
  logic        skid_valid_next;

  // Head routing
  assign head_is_config = head_data[31];

  assign evt_valid = head_valid && !head_is_config && !hold;
  assign evt_data  = head_data[30:0];

  if (CONFIG_LANE) begin : g_config
    assign cfg_valid = head_valid && head_is_config && !hold;
    assign cfg_data  = head_data;
    assign stray     = 1'b0;
    assign pop       = (evt_valid && evt_take) || (cfg_valid && cfg_take);
  end else begin : g_event_only
    assign cfg_valid = 1'b0;
    assign cfg_data  = '0;
    assign stray     = head_valid && head_is_config && !hold;
    assign pop       = (evt_valid && evt_take) || stray;
  end

  // Buffer occupancy
  assign push = lane_valid && ready_q;

  always_comb begin
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;
    if (skid_valid) begin
      if (pop) begin
        skid_valid_next = 1'b0;
      end
    end else if (head_valid) begin
      if (push && !pop) begin
        skid_valid_next = 1'b1;
      end else if (!push && pop) begin
        head_valid_next = 1'b0;
      end
    end else begin
      head_valid_next = push;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      ready_q    <= accept_enable && !(head_valid_next && skid_valid_next);
    end
  end

  // Payload
  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (pop) begin
        head_data <= skid_data;
      end
    end else if (!head_valid || pop) begin
      head_data <= lane_data;
    end
    if (push && head_valid && !pop) begin
      skid_data <= lane_data;
    end
  end

  assign lane_ready = ready_q;

endmodule
