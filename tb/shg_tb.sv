`timescale 1ns/1ps

module shg_tb;
  import shg_model_pkg::*;
  import shg_tb_pkg::*;

  // Cycles from a time-base edge or a trigger edge to the model, chosen so that
  // the model sees a tick, a trigger and a lane 0 word one edge before the RTL
  // acts on them. A tick takes two more synchronizer stages than a trigger.
  localparam int TICK_DELAY = 5;
  localparam int TRIGGER_DELAY = 3;
  localparam int WINDOW = 32;
  localparam int CLEAR_CYCLES = 512;

  // Ports
  logic clk;
  logic rst_n;
  logic [31:0] lane_data [4];
  logic [3:0] lane_valid;
  wire [3:0] lane_ready;
  wire [31:0] readout_data;
  wire readout_valid;
  wire readout_last;
  logic readout_ready;
  logic cardiac_trigger;
  logic respiratory_trigger;
  logic timebase_clk;
  logic timebase_rst_n;
  logic [8:0] scan_in;
  wire [8:0] scan_out;
  logic scan_en;
  logic test_mode;

  shg dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane0_data(lane_data[0]),
    .lane0_valid(lane_valid[0]),
    .lane0_ready(lane_ready[0]),
    .lane1_data(lane_data[1]),
    .lane1_valid(lane_valid[1]),
    .lane1_ready(lane_ready[1]),
    .lane2_data(lane_data[2]),
    .lane2_valid(lane_valid[2]),
    .lane2_ready(lane_ready[2]),
    .lane3_data(lane_data[3]),
    .lane3_valid(lane_valid[3]),
    .lane3_ready(lane_ready[3]),
    .readout_data(readout_data),
    .readout_valid(readout_valid),
    .readout_last(readout_last),
    .readout_ready(readout_ready),
    .cardiac_trigger(cardiac_trigger),
    .respiratory_trigger(respiratory_trigger),
    .timebase_clk(timebase_clk),
    .timebase_rst_n(timebase_rst_n),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Run settings
  string test_name;
  int unsigned seed;
  bit verbose;
  real period_ns;
  real timebase_half_ns;
  real timebase_phase_ns;
  longint watchdog_cycles;
  longint watchdog_from_cycle;
  realtime watchdog_from_ns;

  shg_model model;
  shg_random random;

  // Lane feeds
  class lane_feed;
    bit [31:0] words[$];
    int gaps[$];
    longint not_before[$];

    function void push(bit [31:0] word, int gap = 0, longint earliest = 0);
      words.push_back(word);
      gaps.push_back(gap);
      not_before.push_back(earliest);
    endfunction

    function void pop();
      void'(words.pop_front());
      void'(gaps.pop_front());
      void'(not_before.pop_front());
    endfunction

    function int size();
      return words.size();
    endfunction
  endclass

  lane_feed feeds[4];
  bit [3:0] flush_request;

  // State seen by every check
  longint cycle;
  int error_count;
  string first_error;
  bit reset_seen;
  int resets_seen;
  int reset_edges;
  longint release_cycle;
  bit [3:0] ready_after_clear;
  longint lane_taken[4];
  longint lane_stalled[4];

  // Frame packets kept for the probe measurement
  class frame_record;
    bit [31:0] words[$];
  endclass
  frame_record recent_frames[$];

  // Lane 0 handshake cycles while probing
  bit probing;
  longint probe_cycles[$];

  // Readout
  int readout_percent;
  bit readout_hold;
  int stall_at_word;
  bit [31:0] packet_words[$];
  bit packet_is_frame;
  bit previous_valid;
  bit previous_ready;
  bit [31:0] previous_data;
  bit previous_last;
  int frames_seen;
  int replies_seen;
  int replies_inside_frames;
  bit [31:0] reply_heads[$];
  int reply_frames[$];

  // Time base
  bit timebase_enable;
  bit [2:0] timebase_sync;
  longint timebase_edges;
  longint tick_due[$];
  longint trigger_due[$];
  bit trigger_kind[$];
  longint last_tick;
  longint streak_start;
  longint timebase_reset_cycle;
  longint next_trigger_edge[2];

  // Rate
  longint rate_from;
  longint rate_to;
  longint rate_events;

  // Stalls during a held flip
  int pending_seen;
  int pending_taken[4];

  // Expect the word presented at the first ready cycle after a core reset to be taken
  bit [3:0] first_take_armed;

  // Traffic stops at the next cycle when this is set
  bit traffic_stop;

  // Unknown control outputs after the first reset
  longint unknown_cycles;
  longint unknown_first;
  longint unknown_last;

  // Reports
  function automatic void fail(string text);
    error_count++;
    if (error_count == 1) first_error = text;
    if (error_count <= 20) $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  function automatic void collect_model_errors();
    while (model.errors.size() > 0) fail(model.errors.pop_front());
  endfunction

  // Clocks
  initial begin
    clk = 0;
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    timebase_clk = 0;
    #1;
    #(timebase_phase_ns);
    forever begin
      #(timebase_half_ns);
      if (timebase_enable) timebase_clk = ~timebase_clk;
    end
  end

  // Time-base domain as the bench sees it, to know which edges give ticks
  always @(posedge timebase_clk or negedge timebase_rst_n) begin
    if (!timebase_rst_n) begin
      timebase_sync <= 3'b000;
    end else begin
      timebase_edges++;
      if (timebase_sync[2]) tick_due.push_back(cycle + TICK_DELAY);
      timebase_sync <= {timebase_sync[1:0], 1'b1};
    end
  end

  always @(negedge timebase_rst_n) timebase_reset_cycle = cycle;

  // Core reset as the model sees it
  always @(negedge rst_n) begin
    model.reset_core(cycle);
    packet_words.delete();
    stall_at_word = -1;
    reset_seen = 1;
    resets_seen++;
    reset_edges = 0;
    release_cycle = -1;
    tick_due.delete();
    trigger_due.delete();
    trigger_kind.delete();
  end

  // Every clock edge: handshakes, checks and the next drive
  always @(posedge clk) begin
    bit [3:0] taken;
    bit readout_taken;
    int status_timebase;
    cycle++;

    // Unknown control outputs
    if (reset_seen) begin
      if ($isunknown(lane_ready) || $isunknown(readout_valid) || $isunknown(readout_last)) begin
        if (unknown_cycles == 0) begin
          fail($sformatf("control output unknown: ready %b valid %b last %b", lane_ready, readout_valid, readout_last));
          unknown_first = cycle;
        end
        unknown_cycles++;
        unknown_last = cycle;
      end
      if (readout_valid === 1'b1 && $isunknown(readout_data)) fail("readout_data unknown while valid");
    end

    // Core reset and clear. A random start state can hold the reset synchronizer low
    // already, so the first reset is judged only once a clock edge has passed.
    if (!rst_n) reset_edges++;
    if (!rst_n && (resets_seen > 1 || reset_edges > 1)) begin
      if (lane_ready !== 4'b0000 || readout_valid !== 1'b0) begin
        fail($sformatf("port active in reset: ready %b valid %b", lane_ready, readout_valid));
      end
    end else if (reset_seen && release_cycle < 0) begin
      release_cycle = cycle;
      ready_after_clear = 0;
    end
    if (rst_n && release_cycle >= 0) begin
      if (cycle - release_cycle < CLEAR_CYCLES) begin
        if (lane_ready !== 4'b0000 || readout_valid !== 1'b0) begin
          fail($sformatf("port active %0d cycles after the reset release: ready %b valid %b", cycle - release_cycle, lane_ready, readout_valid));
        end
      end else begin
        ready_after_clear |= lane_ready;
        if (cycle - release_cycle == CLEAR_CYCLES + 100 && ready_after_clear != 4'b1111) begin
          fail($sformatf("lanes %b never ready after the clear", ~ready_after_clear));
        end
      end
    end

    // Lane handshakes
    taken = lane_valid & lane_ready;
    for (int lane = 0; lane < 4; lane++) begin
      if (first_take_armed[lane] && rst_n && release_cycle >= 0 && lane_ready[lane]) begin
        first_take_armed[lane] = 0;
        if (!taken[lane]) fail($sformatf("lane %0d took no word in its first ready cycle (valid %b, %0d words waiting, %0d cycles after the release)", lane, lane_valid[lane], feeds[lane].size(), cycle - release_cycle));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (taken[lane]) begin
        bit in_range;
        int bin;
        if (flush_request[lane] == 0 && feeds[lane].size() > 0) begin
          if (feeds[lane].not_before[0] > 0 && feeds[lane].not_before[0] != cycle) begin
            fail($sformatf("lane %0d took a timed word at cycle %0d, not at %0d", lane, cycle, feeds[lane].not_before[0]));
          end
          feeds[lane].pop();
        end
        lane_taken[lane]++;
        if (probing && lane == 0) probe_cycles.push_back(cycle);
        if (!lane_data[lane][31] && cycle >= rate_from && cycle < rate_to) begin
          model.map_event(lane_data[lane], in_range, bin);
          if (in_range && model.running) rate_events++;
        end
        model.lane_word(lane, lane_data[lane], cycle);
      end else if (lane_valid[lane]) begin
        lane_stalled[lane]++;
      end
    end

    // Readout protocol
    readout_taken = readout_valid && readout_ready && rst_n;
    if (rst_n && previous_valid && !previous_ready) begin
      if (readout_valid !== 1'b1) fail("readout_valid fell before its word moved");
      else if (readout_data !== previous_data || readout_last !== previous_last) begin
        fail($sformatf("readout word changed while stalled: %08h to %08h", previous_data, readout_data));
      end
    end
    previous_valid = readout_valid && rst_n;
    previous_ready = readout_ready;
    previous_data = readout_data;
    previous_last = readout_last;
    if (readout_taken) take_readout_word(readout_data, readout_last);

    // Ticks and triggers reach the model
    while (tick_due.size() > 0 && tick_due[0] <= cycle) begin
      void'(tick_due.pop_front());
      if (!rst_n) continue;
      if (cycle - last_tick > 10) streak_start = cycle;
      last_tick = cycle;
      model.tick(cycle);
    end
    while (trigger_due.size() > 0 && trigger_due[0] <= cycle) begin
      void'(trigger_due.pop_front());
      model.trigger(trigger_kind.pop_front(), cycle);
    end

    // Time base seen as running or stopped, unknown near a change
    if (cycle - last_tick > 48) status_timebase = 0;
    else if (cycle - last_tick <= 9 && cycle - streak_start > 48) status_timebase = 1;
    else status_timebase = -1;
    model.status_timebase = status_timebase;

    model.advance(cycle);

    // Stalls behind a held flip or a held write
    if (model.pending_packet >= 0) begin
      if (pending_seen != model.pending_packet) begin
        pending_seen = model.pending_packet;
        foreach (pending_taken[lane]) pending_taken[lane] = 0;
      end
      if (cycle > model.pending_since + model.window) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (taken[lane]) begin
            pending_taken[lane]++;
            if (pending_taken[lane] == 3) fail($sformatf("lane %0d took 3 words while a flip was pending", lane));
          end
        end
      end
    end
    if (model.held.size() > 0 && model.held_after > 2) begin
      fail($sformatf("lane 0 took %0d words behind a held packet", model.held_after));
      model.held_after = -1000;
    end

    collect_model_errors();
    drive_next(taken);
  end

  // Next values of the bench's outputs
  task automatic drive_next(bit [3:0] taken);
    bit [3:0] valid_next;
    bit ready_next;
    valid_next = lane_valid;
    for (int lane = 0; lane < 4; lane++) begin
      if (taken[lane]) valid_next[lane] = 0;
      if (flush_request[lane]) begin
        feeds[lane].words.delete();
        feeds[lane].gaps.delete();
        feeds[lane].not_before.delete();
        flush_request[lane] = 0;
        valid_next[lane] = 0;
      end
      if (!valid_next[lane] && feeds[lane].size() > 0) begin
        if (feeds[lane].gaps[0] > 0) begin
          feeds[lane].gaps[0]--;
        end else if (feeds[lane].not_before[0] <= cycle + 1) begin
          valid_next[lane] = 1;
          lane_data[lane] <= feeds[lane].words[0];
        end
      end
    end
    lane_valid <= valid_next;

    if (readout_hold) ready_next = 0;
    else if (readout_percent >= 100) ready_next = 1;
    else ready_next = random.chance(readout_percent);
    if (stall_at_word >= 0 && packet_is_frame && packet_words.size() >= stall_at_word) ready_next = 0;
    readout_ready <= ready_next;
  endtask

  // Readout packets
  task automatic take_readout_word(bit [31:0] data, bit last);
    string text;
    if (packet_words.size() == 0) begin
      if (data[31:24] == 8'hF5) packet_is_frame = 1;
      else if (data[31:24] == 8'hC5) packet_is_frame = 0;
      else begin
        fail($sformatf("packet starts with %08h", data));
        packet_is_frame = 0;
      end
    end
    packet_words.push_back(data);
    if (packet_is_frame) begin
      if (packet_words.size() == 3 && data[31:24] == 8'hC5) replies_inside_frames++;
      if (last != (packet_words.size() == FRAME_WORDS)) begin
        fail($sformatf("readout_last %0d on word %0d of a frame packet", last, packet_words.size() - 1));
        packet_words.delete();
        return;
      end
      if (!last) return;
      frames_seen++;
      begin
        frame_record record;
        record = new();
        record.words = packet_words;
        recent_frames.push_back(record);
        if (recent_frames.size() > 4) void'(recent_frames.pop_front());
      end
      text = model.check_frame(packet_words, cycle);
      if (verbose) $display("cycle %0d: %s", cycle, model.last_summary);
      if (text != "") fail($sformatf("frame packet %0d: %s", frames_seen - 1, text));
      packet_words.delete();
    end else begin
      if (last != (packet_words.size() == 2)) begin
        fail($sformatf("readout_last %0d on word %0d of a reply", last, packet_words.size() - 1));
        packet_words.delete();
        return;
      end
      if (!last) return;
      replies_seen++;
      reply_heads.push_back(packet_words[0]);
      reply_frames.push_back(frames_seen);
      text = model.check_reply(packet_words[0], packet_words[1]);
      if (text != "") fail(text);
      packet_words.delete();
    end
  endtask

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit lanes_empty();
    for (int lane = 0; lane < 4; lane++) begin
      if (feeds[lane].size() > 0 || lane_valid[lane]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_lanes(int limit = 200000);
    longint deadline;
    deadline = cycle + limit;
    while (!lanes_empty() && cycle < deadline) @(posedge clk);
    if (!lanes_empty()) fail("lanes never drained");
  endtask

  // Every expected packet and reply has gone
  task automatic wait_readout(int limit = 60000);
    longint deadline;
    deadline = cycle + limit;
    while ((model.frames_outstanding() > 0 && !model.running || model.closed_queue.size() > 0
            || model.replies.size() > 0 || model.held.size() > 0 || !lanes_empty()) && cycle < deadline) begin
      @(posedge clk);
    end
    if (model.closed_queue.size() > 0) fail($sformatf("%0d frame packets never came", model.closed_queue.size()));
    if (model.replies.size() > 0) fail($sformatf("%0d replies never came, first %08h", model.replies.size(), model.replies[0].word0));
    if (model.held.size() > 0) fail("a held packet never took effect");
    wait_cycles(model.window + 4);
  endtask

  // No label change for the given number of ticks, triggers included
  task automatic wait_quiet(int ticks, int periods = 53300);
    realtime deadline;
    deadline = $realtime + periods * 2 * timebase_half_ns;
    while ($realtime < deadline) begin
      if (model.ticks_to_change() >= ticks
          && next_trigger_edge[0] - timebase_edges >= ticks
          && next_trigger_edge[1] - timebase_edges >= ticks
          && cycle - model.last_label_change > 2 * model.window + 8) break;
      @(posedge clk);
    end
    if ($realtime >= deadline) fail("label never quiet");
  endtask

  // Configuration packets on lane 0
  int tag;

  task automatic send_config(int op, int address, int unsigned value = 0, int gap = 0);
    feeds[0].push(command_word(op, address, tag), gap);
    feeds[0].push(data_word(value), 0);
    tag = (tag + 1) % 256;
  endtask

  task automatic read_register(int address);
    send_config(OP_READ, address);
  endtask

  task automatic write_register(int address, int unsigned value);
    send_config(OP_WRITE, address, value);
  endtask

  task automatic start_run();
    send_config(OP_START, 0);
  endtask

  task automatic stop_run();
    send_config(OP_STOP, 0);
  endtask

  // Sends a configuration packet when the label is quiet, and waits for it to be taken
  task automatic quiet_config(int op, int address = 0, int unsigned value = 0);
    wait_quiet(40);
    send_config(op, address, value);
    wait_lanes();
  endtask

  // Random traffic on the lanes in the mask
  int traffic_gap_percent;
  int traffic_outside_percent;
  int traffic_stray_percent;
  int traffic_depth;

  function automatic bit [31:0] traffic_word(int lane);
    int pick;
    pick = random.range(0, 99);
    if (pick < traffic_outside_percent) return outside_event(model, random);
    if (lane != 0 && pick < traffic_outside_percent + traffic_stray_percent) return config_like(random, random.chance(30));
    return sinogram_event(model, random);
  endfunction

  task automatic traffic(int cycles, bit [3:0] lanes = 4'b1111);
    repeat (cycles) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!lanes[lane]) continue;
        while (feeds[lane].size() < traffic_depth) begin
          int gap;
          gap = random.chance(traffic_gap_percent) ? random.range(1, 3) : 0;
          feeds[lane].push(traffic_word(lane), gap);
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic flush_lanes();
    flush_request = 4'b1111;
    wait (flush_request == 0);
  endtask

  // Triggers, half a tick after a time-base edge
  task automatic trigger_after(bit respiratory, int ticks);
    next_trigger_edge[respiratory] = timebase_edges + ticks;
    repeat (ticks) @(posedge timebase_clk);
    #(timebase_half_ns);
    if (respiratory) respiratory_trigger = 1;
    else cardiac_trigger = 1;
    trigger_due.push_back(cycle + TRIGGER_DELAY);
    trigger_kind.push_back(respiratory);
    next_trigger_edge[respiratory] = 64'h7FFF_FFFF_FFFF;
    #(4 * timebase_half_ns);
    if (respiratory) respiratory_trigger = 0;
    else cardiac_trigger = 0;
  endtask

  task automatic heartbeat(bit respiratory, int intervals[$]);
    foreach (intervals[i]) trigger_after(respiratory, intervals[i]);
  endtask

  // Resets at their minimum length
  task automatic core_reset(int edges = 4);
    @(posedge clk);
    #(period_ns * (0.2 + 0.6 * random.range(0, 99) / 100.0));
    rst_n = 0;
    repeat (edges) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
  endtask

  task automatic timebase_reset(real offset_ns, int edges = 2);
    #(offset_ns);
    timebase_rst_n = 0;
    repeat (edges) @(posedge timebase_clk);
    #(10.0);
    timebase_rst_n = 1;
  endtask

  // Waits for the end of the clear after a core reset
  task automatic wait_clear();
    while (!rst_n) @(posedge clk);
    wait_cycles(CLEAR_CYCLES + 40);
  endtask

  task automatic sector_setup(int view_base = 288);
    write_register(ADDR_VIEW_BASE, view_base);
    wait_readout();
  endtask

  task automatic report_rate();
    real rate;
    rate = real'(rate_events) / real'(rate_to - rate_from);
    $display("FIGURE increments_per_cycle %.2f", rate);
  endtask

  // Sustained sinogram workload on all four lanes
  task automatic test_workload();
    watchdog_cycles = 90000;
    sector_setup();
    quiet_config(OP_START);
    traffic_depth = 3;
    rate_from = cycle + 2000;
    rate_to = rate_from + 24000;
    traffic(27000);
    wait_lanes();
    quiet_config(OP_STOP);
    wait_readout();
    report_rate();
  endtask

  // Register map, replies and the counters
  task automatic test_config();
    int writable[$];
    int read_only[$];
    int unused[$];
    watchdog_cycles = 120000;
    for (int address = 1; address <= 9; address++) writable.push_back(address);
    for (int address = 8'h20; address <= 8'h3F; address++) writable.push_back(address);
    read_only = '{ADDR_STATUS, ADDR_REJECTED, ADDR_ACCEPTED, ADDR_TB_RESTARTS, ADDR_RR_AVERAGE};
    unused = '{8'h0A, 8'h0F, 8'h14, 8'h1F, 8'h40, 8'h80, 8'hFF};

    // Reset values
    foreach (read_only[i]) read_register(read_only[i]);
    foreach (writable[i]) read_register(writable[i]);
    foreach (unused[i]) read_register(unused[i]);
    wait_readout();

    // Writes and widths
    foreach (writable[i]) begin
      write_register(writable[i], random.next());
      read_register(writable[i]);
    end
    foreach (writable[i]) write_register(writable[i], 32'h3FFF_FFFF);
    foreach (read_only[i]) write_register(read_only[i], random.next());
    foreach (unused[i]) write_register(unused[i], random.next());
    wait_readout();
    write_register(ADDR_CARDIAC_GATES, 8);
    write_register(ADDR_RESP_GATES, 1);
    write_register(ADDR_VIEW_BASE, 288);
    write_register(ADDR_RADIAL_OFFSET, 16);
    write_register(ADDR_RADIAL_SHIFT, 0);
    write_register(ADDR_PLANE_SHIFT, 5);
    write_register(ADDR_MAX_RING_DIFF, 63);
    write_register(ADDR_FRAME_COUNT, 1);
    write_register(ADDR_FRAME_UNIT, 9999);
    for (int frame = 0; frame < 32; frame++) write_register(ADDR_FRAME_LENGTH + frame, 0);
    wait_readout();

    // Malformed packets and stray words while stopped
    feeds[0].push(data_word(5));
    feeds[0].push(command_word(OP_READ, ADDR_VIEW_BASE, 8'h77));
    feeds[0].push(command_word(OP_READ, ADDR_RESP_GATES, 8'h78));
    feeds[0].push(sinogram_event(model, random));
    feeds[0].push(outside_event(model, random), 2);
    feeds[0].push(data_word(0));
    for (int lane = 1; lane < 4; lane++) begin
      for (int i = 0; i < 3; i++) feeds[lane].push(config_like(random, 0), random.range(0, 2));
      feeds[lane].push(config_like(random, 1));
      feeds[lane].push(sinogram_event(model, random));
      feeds[lane].push(outside_event(model, random));
    end
    wait_lanes();
    wait_cycles(model.window + 8);
    read_register(ADDR_REJECTED);
    read_register(ADDR_ACCEPTED);
    read_register(ADDR_STATUS);
    stop_run();
    wait_readout();

    // A run with rejected words, refused packets and a start that clears the counters
    quiet_config(OP_START);
    wait_cycles(model.window + 8);
    read_register(ADDR_REJECTED);
    read_register(ADDR_ACCEPTED);
    read_register(ADDR_STATUS);
    write_register(ADDR_VIEW_BASE, 300);
    write_register(ADDR_FRAME_LENGTH + 3, 7);
    start_run();
    read_register(ADDR_VIEW_BASE);
    wait_readout();
    traffic_gap_percent = 30;
    traffic_outside_percent = 20;
    traffic_stray_percent = 5;
    fork
      traffic(3000);
      begin
        wait_cycles(500);
        feeds[0].push(command_word(OP_READ, ADDR_MAX_RING_DIFF, 8'h55));
        feeds[0].push(sinogram_event(model, random));
        feeds[0].push(outside_event(model, random));
        feeds[0].push(data_word(0));
      end
    join
    wait_lanes();
    wait_cycles(model.window + 8);
    read_register(ADDR_ACCEPTED);
    read_register(ADDR_REJECTED);
    wait_lanes();
    quiet_config(OP_STOP);
    stop_run();
    read_register(ADDR_STATUS);
    wait_readout();

    // Empty frame
    quiet_config(OP_START);
    wait_cycles(200);
    quiet_config(OP_STOP);
    wait_readout();

    // Other mappings, with a wrapping view base and a negative offset
    for (int setting = 0; setting < 3; setting++) begin
      case (setting)
        0: begin
          write_register(ADDR_VIEW_BASE, 504);
          write_register(ADDR_RADIAL_OFFSET, 11'h7FB);
          write_register(ADDR_RADIAL_SHIFT, 2);
          write_register(ADDR_PLANE_SHIFT, 4);
          write_register(ADDR_MAX_RING_DIFF, 10);
        end
        1: begin
          write_register(ADDR_VIEW_BASE, 100);
          write_register(ADDR_RADIAL_OFFSET, 40);
          write_register(ADDR_RADIAL_SHIFT, 1);
          write_register(ADDR_PLANE_SHIFT, 6);
          write_register(ADDR_MAX_RING_DIFF, 0);
        end
        2: begin
          write_register(ADDR_VIEW_BASE, 0);
          write_register(ADDR_RADIAL_OFFSET, 11'h400);
          write_register(ADDR_RADIAL_SHIFT, 3);
          write_register(ADDR_PLANE_SHIFT, 0);
          write_register(ADDR_MAX_RING_DIFF, 63);
        end
      endcase
      wait_readout();
      quiet_config(OP_START);
      for (int i = 0; i < 1200; i++) begin
        int lane;
        lane = random.range(0, 3);
        feeds[lane].push(near_event(model, random), random.range(0, 1));
        if (i % 16 == 0) @(posedge clk);
      end
      wait_lanes();
      wait_cycles(model.window + 8);
      read_register(ADDR_ACCEPTED);
      read_register(ADDR_REJECTED);
      quiet_config(OP_STOP);
      wait_readout();
    end
  endtask

  // Increments that meet on one bin, one word or one bank
  task automatic test_collisions();
    int index;
    int lanes;
    watchdog_cycles = 240000;
    sector_setup();
    quiet_config(OP_START);

    // Two to four lanes to one bin in one cycle
    for (int round = 0; round < 60; round++) begin
      bit [31:0] word;
      wait_lanes();
      @(posedge clk);
      index = random.range(0, 4095);
      word = event_for_index(model, random, index);
      lanes = random.range(2, 4);
      for (int lane = 0; lane < 4; lane++) begin
        if (lane < lanes || (lanes == 2 && lane == 3)) feeds[lane].push(word);
      end
      if (round % 3 == 0) begin
        for (int lane = 0; lane < 4; lane++) feeds[lane].push(event_for_index(model, random, index ^ 1));
      end
    end
    wait_lanes();

    // One word back to back, one to four cycles apart
    for (int distance = 1; distance <= 4; distance++) begin
      for (int round = 0; round < 4; round++) begin
        index = random.range(0, 4095);
        for (int i = 0; i < 24; i++) begin
          int lane;
          lane = (round < 2) ? 0 : random.range(0, 3);
          feeds[lane].push(event_for_index(model, random, index ^ random.range(0, 1)), (i == 0) ? 0 : distance - 1);
          wait_lanes();
        end
        wait_cycles(8);
      end
    end
    for (int distance = 1; distance <= 4; distance++) begin
      index = random.range(0, 4095);
      for (int i = 0; i < 16; i++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (random.chance(60)) feeds[lane].push(event_for_index(model, random, index ^ random.range(0, 1)));
        end
        wait_lanes();
        wait_cycles(distance - 1);
      end
    end

    // Lanes to one bank with its queue full
    for (int bank = 0; bank < 4; bank++) begin
      longint taken_before;
      longint stalled_before;
      taken_before = lane_taken[0] + lane_taken[1] + lane_taken[2] + lane_taken[3];
      stalled_before = lane_stalled[0] + lane_stalled[1] + lane_stalled[2] + lane_stalled[3];
      repeat (300) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (bank == 3 && lane >= 2) continue;
          while (feeds[lane].size() < 2) feeds[lane].push(event_for_index(model, random, index_in_bank(random, bank)));
        end
        @(posedge clk);
      end
      wait_lanes();
      if (lane_stalled[0] + lane_stalled[1] + lane_stalled[2] + lane_stalled[3] == stalled_before) begin
        fail($sformatf("no lane stalled with every lane on bank %0d", bank));
      end
    end

    // One bin in every bank past 65,535, in set 0 and then in set 1. Before
    // the second, bank 0's queue is kept full across the switch while lane 3
    // goes to the other banks and so takes the new set's tag. Lane 0 sends
    // only half its events to bank 0, because a lane that always wins the
    // queue's last entry would hold lane 1's words in its skid buffer for
    // longer than the model's window.
    for (int round = 0; round < 2; round++) begin
      int targets[4];
      int sent[4];
      int total;
      if (round == 1) begin
        quiet_config(OP_STOP);
        wait_readout();
        write_register(ADDR_FRAME_UNIT, 39);
        write_register(ADDR_FRAME_COUNT, 2);
        write_register(ADDR_FRAME_LENGTH, 1);
        write_register(ADDR_FRAME_LENGTH + 1, 0);
        wait_readout();
        quiet_config(OP_START);
        while (model.ticks_to_change() > 8) @(posedge clk);
        repeat (200) begin
          for (int lane = 0; lane < 4; lane++) begin
            while (feeds[lane].size() < 2) begin
              int bank;
              bank = (lane == 1 || (lane == 0 && random.chance(50))) ? 0 : random.range(1, 3);
              feeds[lane].push(event_for_index(model, random, index_in_bank(random, bank)));
            end
          end
          @(posedge clk);
        end
        wait_lanes();
        wait_cycles(model.window + 8);
      end
      foreach (targets[bank]) begin
        targets[bank] = index_in_bank(random, bank) & ~1;
        sent[bank] = 0;
      end
      total = 0;
      while (total < 4 * (65535 + 300)) begin
        for (int lane = 0; lane < 4; lane++) begin
          while (feeds[lane].size() < 2 && sent[lane] < 65535 + 300) begin
            feeds[lane].push(event_for_index(model, random, targets[lane]));
            sent[lane]++;
            total++;
            if (sent[lane] % 97 == 0) feeds[lane].push(event_for_index(model, random, targets[lane] + 1));
          end
        end
        @(posedge clk);
      end
      index = targets[0];
      wait_lanes();
    end
    quiet_config(OP_STOP);
    wait_readout();
    write_register(ADDR_FRAME_COUNT, 1);
    write_register(ADDR_FRAME_LENGTH, 0);
    wait_readout();

    // The next run starts from a cleared set and a cleared saturation count
    quiet_config(OP_START);
    wait_cycles(model.window + 8);
    for (int i = 0; i < 40; i++) feeds[i % 4].push(event_for_index(model, random, index));
    wait_lanes();
    wait_cycles(model.window + 8);
    quiet_config(OP_STOP);
    wait_readout();
  endtask

  // A run that waits on the time base sets its watchdog in time-base periods.
  // They are counted in simulated time, so that a stopped time base still ends
  // the run and the limit does not move with the core period.
  longint watchdog_periods;

  // Cardiac and respiratory gating, held flips and takes in the cycle of a switch
  task automatic test_switches();
    int switches_before;
    longint flip_cycle;
    watchdog_periods = 14700;
    sector_setup();
    write_register(ADDR_CARDIAC_GATES, 4);
    write_register(ADDR_RESP_GATES, 2);
    wait_readout();
    fork
      heartbeat(0, '{100, 2800, 2800, 2816, 2784, 2800});
      heartbeat(1, '{450, 4200, 4200, 4200});
    join_none
    while (timebase_edges < 4700) @(posedge clk);
    read_register(ADDR_RR_AVERAGE);
    quiet_config(OP_START);
    traffic_gap_percent = 20;
    fork
      begin
        while (!traffic_stop) traffic(1);
      end
      begin
        // Hold the readout near the end of one packet, so the next switch waits
        while (timebase_edges < 7500) @(posedge clk);
        switches_before = model.switches;
        while (model.switches == switches_before) @(posedge clk);
        stall_at_word = 2040;
        while (model.pending_packet < 0) @(posedge clk);
        flip_cycle = model.last_label_change;
        while (model.last_label_change == flip_cycle) @(posedge clk);
        wait_cycles(150);
        stall_at_word = -1;
        while (model.pending_packet >= 0) @(posedge clk);

        while (timebase_edges < 11600) @(posedge clk);
        wait_quiet(60);
        read_register(ADDR_RR_AVERAGE);
        read_register(ADDR_STATUS);
        wait_quiet(60);
        traffic_stop = 1;
      end
    join
    wait_lanes();
    quiet_config(OP_STOP);
    wait_readout();
    read_register(ADDR_RR_AVERAGE);
    wait_readout();
  endtask

  // Dynamic frame table, end of table and a stop in mid-frame
  task automatic test_frames();
    int lengths[4] = '{9, 8, 12, 10};
    watchdog_periods = 12000;
    sector_setup();

    // More respiratory gates while the gate is held at its last one. The next
    // step comes from the accumulator as it was when the gate was reached.
    write_register(ADDR_RESP_GATES, 2);
    wait_readout();
    fork
      heartbeat(1, '{20, 300});
    join_none
    while (model.respiratory.avg == 0 || model.respiratory.gate != 1) @(posedge clk);
    wait_cycles(300);
    write_register(ADDR_RESP_GATES, 4);
    quiet_config(OP_START);
    while (model.respiratory.gate != 3) traffic(1);
    traffic(600);
    wait_lanes();
    quiet_config(OP_STOP);
    wait_readout();
    write_register(ADDR_FRAME_UNIT, 39);
    write_register(ADDR_FRAME_COUNT, 4);
    foreach (lengths[i]) write_register(ADDR_FRAME_LENGTH + i, lengths[i]);
    wait_readout();
    traffic_gap_percent = 10;

    // Through the whole table
    quiet_config(OP_START);
    while (model.running) traffic(1);
    wait_lanes();
    read_register(ADDR_STATUS);
    stop_run();
    wait_readout();

    // Stop inside frame 1, then a new run of one frame
    quiet_config(OP_START);
    while (model.frame < 1 || model.units < 4) traffic(1);
    traffic_stop = 0;
    fork
      traffic(600, 4'b1110);
      begin
        wait_quiet(30);
        stop_run();
        write_register(ADDR_FRAME_COUNT, 0);
        write_register(ADDR_FRAME_LENGTH, 5);
        start_run();
      end
    join
    while (!model.running) @(posedge clk);
    while (model.running) traffic(1);
    wait_lanes();
    wait_readout();

    // A frame of length 0 never ends
    write_register(ADDR_FRAME_COUNT, 3);
    write_register(ADDR_FRAME_LENGTH, 4);
    write_register(ADDR_FRAME_LENGTH + 1, 0);
    write_register(ADDR_FRAME_LENGTH + 2, 4);
    wait_readout();
    quiet_config(OP_START);
    while (model.frame < 1) traffic(1);
    traffic(4000);
    wait_lanes();
    quiet_config(OP_STOP);
    wait_readout();

    // Frame units longer than 127 ticks, then frames longer than 127 units of one tick
    for (int pass = 0; pass < 2; pass++) begin
      write_register(ADDR_FRAME_UNIT, (pass == 0) ? 139 : 0);
      write_register(ADDR_FRAME_COUNT, 2);
      write_register(ADDR_FRAME_LENGTH, (pass == 0) ? 2 : 150);
      write_register(ADDR_FRAME_LENGTH + 1, (pass == 0) ? 1 : 131);
      wait_readout();
      quiet_config(OP_START);
      while (model.running) traffic(1);
      wait_lanes();
      wait_readout();
    end
  endtask

  // Stop, then a mapping write with events behind it on lane 0
  task automatic test_stop_write();
    watchdog_cycles = 60000;
    sector_setup();
    quiet_config(OP_START);
    traffic(3000);
    fork
      traffic(4000, 4'b1110);
      begin
        stop_run();
        write_register(ADDR_VIEW_BASE, 296);
        for (int i = 0; i < 20; i++) feeds[0].push(sinogram_event(model, random));
        read_register(ADDR_VIEW_BASE);
        start_run();
        for (int i = 0; i < 200; i++) feeds[0].push(sinogram_event(model, random), random.range(0, 1));
      end
    join
    wait_lanes();
    wait_cycles(model.window + 8);
    read_register(ADDR_ACCEPTED);
    quiet_config(OP_STOP);
    wait_readout();

    // A second time, with a plain write and no start behind it
    quiet_config(OP_START);
    traffic(1500);
    fork
      traffic(3000, 4'b1110);
      begin
        stop_run();
        write_register(ADDR_RADIAL_SHIFT, 1);
        for (int i = 0; i < 30; i++) feeds[0].push(sinogram_event(model, random));
      end
    join
    wait_lanes();
    wait_readout();
    read_register(ADDR_RADIAL_SHIFT);
    read_register(ADDR_ACCEPTED);
    quiet_config(OP_START);
    traffic(1500);
    wait_lanes();
    quiet_config(OP_STOP);
    wait_readout();
  endtask

  // Core reset alone in mid-traffic
  task automatic reset_with_first_words();
    fork
      core_reset();
      begin
        flush_lanes();
        feeds[0].push(command_word(OP_READ, ADDR_REJECTED, 8'hA0));
        feeds[0].push(data_word(0));
        for (int lane = 1; lane < 4; lane++) feeds[lane].push(config_like(random, lane == 2));
        wait (!rst_n);
        first_take_armed = 4'b1111;
      end
    join
    wait_clear();
    wait_lanes();
    wait_cycles(model.window + 8);
    read_register(ADDR_REJECTED);
    wait_readout();
  endtask

  task automatic test_core_reset();
    watchdog_cycles = 90000;
    for (int round = 0; round < 4; round++) begin
      sector_setup(280 + round * 4);
      quiet_config(OP_START);
      traffic_gap_percent = random.range(0, 30);
      if (round % 2 == 0) begin
        // In mid-frame, with traffic
        fork
          begin
            traffic_stop = 0;
            while (!traffic_stop) traffic(1);
          end
          begin
            wait_cycles(random.range(500, 5000));
            traffic_stop = 1;
            reset_with_first_words();
          end
        join
      end else begin
        // While a packet streams
        traffic(random.range(500, 3000));
        wait_lanes();
        quiet_config(OP_STOP);
        readout_percent = 60;
        while (!(packet_is_frame && packet_words.size() >= 100)) @(posedge clk);
        wait_cycles(random.range(0, 1500));
        readout_percent = 100;
        reset_with_first_words();
      end
      sector_setup(288);
      quiet_config(OP_START);
      traffic(2500);
      wait_lanes();
      quiet_config(OP_STOP);
      wait_readout();
    end
  endtask

  // Time-base reset alone, in each phase of the core clock, and a stopped time base
  task automatic test_timebase_reset();
    longint edges_base;
    watchdog_periods = 18700;


    sector_setup();
    write_register(ADDR_FRAME_UNIT, 39);
    write_register(ADDR_FRAME_COUNT, 2);
    write_register(ADDR_FRAME_LENGTH, 8);
    write_register(ADDR_FRAME_LENGTH + 1, 8);
    wait_readout();
    traffic_gap_percent = 15;
    for (int phase = 0; phase < 8; phase++) begin
      quiet_config(OP_START);
      traffic(random.range(600, 1800));
      fork
        traffic(30);
        begin
          @(posedge clk);
          timebase_reset(period_ns * phase / 8.0);
          model.timebase_restarts(1, 3);
        end
      join
      while (model.running) traffic(1);
      wait_lanes();
      wait_cycles(model.window);
      read_register(ADDR_TB_RESTARTS);
      wait_readout();
    end

    // End of a frame to the cycle, without and with a time-base reset inside it
    begin
      longint plain;
      longint after_reset;
      probe_frame_end(0, plain);
      probe_frame_end(1, after_reset);
      $display("TIMEBASE frame end against the model: %0d cycles, %0d cycles after a time-base reset", plain, after_reset);
      if (after_reset - plain > 3 || plain - after_reset > 3) begin
        fail($sformatf("frame end after a time-base reset moved %0d cycles against the model", after_reset - plain));
      end
    end
    write_register(ADDR_FRAME_LENGTH, 8);
    write_register(ADDR_FRAME_LENGTH + 1, 8);
    wait_readout();

    // Stopped time base inside a frame, with the status read while it is stopped
    quiet_config(OP_START);
    traffic(800);
    timebase_enable = 0;
    traffic(300);
    read_register(ADDR_STATUS);
    traffic(2000);
    timebase_enable = 1;
    traffic(300);
    read_register(ADDR_STATUS);
    while (model.running) traffic(1);
    wait_lanes();
    wait_readout();

    // Time base held in reset while the gates run
    write_register(ADDR_CARDIAC_GATES, 2);
    write_register(ADDR_FRAME_LENGTH, 0);
    write_register(ADDR_FRAME_COUNT, 1);
    wait_readout();
    edges_base = timebase_edges;
    fork
      heartbeat(0, '{50, 1400, 1400, 1400});
    join_none
    while (timebase_edges < edges_base + 1600) @(posedge clk);
    quiet_config(OP_START);
    fork
      traffic(9000);
      begin
        wait_cycles(3000);
        fork
          timebase_reset(3.7, 40);
        join_none
        wait_cycles(20);
        model.timebase_restarts(1, 3);
        model.rr_tolerance = 4;
        wait_cycles(100);
        read_register(ADDR_STATUS);
      end
    join
    wait_lanes();
    quiet_config(OP_STOP);
    read_register(ADDR_TB_RESTARTS);
    read_register(ADDR_STATUS);
    wait_readout();

    // Test mode bypasses both reset synchronizers, and the time base runs on
    #(period_ns * 0.3);
    test_mode = 1;
    wait_cycles(100);
    read_register(ADDR_STATUS);
    wait_readout();
    #(period_ns * 0.3);
    test_mode = 0;
    wait_cycles(100);
  endtask

  // Cycle of the end of frame 0, found from one probe event per cycle on lane 0
  task automatic probe_frame_end(bit with_reset, output longint offset);
    int probes;
    longint model_end;
    int first_later;
    probes = 240;
    write_register(ADDR_FRAME_UNIT, 39);
    write_register(ADDR_FRAME_COUNT, 2);
    write_register(ADDR_FRAME_LENGTH, 6);
    write_register(ADDR_FRAME_LENGTH + 1, 3);
    wait_readout();
    quiet_config(OP_START);
    // The reset falls well after an edge, so the core has seen the last count before it
    if (with_reset) begin
      wait_cycles(random.range(100, 600));
      @(posedge timebase_clk);
      timebase_reset(60.0 + period_ns * random.range(0, 99) / 100.0);
      model.timebase_restarts(1, 3);
    end
    while (model.ticks_to_change() > 16) @(posedge clk);
    probe_cycles.delete();
    probing = 1;
    for (int k = 0; k < probes; k++) feeds[0].push(event_for_index(model, random, 2 * k));
    wait_lanes();
    probing = 0;
    model_end = model.last_label_change;
    while (model.running) @(posedge clk);
    wait_readout();

    // The first probe that counted in frame 1 marks the switch
    first_later = -1;
    for (int k = probes - 1; k >= 0; k--) begin
      bit [31:0] word;
      word = recent_frames[recent_frames.size() - 1].words[3 + k];
      if (word[15:0] == 1) first_later = k;
    end
    if (first_later < 0 || probe_cycles.size() != probes) begin
      fail("probe events never reached frame 1");
      offset = 0;
      return;
    end
    offset = probe_cycles[first_later] - model_end;
  endtask

  // Both resets together, from random states and in each cycle of a time-base transfer
  task automatic test_both_resets();
    watchdog_periods = 20000;
    for (int round = 0; round < 8; round++) begin
      int choice;
      sector_setup(288);
      write_register(ADDR_FRAME_UNIT, 29 + random.range(0, 20));
      write_register(ADDR_FRAME_COUNT, 3);
      for (int frame = 0; frame < 3; frame++) write_register(ADDR_FRAME_LENGTH + frame, random.range(9, 12));
      wait_readout();
      choice = random.range(0, 2);
      if (choice != 0) begin
        quiet_config(OP_START);
        traffic_gap_percent = random.range(0, 40);
        traffic(random.range(200, 3500));
        if (choice == 2) begin
          wait_quiet(40);
          send_config(OP_STOP, 0);
        end
      end
      traffic_stop = 0;
      fork
        begin
          while (!traffic_stop) traffic(1);
        end
        begin
          @(posedge timebase_clk);
          repeat (round) @(posedge clk);
          #(period_ns * 0.4);
          fork
            timebase_reset(0.0);
            core_reset_now();
          join_none
          flush_lanes();
          traffic_stop = 1;
        end
      join
      wait_clear();
      wait_lanes();
      model.timebase_restarts(0, 3);
      read_register(ADDR_TB_RESTARTS);
      read_register(ADDR_STATUS);
      write_register(ADDR_VIEW_BASE, 288);
      write_register(ADDR_FRAME_UNIT, 39);
      write_register(ADDR_FRAME_COUNT, 2);
      write_register(ADDR_FRAME_LENGTH, 6);
      write_register(ADDR_FRAME_LENGTH + 1, 5);
      wait_readout();
      quiet_config(OP_START);
      while (model.running) traffic(1);
      wait_lanes();
      wait_readout();
    end
  endtask

  task automatic core_reset_now();
    rst_n = 0;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
  endtask

  // Readout backpressure, replies during frame packets and a full reply queue
  task automatic test_backpressure();
    longint taken_before;
    watchdog_cycles = 120000;
    sector_setup();
    traffic_gap_percent = 10;
    for (int round = 0; round < 3; round++) begin
      quiet_config(OP_START);
      readout_percent = 40 + 20 * round;
      traffic(2500);
      wait_lanes();
      quiet_config(OP_STOP);
      fork
        traffic(2000, 4'b1110);
        begin
          while (packet_words.size() == 0 || !packet_is_frame) @(posedge clk);
          for (int i = 0; i < 12; i++) begin
            read_register(random.chance(50) ? ADDR_VIEW_BASE : ADDR_ACCEPTED);
            wait_cycles(random.range(20, 200));
          end
          start_run();
        end
      join
      wait_lanes();
      while (!model.running) @(posedge clk);
      traffic(1000);
      wait_lanes();
      quiet_config(OP_STOP);
      wait_readout();
    end
    readout_percent = 100;

    // Full reply queue stalls lane 0 only
    wait_readout();
    readout_hold = 1;
    wait_cycles(4);
    taken_before = lane_taken[0];
    for (int i = 0; i < 8; i++) read_register(ADDR_CARDIAC_GATES + (i % 9));
    for (int i = 0; i < 300; i++) begin
      @(posedge clk);
      if (verbose && lane_valid[0] && lane_ready[0]) $display("cycle %0d: lane 0 takes %08h with the readout stalled", cycle, lane_data[0]);
    end
    if (lane_taken[0] - taken_before < 4) fail($sformatf("lane 0 took only %0d words with the readout stalled", lane_taken[0] - taken_before));
    if (lane_taken[0] - taken_before > 10) fail($sformatf("lane 0 took %0d words with the reply queue full", lane_taken[0] - taken_before));
    if (lane_ready[0] !== 1'b0) fail("lane 0 ready with the reply queue full");
    if (lane_ready[3:1] !== 3'b111) fail("lanes 1 to 3 stalled by the reply queue");
    for (int lane = 1; lane < 4; lane++) begin
      for (int i = 0; i < 4; i++) feeds[lane].push(sinogram_event(model, random));
    end
    wait_cycles(40);
    if (feeds[1].size() + feeds[2].size() + feeds[3].size() != 0) fail("lanes 1 to 3 stalled by the reply queue");
    readout_hold = 0;
    wait_readout();

    // Random readout stalls through a run with replies at random times
    readout_percent = 70;
    quiet_config(OP_START);
    fork
      traffic(4000, 4'b1110);
      for (int i = 0; i < 20; i++) begin
        read_register(ADDR_STATUS);
        wait_cycles(random.range(50, 300));
      end
    join
    wait_lanes();
    quiet_config(OP_STOP);
    for (int i = 0; i < 6; i++) read_register(ADDR_RADIAL_OFFSET);
    wait_readout();
    readout_percent = 100;
  endtask

  // Model cycles and exact timing for the replays below
  task automatic settle();
    @(posedge clk);
    #1;
  endtask

  // Model cycle of the tick that ends the current frame, known from the time-base edge on
  task automatic wait_frame_end(output longint due);
    settle();
    while (!(model.running && model.ticks_to_change() == 1 && tick_due.size() > 0)) settle();
    due = tick_due[0];
  endtask

  // Trigger edge that the model takes at the given cycle, so the RTL acts one edge later
  task automatic trigger_at(bit respiratory, longint model_cycle);
    if (cycle > model_cycle - TRIGGER_DELAY) begin
      fail($sformatf("trigger for cycle %0d set too late", model_cycle));
    end
    while (cycle < model_cycle - TRIGGER_DELAY) settle();
    if (respiratory) respiratory_trigger = 1;
    else cardiac_trigger = 1;
    trigger_due.push_back(cycle + TRIGGER_DELAY);
    trigger_kind.push_back(respiratory);
    #(4 * timebase_half_ns);
    if (respiratory) respiratory_trigger = 0;
    else cardiac_trigger = 0;
  endtask

  // Status of the reply with this tag, -1 if none came
  function automatic int reply_status(int reply_tag, output int frames_before);
    frames_before = -1;
    for (int i = reply_heads.size() - 1; i >= 0; i--) begin
      if (reply_heads[i][7:0] == reply_tag[7:0]) begin
        frames_before = reply_frames[i];
        return reply_heads[i][23:20];
      end
    end
    return -1;
  endfunction

  // Lane 0 carries a stop whose data word is taken the given number of cycles
  // after the model's tick that ends the frame table, with traffic on lanes 1 to 3
  task automatic stop_at_table_end(int offset, bit start_behind, output int stop_tag);
    longint due;
    stop_tag = tag;
    feeds[0].push(command_word(OP_STOP, 0, tag));
    tag = (tag + 1) % 256;
    traffic_stop = 0;
    fork
      begin
        while (!traffic_stop) traffic(1, 4'b1110);
      end
      begin
        wait_frame_end(due);
        feeds[0].push(data_word(0), 0, due + offset);
        if (start_behind) start_run();
        while (model.running) settle();
        wait_cycles(model.window);
        traffic_stop = 1;
      end
    join
  endtask

  // Murphi set handover counterexamples, replayed at the ports
  task automatic test_handover();
    int stop_tag;
    int write_tag;
    int status;
    int frames_before;
    int frames_start;
    watchdog_periods = 16000;
    sector_setup();
    write_register(ADDR_FRAME_UNIT, 39);
    write_register(ADDR_FRAME_COUNT, 1);
    write_register(ADDR_FRAME_LENGTH, 8);
    wait_readout();
    traffic_gap_percent = 20;

    // Counterexample 1: the end of the frame table meets a stop. The data word
    // taken at the tick's own model cycle reaches the set manager in the same
    // cycle as the end, one cycle earlier the stop comes first, one cycle later
    // the end does and the stop is refused.
    for (int offset = -1; offset <= 1; offset++) begin
      frames_start = frames_seen;
      quiet_config(OP_START);
      stop_at_table_end(offset, 0, stop_tag);
      wait_lanes();
      wait_readout();
      status = reply_status(stop_tag, frames_before);
      $display("HANDOVER stop %0d cycles from the end of the frame table: status %0d, %0d packets", offset, status, frames_seen - frames_start);
      if (status != ((offset <= 0) ? 0 : 3)) fail($sformatf("stop %0d cycles from the end of the table has status %0d", offset, status));
      if (frames_seen - frames_start != 1) fail($sformatf("stop at the end of the table gave %0d packets", frames_seen - frames_start));
    end

    // Counterexample 2: start, stop at the end of the table and start again. The
    // second run must stay open until its own stop.
    frames_start = frames_seen;
    quiet_config(OP_START);
    stop_at_table_end(0, 1, stop_tag);
    while (!model.running) traffic(1);
    traffic(600);
    if (!model.running || frames_seen - frames_start != 1) fail("the second run did not stay open after the first packet");
    wait_lanes();
    quiet_config(OP_STOP);
    wait_readout();
    if (frames_seen - frames_start != 2) fail($sformatf("start, stop and start gave %0d packets", frames_seen - frames_start));

    // Counterexample 3: a label change, a stop while the first set streams and
    // a held write with a start and events behind it. The last word of the
    // second packet is held back, and lane 0 must wait for it.
    write_register(ADDR_FRAME_COUNT, 2);
    write_register(ADDR_FRAME_LENGTH, 2);
    write_register(ADDR_FRAME_LENGTH + 1, 30);
    wait_readout();
    for (int round = 0; round < 2; round++) begin
      int switches_before;
      frames_start = frames_seen;
      quiet_config(OP_START);
      switches_before = model.switches;
      while (model.switches == switches_before) begin
        if (round == 1) traffic(1);
        else settle();
      end
      traffic(200, 4'b1110);
      write_tag = (tag + 1) % 256;
      stop_run();
      write_register(ADDR_VIEW_BASE, 292 - 4 * round);
      start_run();
      for (int i = 0; i < 20; i++) feeds[0].push(sinogram_event(model, random));
      fork
        traffic(600, 4'b1110);
        begin
          while (frames_seen < frames_start + 1) settle();
          stall_at_word = FRAME_WORDS - 1;
          wait_cycles(2400);
          stall_at_word = -1;
        end
      join
      wait_lanes();
      status = reply_status(write_tag, frames_before);
      if (status != 0 || frames_before != frames_start + 2) begin
        fail($sformatf("held write has status %0d after %0d of 2 packets", status, frames_before - frames_start));
      end
      traffic(300);
      wait_lanes();
      quiet_config(OP_STOP);
      wait_readout();
    end

    // Counterexample 4: a trigger changes the label one cycle before the end of
    // the table, so both sets close and stream in that order. In the same
    // cycle as the end, and one cycle after it, the label change is too late.
    write_register(ADDR_CARDIAC_GATES, 2);
    write_register(ADDR_FRAME_COUNT, 1);
    write_register(ADDR_FRAME_LENGTH, 6);
    wait_readout();
    fork
      heartbeat(0, '{20, 200});
    join_none
    while (model.cardiac.avg == 0) settle();
    for (int offset = -1; offset <= 1; offset++) begin
      longint due;
      while (model.cardiac.gate != 1) settle();
      frames_start = frames_seen;
      quiet_config(OP_START);
      traffic_stop = 0;
      fork
        begin
          while (!traffic_stop) traffic(1);
        end
        begin
          wait_frame_end(due);
          trigger_at(0, due + offset);
          while (model.running) settle();
          wait_cycles(model.window);
          traffic_stop = 1;
        end
      join
      wait_lanes();
      wait_readout();
      $display("HANDOVER trigger %0d cycles from the end of the frame table: %0d packets", offset, frames_seen - frames_start);
      if (frames_seen - frames_start != ((offset < 0) ? 2 : 1)) begin
        fail($sformatf("trigger %0d cycles from the end of the table gave %0d packets", offset, frames_seen - frames_start));
      end
    end
  endtask

  // Increments to one word of one bank at exact cycles, after earlier counts on
  // both halves, so that a wrong forward changes a count
  task automatic bank_case(int bank, int offsets[$], int halves[$]);
    int index;
    longint base;
    index = index_in_bank(random, bank) & ~1;
    wait_lanes();
    base = cycle + 4;
    feeds[0].push(event_for_index(model, random, index), 0, base);
    feeds[0].push(event_for_index(model, random, index | 1), 0, base + 2);
    foreach (offsets[i]) feeds[0].push(event_for_index(model, random, index | halves[i]), 0, base + 12 + offsets[i]);
    wait_lanes();
  endtask

  // Murphi bank loop cases on every bank and set. Lane 0 alone feeds the
  // banks, so a word taken at cycle t reaches stage A at t + 3.
  task automatic test_bank_loop();
    longint due;
    watchdog_periods = 8000;
    sector_setup();
    write_register(ADDR_FRAME_UNIT, 39);
    write_register(ADDR_FRAME_COUNT, 4);
    for (int frame = 0; frame < 4; frame++) write_register(ADDR_FRAME_LENGTH + frame, 8);
    wait_readout();
    quiet_config(OP_START);
    for (int frame = 0; frame < 4; frame++) begin
      for (int bank = 0; bank < 4; bank++) begin
        // One word in cycles 1 and 2 to 5, cycle 4 meeting the first write at one edge
        for (int distance = 1; distance <= 4; distance++) bank_case(bank, '{0, distance}, '{0, 0});
        // One word in cycles 1, 2 and 3, then halves 0, 1 and 0
        bank_case(bank, '{0, 1, 2}, '{0, 0, 0});
        bank_case(bank, '{0, 1, 2}, '{0, 1, 0});
      end

      // Word 0, the first that the streamer reads, gets five counts in this
      // set, its last in the cycle before the switch and one more in the new
      // set in the next cycle. That last increment is the set's last in
      // flight, so it is in stage W when the set may start to stream.
      for (int i = 0; i < 5; i++) feeds[i % 4].push(event_for_index(model, random, 0));
      wait_lanes();
      wait_frame_end(due);
      feeds[0].push(event_for_index(model, random, 0), 0, due);
      feeds[0].push(event_for_index(model, random, 0), 0, due + 1);
      wait_lanes();
      wait_cycles(model.window + 8);
    end
    wait_readout();
  endtask

  // Triggers held high through a core reset and its clear give no edge, so
  // the first rising edge after the release starts the first interval
  task automatic test_trigger_reset();
    int lengths[2] = '{4, 9};
    watchdog_periods = 2400;
    foreach (lengths[round]) begin
      int frames_start;
      longint first_edges;
      longint start_edges;
      wait_readout();

      // Both triggers rise ahead of the reset and stay high through the clear
      @(posedge timebase_clk);
      #(timebase_half_ns);
      cardiac_trigger = 1;
      respiratory_trigger = 1;
      for (int kind = 0; kind < 2; kind++) begin
        trigger_due.push_back(cycle + TRIGGER_DELAY);
        trigger_kind.push_back(kind);
      end
      wait_cycles(8);
      core_reset(lengths[round]);
      wait_clear();
      write_register(ADDR_CARDIAC_GATES, 1);
      write_register(ADDR_RESP_GATES, 2);
      wait_readout();

      // Low for 10 ticks, then both rise. The second cardiac edge comes 20 ticks
      // after the first.
      cardiac_trigger = 0;
      respiratory_trigger = 0;
      fork
        heartbeat(0, '{10, 18});
        trigger_after(1, 10);
      join_none
      while (!model.cardiac.seen || !model.respiratory.seen) settle();
      first_edges = timebase_edges;
      frames_start = frames_seen;
      read_register(ADDR_RR_AVERAGE);
      start_run();
      wait_lanes();
      start_edges = timebase_edges;
      while (timebase_edges < start_edges + 8) settle();
      stop_run();
      wait_lanes();
      while (model.cardiac.avg == 0 && timebase_edges < start_edges + 40) settle();
      wait_cycles(TRIGGER_DELAY + 8);
      read_register(ADDR_RR_AVERAGE);
      wait_readout();
      if (frames_seen - frames_start != 1) fail($sformatf("run after a reset with triggers high gave %0d packets", frames_seen - frames_start));

      // A respiratory gate counted from the release would have stepped by now
      while (timebase_edges < first_edges + 60) settle();
      quiet_config(OP_START);
      start_edges = timebase_edges;
      while (timebase_edges < start_edges + 4) settle();
      quiet_config(OP_STOP);
      wait_readout();
      $display("TRIGGERRESET reset of %0d edges: RR_AVERAGE %0d expected after the second edge, %0d frame packets",
               lengths[round], model.cardiac.avg, frames_seen - frames_start);
      if (frames_seen - frames_start != 2) fail($sformatf("two runs after a reset with triggers high gave %0d packets", frames_seen - frames_start));
    end
  endtask

  // Lane 0 words at exact cycles, once every earlier count has settled
  task automatic counter_case(bit [31:0] words[$], int offsets[$]);
    longint base;
    wait_lanes();
    wait_cycles(model.window + 8);
    wait_readout();
    base = cycle + 4;
    foreach (words[i]) feeds[0].push(words[i], 0, base + offsets[i]);
    wait_lanes();
  endtask

  // ACCEPTED and REJECTED read on lane 0 count every lane 0 word ahead of the
  // data word and none behind it. Lanes 1 to 3 stay idle, so each read is exact.
  task automatic test_counter_read();
    bit [31:0] read_command;
    bit [31:0] binned;
    bit [31:0] discarded;
    watchdog_cycles = 20000;
    sector_setup();

    // A command replaced by a read of REJECTED 1 to 3 cycles later, stopped and running
    for (int running = 0; running < 2; running++) begin
      if (running) quiet_config(OP_START);
      for (int gap = 1; gap <= 3; gap++) begin
        counter_case('{command_word(OP_READ, ADDR_VIEW_BASE, tag), command_word(OP_READ, ADDR_REJECTED, tag + 1), data_word(0)},
                     '{0, gap, gap + 1});
        tag = (tag + 2) % 256;
      end
    end

    // An event between the command and the data word of a read
    for (int gap = 1; gap <= 3; gap++) begin
      binned = sinogram_event(model, random);
      counter_case('{command_word(OP_READ, ADDR_ACCEPTED, tag), binned, data_word(0)}, '{0, 1, gap + 1});
      tag = (tag + 1) % 256;
    end
    for (int gap = 1; gap <= 3; gap++) begin
      discarded = outside_event(model, random);
      counter_case('{command_word(OP_READ, ADDR_REJECTED, tag), discarded, data_word(0)}, '{0, 1, gap + 1});
      tag = (tag + 1) % 256;
    end

    // An event just ahead of the command
    for (int gap = 2; gap <= 3; gap++) begin
      discarded = outside_event(model, random);
      counter_case('{discarded, command_word(OP_READ, ADDR_REJECTED, tag), data_word(0)}, '{0, 1, gap});
      tag = (tag + 1) % 256;
    end

    // An event just behind the data word
    for (int address = ADDR_REJECTED; address <= ADDR_ACCEPTED; address++) begin
      read_command = command_word(OP_READ, address, tag);
      discarded = outside_event(model, random);
      binned = sinogram_event(model, random);
      counter_case('{read_command, data_word(0), (address == ADDR_REJECTED) ? discarded : binned}, '{0, 1, 2});
      tag = (tag + 1) % 256;
    end
    quiet_config(OP_STOP);
    wait_readout();
  endtask

  // A write of fewer gates holds a later gate at the new last one, so the next
  // run's label carries N - 1. The average is 40 ticks and the gates are 8, so
  // from 35 ticks after an edge both gates are 7. The last write of 0 counts as 1.
  task automatic test_gate_write();
    int addresses[3] = '{ADDR_CARDIAC_GATES, ADDR_RESP_GATES, ADDR_CARDIAC_GATES};
    int values[3] = '{4, 4, 0};
    watchdog_periods = 2400;
    sector_setup();
    write_register(ADDR_CARDIAC_GATES, 8);
    write_register(ADDR_RESP_GATES, 8);
    wait_readout();
    fork
      heartbeat(0, '{20, 38});
      heartbeat(1, '{20, 38});
    join
    while (model.cardiac.gate != 7 || model.respiratory.gate != 7) settle();
    foreach (addresses[i]) begin
      longint start_edges;
      write_register(addresses[i], values[i]);
      wait_readout();
      quiet_config(OP_START);
      wait_cycles(model.window + 8);
      for (int k = 0; k < 16; k++) feeds[k % 4].push(sinogram_event(model, random));
      start_edges = timebase_edges;
      while (timebase_edges < start_edges + 6) settle();
      wait_lanes();
      quiet_config(OP_STOP);
      wait_readout();
    end
  endtask

  task automatic finish_run();
    if (unknown_cycles > 0) begin
      $display("XCHECK control outputs unknown in %0d cycles, from cycle %0d to %0d", unknown_cycles, unknown_first, unknown_last);
    end else begin
      $display("XCHECK control outputs known in every cycle after reset");
    end
    $display("SUMMARY test %s seed %0d: %0d cycles, %0d frame packets, %0d replies, taken %0d %0d %0d %0d, %0d switches, %0d held flips, %0d ambiguous events",
             test_name, seed, cycle, frames_seen, replies_seen, lane_taken[0], lane_taken[1], lane_taken[2], lane_taken[3],
             model.switches, model.held_flips, model.ambiguous_events);
    if (watchdog_periods > 0) begin
      $display("WATCHDOG %.0f of %0d time-base periods", ($realtime - watchdog_from_ns) / (2 * timebase_half_ns), watchdog_periods);
    end else begin
      $display("WATCHDOG %0d of %0d cycles", cycle - watchdog_from_cycle, watchdog_cycles);
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish(0);
  endtask

  // Watchdog, counted from the start of the current test
  function automatic bit watchdog_expired();
    if (watchdog_periods > 0) return $realtime - watchdog_from_ns >= watchdog_periods * 2 * timebase_half_ns;
    return cycle - watchdog_from_cycle >= watchdog_cycles;
  endfunction

  initial begin
    #1;
    while (!watchdog_expired()) @(posedge clk);
    if (watchdog_periods > 0) fail($sformatf("watchdog after %0d time-base periods, %0d cycles", watchdog_periods, cycle));
    else fail($sformatf("watchdog after %0d cycles", cycle));
    finish_run();
  end

  // Tests by name
  task automatic run_test(string name);
    bit known = 1;
    case (name)
      "workload": test_workload();
      "config": test_config();
      "collisions": test_collisions();
      "switches": test_switches();
      "frames": test_frames();
      "stopwrite": test_stop_write();
      "corereset": test_core_reset();
      "tbreset": test_timebase_reset();
      "bothresets": test_both_resets();
      "backpressure": test_backpressure();
      "handover": test_handover();
      "bankloop": test_bank_loop();
      "triggerreset": test_trigger_reset();
      "counterread": test_counter_read();
      "gatewrite": test_gate_write();
      default: known = 0;
    endcase
    if (!known) fail($sformatf("no test named %s", name));
    if (model.running) fail($sformatf("test %s ended with acquisition running", name));
  endtask

  function automatic void split_tests(string text, ref string names[$]);
    int first = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        names.push_back(text.substr(first, index - 1));
        first = index + 1;
      end
    end
  endfunction

  // Run
  initial begin
    string test_names[$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 13.333;
    timebase_half_ns = 50.0;
    model = new(WINDOW);
    random = new(seed);
    timebase_phase_ns = 37.1237 + random.range(0, 999) / 100.0;
    foreach (feeds[lane]) feeds[lane] = new();
    flush_request = 0;
    cycle = 0;
    error_count = 0;
    reset_seen = 0;
    resets_seen = 0;
    reset_edges = 0;
    release_cycle = -1;
    readout_percent = 100;
    readout_hold = 0;
    stall_at_word = -1;
    timebase_enable = 1;
    timebase_sync = 0;
    timebase_edges = 0;
    last_tick = -1000;
    streak_start = 0;
    next_trigger_edge[0] = 64'h7FFF_FFFF_FFFF;
    next_trigger_edge[1] = 64'h7FFF_FFFF_FFFF;
    rate_from = 0;
    rate_to = 0;
    rate_events = 0;
    pending_seen = -1;
    first_take_armed = 0;
    probing = 0;
    traffic_stop = 0;
    unknown_cycles = 0;
    tag = 0;
    traffic_gap_percent = 0;
    traffic_outside_percent = 0;
    traffic_stray_percent = 0;
    traffic_depth = 2;
    watchdog_cycles = 400000;
    watchdog_periods = 0;
    watchdog_from_cycle = 0;
    watchdog_from_ns = 0.0;
    foreach (lane_data[lane]) lane_data[lane] = 0;
    lane_valid = 0;
    readout_ready = 1;
    cardiac_trigger = 0;
    respiratory_trigger = 0;
    scan_in = 0;
    scan_en = 0;
    test_mode = 0;
    rst_n = 1;
    timebase_rst_n = 1;

    // Both resets from the start
    #(1.3);
    rst_n = 0;
    timebase_rst_n = 0;
    repeat (3) @(posedge timebase_clk);
    #(10.0);
    timebase_rst_n = 1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    wait_clear();

    // A run can hold several tests, separated by commas. Each one after the
    // first starts from a core reset and its clear, with a watchdog of its own.
    split_tests(test_name, test_names);
    foreach (test_names[index]) begin
      if (index > 0) begin
        wait_lanes();
        wait_readout();
        core_reset();
        wait_clear();
        watchdog_from_cycle = cycle;
        watchdog_from_ns = $realtime;
        watchdog_periods = 0;
        watchdog_cycles = 400000;
      end
      run_test(test_names[index]);
    end

    // Every lane idles ready once the run is over
    wait_readout();
    model.flush();
    collect_model_errors();
    if (lane_ready !== 4'b1111) fail($sformatf("lanes %b not ready when idle", lane_ready));
    if (packet_words.size() != 0) fail("readout ended inside a packet");
    if (replies_inside_frames > 0) fail("reply inside a frame packet");
    finish_run();
  end

endmodule
