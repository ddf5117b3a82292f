// Bin mapper of one lane, from crystal pair to bank, word and half.
// The first stage forms the view, the radial sum and the ring tests from
// the intake's head word, and the second applies the radial shift, checks
// the range and registers the result. Events are tagged with the open set
// when they are taken. An event taken outside a run is dropped at once, and
// a tagged event out of range leaves as a discard pulse of its set.
module shg_bin_mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        evt_valid,
  input  logic [30:0] evt_data,
  output logic        evt_take,
  input  logic        hold,
  input  logic        running,
  input  logic        open_set,
  input  logic [8:0]  view_base,
  input  logic [10:0] radial_offset,
  input  logic [1:0]  radial_shift,
  input  logic [2:0]  plane_shift,
  input  logic [5:0]  max_ring_diff,
  output logic        tag,
  output logic        map_valid,
  output logic [1:0]  map_bank,
  output logic [8:0]  map_addr,
  output logic        map_half,
  output logic        map_set,
  input  logic        map_ready,
  output logic        discard,
  output logic        discard_set,
  output logic        staged_discard
);

  // Event fields
  logic        delayed;
  logic [5:0]  ring_a;
  logic [8:0]  trans_a;
  logic [5:0]  ring_b;
  logic [8:0]  trans_b;

  assign delayed = evt_data[30];
  assign ring_a  = evt_data[29:24];
  assign trans_a = evt_data[23:15];
  assign ring_b  = evt_data[14:9];
  assign trans_b = evt_data[8:0];

  logic advance;

  assign advance  = !map_valid || map_ready;
  assign evt_take = evt_valid && !hold && advance;
  assign tag      = evt_take && running;

  // Stage 1: view, radial sum, ring difference and plane
  logic [8:0]         trans_mean;
  logic [8:0]         view;
  logic signed [11:0] radial_sum;
  logic signed [6:0]  ring_diff;
  logic [5:0]         ring_distance;
  logic               ring_ok;
  logic [6:0]         ring_sum;
  logic [6:0]         plane;

  assign trans_mean = 9'(({1'b0, trans_a} + {1'b0, trans_b}) >> 1);
  assign view       = trans_mean - view_base;
  assign radial_sum = $signed({3'b000, trans_a}) - $signed({3'b000, trans_b})
                    + $signed({radial_offset[10], radial_offset});

  assign ring_diff     = $signed({1'b0, ring_a}) - $signed({1'b0, ring_b});
  assign ring_distance = ring_diff[6] ? 6'(-ring_diff) : ring_diff[5:0];
  assign ring_ok       = ring_distance <= max_ring_diff;

  assign ring_sum = {1'b0, ring_a} + {1'b0, ring_b};
  assign plane    = ring_sum >> plane_shift;

  logic               s1_valid;
  logic               s1_set;
  logic               s1_delayed;
  logic [8:0]         s1_view;
  logic signed [11:0] s1_radial_sum;
  logic               s1_ring_ok;
  logic               s1_plane_ok;
  logic [1:0]         s1_plane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= tag;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_set        <= open_set;
      s1_delayed    <= delayed;
      s1_view       <= view;
      s1_radial_sum <= radial_sum;
      s1_ring_ok    <= ring_ok;
      s1_plane_ok   <= plane[6:2] == 5'd0;
      s1_plane      <= plane[1:0];
    end
  end

  // Stage 2: radial bin, range check, bank fold
  logic signed [11:0] radial;
  logic               in_range;

  assign radial   = s1_radial_sum >>> radial_shift;
  assign in_range = s1_view[8:4] == 5'd0
                 && radial[11:5] == 7'd0
                 && s1_ring_ok
                 && s1_plane_ok;

  logic s2_valid;
  logic s2_in_range;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid    <= 1'b0;
      s2_in_range <= 1'b0;
    end else if (advance) begin
      s2_valid    <= s1_valid;
      s2_in_range <= in_range;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      map_bank <= radial[1:0] ^ s1_view[1:0];
      map_addr <= {s1_plane, s1_view[3:0], radial[4:2]};
      map_half <= s1_delayed;
      map_set  <= s1_set;
    end
  end

  // An out-of-range event never stalls the stage, so discard lasts one cycle.
  assign map_valid   = s2_valid && s2_in_range;
  assign discard     = s2_valid && !s2_in_range;
  assign discard_set = map_set;

  // A counter read on lane 0 counts the discard still in stage 1
  assign staged_discard = s1_valid && !in_range;

endmodule
