// Configuration packet decoder, register map and reply queue.
// A command word is kept until its data word arrives, and the data word
// completes the packet in the cycle it is taken. A write or start that
// finds acquisition stopped waits, with lane 0 behind it, until both sets
// are free. The writable registers and the frame table sit behind clock
// gates that open only on a write, and every packet queues one reply.
module shg_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  // Bits 27:24 are zero in a command word and above every register's width
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_take,
  input  logic        running,
  input  logic        both_free,
  output logic        start,
  output logic        stop,
  output logic [8:0]  view_base,
  output logic [10:0] radial_offset,
  output logic [1:0]  radial_shift,
  output logic [2:0]  plane_shift,
  output logic [5:0]  max_ring_diff,
  output logic [4:0]  cardiac_gates,
  output logic [3:0]  resp_gates,
  output logic [5:0]  frame_count,
  output logic [15:0] frame_unit,
  input  logic [4:0]  frame_index,
  output logic [23:0] frame_length,
  input  logic [2:0]  accept_count,
  input  logic [3:0]  reject_count,
  input  logic        staged_discard,
  input  logic        tb_restart,
  input  logic        tb_running,
  input  logic [25:0] rr_average,
  input  logic        flip_pending,
  input  logic        clearing,
  output logic        reply_valid,
  output logic [31:0] reply_word0,
  output logic [31:0] reply_word1,
  input  logic        reply_take
);

  localparam logic [1:0] OpRead  = 2'd0;
  localparam logic [1:0] OpWrite = 2'd1;
  localparam logic [1:0] OpStart = 2'd2;
  localparam logic [1:0] OpStop  = 2'd3;

  localparam logic [1:0] StatusDone    = 2'd0;
  localparam logic [1:0] StatusRunning = 2'd1;
  localparam logic [1:0] StatusAddress = 2'd2;
  localparam logic [1:0] StatusState   = 2'd3;

  localparam logic [7:0] AddrStatus       = 8'h00;
  localparam logic [7:0] AddrCardiacGates = 8'h01;
  localparam logic [7:0] AddrRespGates    = 8'h02;
  localparam logic [7:0] AddrViewBase     = 8'h03;
  localparam logic [7:0] AddrRadialOffset = 8'h04;
  localparam logic [7:0] AddrRadialShift  = 8'h05;
  localparam logic [7:0] AddrPlaneShift   = 8'h06;
  localparam logic [7:0] AddrMaxRingDiff  = 8'h07;
  localparam logic [7:0] AddrFrameCount   = 8'h08;
  localparam logic [7:0] AddrFrameUnit    = 8'h09;
  localparam logic [7:0] AddrRejected     = 8'h10;
  localparam logic [7:0] AddrAccepted     = 8'h11;
  localparam logic [7:0] AddrTbRestarts   = 8'h12;
  localparam logic [7:0] AddrRrAverage    = 8'h13;

  // Held command word
  logic       command_valid;
  logic [1:0] command_op;
  logic [7:0] command_addr;
  logic [7:0] command_tag;

  // Reply queue
  logic [1:0]  reply_count;
  logic        queue_full;

  assign queue_full = reply_count == 2'd2;

  // Word decode
  logic is_command;
  logic is_data;
  logic packet_data;
  logic must_wait;

  assign is_command  = cfg_valid && cfg_data[31:30] == 2'b10;
  assign is_data     = cfg_valid && cfg_data[31:30] == 2'b11;
  assign packet_data = is_data && command_valid;

  // Writes and starts while stopped wait until no increment is in flight.
  assign must_wait = !running && !both_free
                  && (command_op == OpWrite || command_op == OpStart);

  assign cfg_take = cfg_valid && !queue_full && !(packet_data && must_wait);

  logic take_command;
  logic take_packet;
  logic stray_data;
  logic replaced_command;

  assign take_command     = cfg_take && is_command;
  assign take_packet      = cfg_take && packet_data;
  assign stray_data       = cfg_take && is_data && !command_valid;
  assign replaced_command = take_command && command_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_op    <= '0;
      command_addr  <= '0;
      command_tag   <= '0;
    end else if (take_command) begin
      command_valid <= 1'b1;
      command_op    <= cfg_data[29:28];
      command_addr  <= cfg_data[15:8];
      command_tag   <= cfg_data[7:0];
    end else if (take_packet) begin
      command_valid <= 1'b0;
    end
  end

  // Address classes
  logic addr_register;
  logic addr_table;
  logic addr_counter;
  logic addr_writable;
  logic addr_readable;

  assign addr_register = command_addr >= AddrCardiacGates && command_addr <= AddrFrameUnit;
  assign addr_table    = command_addr[7:5] == 3'b001;
  assign addr_counter  = command_addr >= AddrRejected && command_addr <= AddrRrAverage;
  assign addr_writable = addr_register || addr_table;
  assign addr_readable = addr_writable || addr_counter || command_addr == AddrStatus;

  // Packet outcome
  logic [1:0] status;
  logic       write_strobe;

  always_comb begin
    status = StatusDone;
    case (command_op)
      OpRead: begin
        if (!addr_readable) begin
          status = StatusAddress;
        end
      end
      OpWrite: begin
        if (running) begin
          status = StatusRunning;
        end else if (!addr_writable) begin
          status = StatusAddress;
        end
      end
      OpStart: begin
        if (running) begin
          status = StatusState;
        end
      end
      default: begin
        if (!running) begin
          status = StatusState;
        end
      end
    endcase
  end

  assign write_strobe = take_packet && command_op == OpWrite && status == StatusDone;

  assign start = take_packet && command_op == OpStart && status == StatusDone;
  assign stop  = take_packet && command_op == OpStop && status == StatusDone;

  // Register write, one cycle after the take. The gate enables then come
  // from flops only, and the command address still holds in that cycle.
  logic        write_pending;
  logic [23:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_strobe;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= cfg_data[23:0];
  end

  // The gates are open in reset, so a simulation that starts with the
  // reset already low still resets these flops at a clock edge.
  logic in_reset;

  assign in_reset = !rst_n;

  // Mapping and frame registers
  logic registers_clk;

  shg_clock_gate u_registers_gate (
    .clk       (clk),
    .enable    (in_reset || (write_pending && addr_register)),
    .scan_en   (scan_en),
    .gated_clk (registers_clk)
  );

  always_ff @(posedge registers_clk or negedge rst_n) begin
    if (!rst_n) begin
      cardiac_gates <= 5'd8;
      resp_gates    <= 4'd1;
      view_base     <= 9'd0;
      radial_offset <= 11'd16;
      radial_shift  <= 2'd0;
      plane_shift   <= 3'd5;
      max_ring_diff <= 6'd63;
      frame_count   <= 6'd1;
      frame_unit    <= 16'd9999;
    end else begin
      if (command_addr == AddrCardiacGates) begin
        cardiac_gates <= write_data[4:0];
      end
      if (command_addr == AddrRespGates) begin
        resp_gates <= write_data[3:0];
      end
      if (command_addr == AddrViewBase) begin
        view_base <= write_data[8:0];
      end
      if (command_addr == AddrRadialOffset) begin
        radial_offset <= write_data[10:0];
      end
      if (command_addr == AddrRadialShift) begin
        radial_shift <= write_data[1:0];
      end
      if (command_addr == AddrPlaneShift) begin
        plane_shift <= write_data[2:0];
      end
      if (command_addr == AddrMaxRingDiff) begin
        max_ring_diff <= write_data[5:0];
      end
      if (command_addr == AddrFrameCount) begin
        frame_count <= write_data[5:0];
      end
      if (command_addr == AddrFrameUnit) begin
        frame_unit <= write_data[15:0];
      end
    end
  end

  // Frame table, one gated clock per entry
  logic [23:0] frame_table [32];

  for (genvar entry = 0; entry < 32; entry++) begin : g_frame_table
    logic entry_clk;

    shg_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (in_reset || (write_pending && addr_table && command_addr[4:0] == 5'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [23:0] length;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        length <= '0;
      end else begin
        length <= write_data;
      end
    end

    assign frame_table[entry] = length;
  end

  assign frame_length = frame_table[frame_index];

  // Saturating counters, taking this cycle's counts one cycle later
  logic [2:0]  accept_delta;
  logic [4:0]  reject_delta;
  logic        restart_delta;
  logic [29:0] accepted;
  logic [29:0] rejected;
  logic [15:0] tb_restarts;
  logic [30:0] accepted_sum;
  logic [30:0] rejected_sum;

  assign accepted_sum = {1'b0, accepted} + 31'(accept_delta);
  assign rejected_sum = {1'b0, rejected} + 31'(reject_delta);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_delta  <= '0;
      reject_delta  <= '0;
      restart_delta <= 1'b0;
      accepted      <= '0;
      rejected      <= '0;
      tb_restarts   <= '0;
    end else begin
      accept_delta  <= accept_count;
      reject_delta  <= 5'(reject_count) + 5'(stray_data) + 5'(replaced_command);
      restart_delta <= tb_restart;
      if (start) begin
        accepted    <= '0;
        rejected    <= '0;
        tb_restarts <= '0;
      end else begin
        accepted    <= accepted_sum[29:0] | {30{accepted_sum[30]}};
        rejected    <= rejected_sum[29:0] | {30{rejected_sum[30]}};
        tb_restarts <= tb_restarts + 16'(restart_delta && tb_restarts != '1);
      end
    end
  end

  // Counters as a read sees them: the counts not yet added, and on REJECTED
  // also this cycle's discards and lane 0's discard still in the mapper, so
  // that a read counts every lane 0 word ahead of it. The staged discard
  // arrives late in the metal-only revision, through its same-index gates,
  // so it only selects between two finished sums.
  logic [30:0] rejected_seen;
  logic [30:0] rejected_staged;
  logic [29:0] accepted_read;
  logic [29:0] rejected_read;

  assign rejected_seen   = rejected_sum + 31'(reject_count);
  assign rejected_staged = rejected_seen + 31'd1;
  assign accepted_read   = accepted_sum[29:0] | {30{accepted_sum[30]}};
  assign rejected_read   = staged_discard ? rejected_staged[29:0] | {30{rejected_staged[30]}}
                                          : rejected_seen[29:0] | {30{rejected_seen[30]}};

  // Register read
  logic [29:0] read_value;

  always_comb begin
    read_value = '0;
    if (addr_table) begin
      read_value = 30'(frame_table[command_addr[4:0]]);
    end else begin
      case (command_addr)
        AddrStatus:       read_value = 30'({clearing, flip_pending, tb_running, running});
        AddrCardiacGates: read_value = 30'(cardiac_gates);
        AddrRespGates:    read_value = 30'(resp_gates);
        AddrViewBase:     read_value = 30'(view_base);
        AddrRadialOffset: read_value = 30'(radial_offset);
        AddrRadialShift:  read_value = 30'(radial_shift);
        AddrPlaneShift:   read_value = 30'(plane_shift);
        AddrMaxRingDiff:  read_value = 30'(max_ring_diff);
        AddrFrameCount:   read_value = 30'(frame_count);
        AddrFrameUnit:    read_value = 30'(frame_unit);
        AddrRejected:     read_value = rejected_read;
        AddrAccepted:     read_value = accepted_read;
        AddrTbRestarts:   read_value = 30'(tb_restarts);
        AddrRrAverage:    read_value = 30'(rr_average);
        default:          read_value = '0;
      endcase
    end
  end

  // Value written, cut to the register's width
  logic [29:0] write_value;

  always_comb begin
    write_value = '0;
    if (addr_table) begin
      write_value = 30'(cfg_data[23:0]);
    end else begin
      case (command_addr)
        AddrCardiacGates: write_value = 30'(cfg_data[4:0]);
        AddrRespGates:    write_value = 30'(cfg_data[3:0]);
        AddrViewBase:     write_value = 30'(cfg_data[8:0]);
        AddrRadialOffset: write_value = 30'(cfg_data[10:0]);
        AddrRadialShift:  write_value = 30'(cfg_data[1:0]);
        AddrPlaneShift:   write_value = 30'(cfg_data[2:0]);
        AddrMaxRingDiff:  write_value = 30'(cfg_data[5:0]);
        AddrFrameCount:   write_value = 30'(cfg_data[5:0]);
        AddrFrameUnit:    write_value = 30'(cfg_data[15:0]);
        default:          write_value = '0;
      endcase
    end
  end

  // Reply of this packet
  logic [49:0] reply_new;
  logic [29:0] reply_value;

  always_comb begin
    reply_value = '0;
    if (command_op == OpRead) begin
      reply_value = read_value;
    end else if (command_op == OpWrite) begin
      reply_value = write_strobe ? write_value : read_value;
    end
  end

  assign reply_new = {status, command_op, command_addr, command_tag, reply_value};

  // Reply queue of two, head first
  logic [49:0] reply_head;
  logic [49:0] reply_next;
  logic        reply_pop;

  assign reply_pop = reply_take && reply_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_count <= '0;
    end else begin
      reply_count <= reply_count + 2'(take_packet) - 2'(reply_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (take_packet && (reply_count == 2'd0 || (reply_count == 2'd1 && reply_pop))) begin
      reply_head <= reply_new;
    end else if (reply_pop) begin
      reply_head <= reply_next;
    end
    if (take_packet && reply_count == 2'd1 && !reply_pop) begin
      reply_next <= reply_new;
    end
  end

  assign reply_valid = reply_count != 2'd0;
  assign reply_word0 = {8'hC5, 2'b00, reply_head[49:48], reply_head[47:46], 2'b00,
                        reply_head[45:38], reply_head[37:30]};
  assign reply_word1 = {2'b00, reply_head[29:0]};

endmodule
