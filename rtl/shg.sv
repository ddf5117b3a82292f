// Sinogram histogrammer of one sector: four event lanes into eight macros
module shg #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] lane0_data,
  input  logic        lane0_valid,
  output logic        lane0_ready,
  input  logic [31:0] lane1_data,
  input  logic        lane1_valid,
  output logic        lane1_ready,
  input  logic [31:0] lane2_data,
  input  logic        lane2_valid,
  output logic        lane2_ready,
  input  logic [31:0] lane3_data,
  input  logic        lane3_valid,
  output logic        lane3_ready,
  output logic [31:0] readout_data,
  output logic        readout_valid,
  output logic        readout_last,
  input  logic        readout_ready,
  input  logic        cardiac_trigger,
  input  logic        respiratory_trigger,
  input  logic        timebase_clk,
  input  logic        timebase_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched in the flow
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  logic rst_sync_n;

  // Lanes
  logic [3:0][31:0] lane_data;
  logic [3:0]       lane_valid;
  logic [3:0]       lane_ready;
  logic [3:0]       evt_valid;
  logic [3:0][30:0] evt_data;
  logic [3:0]       evt_take;
  logic [3:0]       tag;
  logic [3:0]       map_valid;
  logic [3:0][1:0]  map_bank;
  logic [3:0][8:0]  map_addr;
  logic [3:0]       map_half;
  logic [3:0]       map_set;
  logic [3:0]       map_ready;
  logic [3:0]       discard;
  logic [3:0]       discard_set;

  // Kept as a net of its own, since the metal-only revision's same-index
  // rule drives it from spare cells
  (* keep *) logic  lane0_staged_discard;
  logic [3:0]       stray;
  /* verilator lint_off UNUSEDSIGNAL */
  // Only lane 0 carries configuration
  logic [3:1]       spare_cfg_valid;
  logic [3:1][31:0] spare_cfg_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Configuration
  logic        cfg_valid;
  logic [31:0] cfg_data;
  logic        cfg_take;
  logic        start;
  logic        stop;
  logic [8:0]  view_base;
  logic [10:0] radial_offset;
  logic [1:0]  radial_shift;
  logic [2:0]  plane_shift;
  logic [5:0]  max_ring_diff;
  logic [4:0]  cardiac_gates;
  logic [3:0]  resp_gates;
  logic [5:0]  frame_count;
  logic [15:0] frame_unit;
  logic [4:0]  frame_index;
  logic [23:0] frame_length;
  logic [2:0]  accept_count;
  logic [3:0]  reject_count;
  logic        reply_valid;
  logic [31:0] reply_word0;
  logic [31:0] reply_word1;
  logic        reply_take;

  // Time base and selector
  logic [31:0] count_gray;
  logic        running_flag;
  logic        tick;
  logic        tb_running;
  logic        tb_restart;
  logic [25:0] rr_average;
  logic [11:0] label;
  logic        end_of_table;

  // Sets
  logic        running;
  logic        open_set;
  logic        hold;
  logic        accept_enable;
  logic        clearing;
  logic [8:0]  clear_addr;
  logic        both_free;
  logic        flip_pending;
  logic        stream_request;
  logic        stream_accept;
  logic        stream_done;
  logic        stream_set;
  logic [11:0] stream_label;
  logic        stream_end_of_run;
  logic [31:0] stream_saturated;

  // Banks
  logic [3:0]            inc_valid;
  logic [3:0][8:0]       inc_addr;
  logic [3:0]            inc_half;
  logic [3:0]            inc_set;
  logic [3:0]            write_done;
  logic [3:0]            write_set;
  logic [3:0]            saturated;
  logic [3:0][1:0]       bank_read;
  logic [8:0]            bank_read_addr;
  logic [3:0][1:0]       bank_clear;
  logic [8:0]            bank_clear_addr;
  logic [3:0][1:0]       macro_read;
  logic [3:0][1:0][8:0]  macro_read_addr;
  logic [3:0][1:0][31:0] macro_read_data;
  logic [3:0][1:0]       macro_write;
  logic [3:0][1:0][8:0]  macro_write_addr;
  logic [3:0][1:0][31:0] macro_write_data;
  logic [1:0][3:0][31:0] bank_data;

  assign scan_out = '0;

  shg_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Lane ports
  assign lane_data   = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_valid  = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane0_ready = lane_ready[0];
  assign lane1_ready = lane_ready[1];
  assign lane2_ready = lane_ready[2];
  assign lane3_ready = lane_ready[3];

  shg_intake #(
    .CONFIG_LANE (1'b1)
  ) u_intake0 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .lane_data     (lane_data[0]),
    .lane_valid    (lane_valid[0]),
    .lane_ready    (lane_ready[0]),
    .accept_enable (accept_enable),
    .hold          (hold),
    .evt_valid     (evt_valid[0]),
    .evt_data      (evt_data[0]),
    .evt_take      (evt_take[0]),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .cfg_take      (cfg_take),
    .stray         (stray[0])
  );

  shg_intake #(
    .CONFIG_LANE (1'b0)
  ) u_intake1 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .lane_data     (lane_data[1]),
    .lane_valid    (lane_valid[1]),
    .lane_ready    (lane_ready[1]),
    .accept_enable (accept_enable),
    .hold          (hold),
    .evt_valid     (evt_valid[1]),
    .evt_data      (evt_data[1]),
    .evt_take      (evt_take[1]),
    .cfg_valid     (spare_cfg_valid[1]),
    .cfg_data      (spare_cfg_data[1]),
    .cfg_take      (1'b0),
    .stray         (stray[1])
  );

  shg_intake #(
    .CONFIG_LANE (1'b0)
  ) u_intake2 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .lane_data     (lane_data[2]),
    .lane_valid    (lane_valid[2]),
    .lane_ready    (lane_ready[2]),
    .accept_enable (accept_enable),
    .hold          (hold),
    .evt_valid     (evt_valid[2]),
    .evt_data      (evt_data[2]),
    .evt_take      (evt_take[2]),
    .cfg_valid     (spare_cfg_valid[2]),
    .cfg_data      (spare_cfg_data[2]),
    .cfg_take      (1'b0),
    .stray         (stray[2])
  );

  shg_intake #(
    .CONFIG_LANE (1'b0)
  ) u_intake3 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .lane_data     (lane_data[3]),
    .lane_valid    (lane_valid[3]),
    .lane_ready    (lane_ready[3]),
    .accept_enable (accept_enable),
    .hold          (hold),
    .evt_valid     (evt_valid[3]),
    .evt_data      (evt_data[3]),
    .evt_take      (evt_take[3]),
    .cfg_valid     (spare_cfg_valid[3]),
    .cfg_data      (spare_cfg_data[3]),
    .cfg_take      (1'b0),
    .stray         (stray[3])
  );

  shg_bin_mapper u_mapper0 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .evt_valid      (evt_valid[0]),
    .evt_data       (evt_data[0]),
    .evt_take       (evt_take[0]),
    .hold           (hold),
    .running        (running),
    .open_set       (open_set),
    .view_base      (view_base),
    .radial_offset  (radial_offset),
    .radial_shift   (radial_shift),
    .plane_shift    (plane_shift),
    .max_ring_diff  (max_ring_diff),
    .tag            (tag[0]),
    .map_valid      (map_valid[0]),
    .map_bank       (map_bank[0]),
    .map_addr       (map_addr[0]),
    .map_half       (map_half[0]),
    .map_set        (map_set[0]),
    .map_ready      (map_ready[0]),
    .discard        (discard[0]),
    .discard_set    (discard_set[0]),
    .staged_discard (lane0_staged_discard)
  );

  // Only lane 0 carries configuration, so only its staged discard is read
  /* verilator lint_off PINCONNECTEMPTY */
  shg_bin_mapper u_mapper1 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .evt_valid      (evt_valid[1]),
    .evt_data       (evt_data[1]),
    .evt_take       (evt_take[1]),
    .hold           (hold),
    .running        (running),
    .open_set       (open_set),
    .view_base      (view_base),
    .radial_offset  (radial_offset),
    .radial_shift   (radial_shift),
    .plane_shift    (plane_shift),
    .max_ring_diff  (max_ring_diff),
    .tag            (tag[1]),
    .map_valid      (map_valid[1]),
    .map_bank       (map_bank[1]),
    .map_addr       (map_addr[1]),
    .map_half       (map_half[1]),
    .map_set        (map_set[1]),
    .map_ready      (map_ready[1]),
    .discard        (discard[1]),
    .discard_set    (discard_set[1]),
    .staged_discard ()
  );

  shg_bin_mapper u_mapper2 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .evt_valid      (evt_valid[2]),
    .evt_data       (evt_data[2]),
    .evt_take       (evt_take[2]),
    .hold           (hold),
    .running        (running),
    .open_set       (open_set),
    .view_base      (view_base),
    .radial_offset  (radial_offset),
    .radial_shift   (radial_shift),
    .plane_shift    (plane_shift),
    .max_ring_diff  (max_ring_diff),
    .tag            (tag[2]),
    .map_valid      (map_valid[2]),
    .map_bank       (map_bank[2]),
    .map_addr       (map_addr[2]),
    .map_half       (map_half[2]),
    .map_set        (map_set[2]),
    .map_ready      (map_ready[2]),
    .discard        (discard[2]),
    .discard_set    (discard_set[2]),
    .staged_discard ()
  );

  shg_bin_mapper u_mapper3 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .evt_valid      (evt_valid[3]),
    .evt_data       (evt_data[3]),
    .evt_take       (evt_take[3]),
    .hold           (hold),
    .running        (running),
    .open_set       (open_set),
    .view_base      (view_base),
    .radial_offset  (radial_offset),
    .radial_shift   (radial_shift),
    .plane_shift    (plane_shift),
    .max_ring_diff  (max_ring_diff),
    .tag            (tag[3]),
    .map_valid      (map_valid[3]),
    .map_bank       (map_bank[3]),
    .map_addr       (map_addr[3]),
    .map_half       (map_half[3]),
    .map_set        (map_set[3]),
    .map_ready      (map_ready[3]),
    .discard        (discard[3]),
    .discard_set    (discard_set[3]),
    .staged_discard ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Configuration and replies
  shg_config u_config (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_data       (cfg_data),
    .cfg_take       (cfg_take),
    .running        (running),
    .both_free      (both_free),
    .start          (start),
    .stop           (stop),
    .view_base      (view_base),
    .radial_offset  (radial_offset),
    .radial_shift   (radial_shift),
    .plane_shift    (plane_shift),
    .max_ring_diff  (max_ring_diff),
    .cardiac_gates  (cardiac_gates),
    .resp_gates     (resp_gates),
    .frame_count    (frame_count),
    .frame_unit     (frame_unit),
    .frame_index    (frame_index),
    .frame_length   (frame_length),
    .accept_count   (accept_count),
    .reject_count   (reject_count),
    .staged_discard (lane0_staged_discard),
    .tb_restart     (tb_restart),
    .tb_running     (tb_running),
    .rr_average     (rr_average),
    .flip_pending   (flip_pending),
    .clearing       (clearing),
    .reply_valid    (reply_valid),
    .reply_word0    (reply_word0),
    .reply_word1    (reply_word1),
    .reply_take     (reply_take)
  );

  // Time base
  shg_timebase u_timebase (
    .timebase_clk   (timebase_clk),
    .timebase_rst_n (timebase_rst_n),
    .test_mode      (test_mode),
    .count_gray     (count_gray),
    .running_flag   (running_flag)
  );

  shg_timebase_rx u_timebase_rx (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .count_gray   (count_gray),
    .running_flag (running_flag),
    .tick         (tick),
    .tb_running   (tb_running),
    .restart      (tb_restart)
  );

  // Gates and frames
  shg_gate_frame u_gate_frame (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .cardiac_trigger     (cardiac_trigger),
    .respiratory_trigger (respiratory_trigger),
    .tick                (tick),
    .running             (running),
    .start               (start),
    .cardiac_gates       (cardiac_gates),
    .resp_gates          (resp_gates),
    .frame_count         (frame_count),
    .frame_unit          (frame_unit),
    .frame_index         (frame_index),
    .frame_length        (frame_length),
    .label               (label),
    .end_of_table        (end_of_table),
    .rr_average          (rr_average)
  );

  // Sets
  shg_set_manager u_set_manager (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .start             (start),
    .stop              (stop),
    .end_of_table      (end_of_table),
    .label             (label),
    .tag               (tag),
    .discard           (discard),
    .discard_set       (discard_set),
    .stray             (stray),
    .write_done        (write_done),
    .write_set         (write_set),
    .saturated         (saturated),
    .stream_accept     (stream_accept),
    .stream_done       (stream_done),
    .running           (running),
    .open_set          (open_set),
    .hold              (hold),
    .accept_enable     (accept_enable),
    .clearing          (clearing),
    .clear_addr        (clear_addr),
    .both_free         (both_free),
    .flip_pending      (flip_pending),
    .accept_count      (accept_count),
    .reject_count      (reject_count),
    .stream_request    (stream_request),
    .stream_set        (stream_set),
    .stream_label      (stream_label),
    .stream_end_of_run (stream_end_of_run),
    .stream_saturated  (stream_saturated)
  );

  // Lanes to banks
  shg_bank_router #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank_router (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .push_valid (map_valid),
    .push_bank  (map_bank),
    .push_addr  (map_addr),
    .push_half  (map_half),
    .push_set   (map_set),
    .push_ready (map_ready),
    .inc_valid  (inc_valid),
    .inc_addr   (inc_addr),
    .inc_half   (inc_half),
    .inc_set    (inc_set)
  );

  shg_increment u_increment0 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .inc_valid         (inc_valid[0]),
    .inc_addr          (inc_addr[0]),
    .inc_half          (inc_half[0]),
    .inc_set           (inc_set[0]),
    .stream_read       (bank_read[0]),
    .stream_read_addr  (bank_read_addr),
    .stream_clear      (bank_clear[0]),
    .stream_clear_addr (bank_clear_addr),
    .macro_read        (macro_read[0]),
    .macro_read_addr   (macro_read_addr[0]),
    .macro_read_data   (macro_read_data[0]),
    .macro_write       (macro_write[0]),
    .macro_write_addr  (macro_write_addr[0]),
    .macro_write_data  (macro_write_data[0]),
    .write_done        (write_done[0]),
    .write_set         (write_set[0]),
    .saturated         (saturated[0])
  );

  shg_increment u_increment1 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .inc_valid         (inc_valid[1]),
    .inc_addr          (inc_addr[1]),
    .inc_half          (inc_half[1]),
    .inc_set           (inc_set[1]),
    .stream_read       (bank_read[1]),
    .stream_read_addr  (bank_read_addr),
    .stream_clear      (bank_clear[1]),
    .stream_clear_addr (bank_clear_addr),
    .macro_read        (macro_read[1]),
    .macro_read_addr   (macro_read_addr[1]),
    .macro_read_data   (macro_read_data[1]),
    .macro_write       (macro_write[1]),
    .macro_write_addr  (macro_write_addr[1]),
    .macro_write_data  (macro_write_data[1]),
    .write_done        (write_done[1]),
    .write_set         (write_set[1]),
    .saturated         (saturated[1])
  );

  shg_increment u_increment2 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .inc_valid         (inc_valid[2]),
    .inc_addr          (inc_addr[2]),
    .inc_half          (inc_half[2]),
    .inc_set           (inc_set[2]),
    .stream_read       (bank_read[2]),
    .stream_read_addr  (bank_read_addr),
    .stream_clear      (bank_clear[2]),
    .stream_clear_addr (bank_clear_addr),
    .macro_read        (macro_read[2]),
    .macro_read_addr   (macro_read_addr[2]),
    .macro_read_data   (macro_read_data[2]),
    .macro_write       (macro_write[2]),
    .macro_write_addr  (macro_write_addr[2]),
    .macro_write_data  (macro_write_data[2]),
    .write_done        (write_done[2]),
    .write_set         (write_set[2]),
    .saturated         (saturated[2])
  );

  shg_increment u_increment3 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .inc_valid         (inc_valid[3]),
    .inc_addr          (inc_addr[3]),
    .inc_half          (inc_half[3]),
    .inc_set           (inc_set[3]),
    .stream_read       (bank_read[3]),
    .stream_read_addr  (bank_read_addr),
    .stream_clear      (bank_clear[3]),
    .stream_clear_addr (bank_clear_addr),
    .macro_read        (macro_read[3]),
    .macro_read_addr   (macro_read_addr[3]),
    .macro_read_data   (macro_read_data[3]),
    .macro_write       (macro_write[3]),
    .macro_write_addr  (macro_write_addr[3]),
    .macro_write_data  (macro_write_data[3]),
    .write_done        (write_done[3]),
    .write_set         (write_set[3]),
    .saturated         (saturated[3])
  );

  // Readout
  shg_streamer u_streamer (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .start             (start),
    .stream_request    (stream_request),
    .stream_accept     (stream_accept),
    .stream_done       (stream_done),
    .stream_set        (stream_set),
    .stream_label      (stream_label),
    .stream_end_of_run (stream_end_of_run),
    .stream_saturated  (stream_saturated),
    .reply_valid       (reply_valid),
    .reply_word0       (reply_word0),
    .reply_word1       (reply_word1),
    .reply_take        (reply_take),
    .clearing          (clearing),
    .clear_addr        (clear_addr),
    .bank_read         (bank_read),
    .bank_read_addr    (bank_read_addr),
    .bank_clear        (bank_clear),
    .bank_clear_addr   (bank_clear_addr),
    .bank_data         (bank_data),
    .readout_data      (readout_data),
    .readout_valid     (readout_valid),
    .readout_last      (readout_last),
    .readout_ready     (readout_ready)
  );

  // Macros, set 0 then set 1

  shg_sram u_set0_bank0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (macro_write[0][0]),
    .write_addr   (macro_write_addr[0][0]),
    .write_data   (macro_write_data[0][0]),
    .read_enable  (macro_read[0][0]),
    .read_addr    (macro_read_addr[0][0]),
    .read_data    (macro_read_data[0][0])
  );

  shg_sram u_set0_bank1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (macro_write[1][0]),
    .write_addr   (macro_write_addr[1][0]),
    .write_data   (macro_write_data[1][0]),
    .read_enable  (macro_read[1][0]),
    .read_addr    (macro_read_addr[1][0]),
    .read_data    (macro_read_data[1][0])
  );

  shg_sram u_set0_bank2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (macro_write[2][0]),
    .write_addr   (macro_write_addr[2][0]),
    .write_data   (macro_write_data[2][0]),
    .read_enable  (macro_read[2][0]),
    .read_addr    (macro_read_addr[2][0]),
    .read_data    (macro_read_data[2][0])
  );

  shg_sram u_set0_bank3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (macro_write[3][0]),
    .write_addr   (macro_write_addr[3][0]),
    .write_data   (macro_write_data[3][0]),
    .read_enable  (macro_read[3][0]),
    .read_addr    (macro_read_addr[3][0]),
    .read_data    (macro_read_data[3][0])
  );

  shg_sram u_set1_bank0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (macro_write[0][1]),
    .write_addr   (macro_write_addr[0][1]),
    .write_data   (macro_write_data[0][1]),
    .read_enable  (macro_read[0][1]),
    .read_addr    (macro_read_addr[0][1]),
    .read_data    (macro_read_data[0][1])
  );

  shg_sram u_set1_bank1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (macro_write[1][1]),
    .write_addr   (macro_write_addr[1][1]),
    .write_data   (macro_write_data[1][1]),
    .read_enable  (macro_read[1][1]),
    .read_addr    (macro_read_addr[1][1]),
    .read_data    (macro_read_data[1][1])
  );

  shg_sram u_set1_bank2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (macro_write[2][1]),
    .write_addr   (macro_write_addr[2][1]),
    .write_data   (macro_write_data[2][1]),
    .read_enable  (macro_read[2][1]),
    .read_addr    (macro_read_addr[2][1]),
    .read_data    (macro_read_data[2][1])
  );

  shg_sram u_set1_bank3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (macro_write[3][1]),
    .write_addr   (macro_write_addr[3][1]),
    .write_data   (macro_write_data[3][1]),
    .read_enable  (macro_read[3][1]),
    .read_addr    (macro_read_addr[3][1]),
    .read_data    (macro_read_data[3][1])
  );

  // Read data for the streamer, by set and bank

  assign bank_data[0][0] = macro_read_data[0][0];
  assign bank_data[0][1] = macro_read_data[1][0];
  assign bank_data[0][2] = macro_read_data[2][0];
  assign bank_data[0][3] = macro_read_data[3][0];
  assign bank_data[1][0] = macro_read_data[0][1];
  assign bank_data[1][1] = macro_read_data[1][1];
  assign bank_data[1][2] = macro_read_data[2][1];
  assign bank_data[1][3] = macro_read_data[3][1];

endmodule
