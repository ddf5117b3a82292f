// Reference model of the SHG histogrammer, at the level of lane words and packets
package shg_model_pkg;

  // Register map
  localparam int ADDR_STATUS = 8'h00;
  localparam int ADDR_CARDIAC_GATES = 8'h01;
  localparam int ADDR_RESP_GATES = 8'h02;
  localparam int ADDR_VIEW_BASE = 8'h03;
  localparam int ADDR_RADIAL_OFFSET = 8'h04;
  localparam int ADDR_RADIAL_SHIFT = 8'h05;
  localparam int ADDR_PLANE_SHIFT = 8'h06;
  localparam int ADDR_MAX_RING_DIFF = 8'h07;
  localparam int ADDR_FRAME_COUNT = 8'h08;
  localparam int ADDR_FRAME_UNIT = 8'h09;
  localparam int ADDR_REJECTED = 8'h10;
  localparam int ADDR_ACCEPTED = 8'h11;
  localparam int ADDR_TB_RESTARTS = 8'h12;
  localparam int ADDR_RR_AVERAGE = 8'h13;
  localparam int ADDR_FRAME_LENGTH = 8'h20;

  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_START = 2;
  localparam int OP_STOP = 3;

  localparam int FATE_DISCARD = -1;
  localparam int BINS = 4096;
  localparam int FRAME_WORDS = 2051;

  // Register width by address, 0 for an unused address
  function automatic int register_width(int address);
    case (address)
      ADDR_STATUS: return 4;
      ADDR_CARDIAC_GATES: return 5;
      ADDR_RESP_GATES: return 4;
      ADDR_VIEW_BASE: return 9;
      ADDR_RADIAL_OFFSET: return 11;
      ADDR_RADIAL_SHIFT: return 2;
      ADDR_PLANE_SHIFT: return 3;
      ADDR_MAX_RING_DIFF: return 6;
      ADDR_FRAME_COUNT: return 6;
      ADDR_FRAME_UNIT: return 16;
      ADDR_REJECTED: return 30;
      ADDR_ACCEPTED: return 30;
      ADDR_TB_RESTARTS: return 16;
      ADDR_RR_AVERAGE: return 26;
      default: return (address >= ADDR_FRAME_LENGTH && address <= ADDR_FRAME_LENGTH + 31) ? 24 : 0;
    endcase
  endfunction

  function automatic bit register_writable(int address);
    return (address >= ADDR_CARDIAC_GATES && address <= ADDR_FRAME_UNIT)
        || (address >= ADDR_FRAME_LENGTH && address <= ADDR_FRAME_LENGTH + 31);
  endfunction

  // Configuration words
  function automatic bit [31:0] command_word(int op, int address, int tag);
    return {2'b10, op[1:0], 12'h000, address[7:0], tag[7:0]};
  endfunction

  function automatic bit [31:0] data_word(int unsigned value);
    return {2'b11, value[29:0]};
  endfunction

  // One gate counter of the selector
  class shg_gate;
    int unsigned t;
    int unsigned avg;
    int unsigned acc;
    int unsigned gate;
    bit seen;

    function void clear();
      t = 0;
      avg = 0;
      acc = 0;
      gate = 0;
      seen = 0;
    endfunction

    function void tick(int unsigned gates);
      int unsigned n;
      n = (gates == 0) ? 1 : gates;
      if (t < 26'h3FF_FFFF) t++;
      if (avg != 0 && gate < n - 1) begin
        if (acc + n >= avg) begin
          acc = acc + n - avg;
          gate++;
        end else begin
          acc = acc + n;
        end
      end
    endfunction

    function void trigger();
      int difference;
      if (seen) begin
        if (avg == 0) begin
          avg = t;
        end else begin
          difference = int'(t) - int'(avg);
          avg = int'(avg) + (difference >>> 3);
        end
      end
      seen = 1;
      t = 0;
      acc = 0;
      gate = 0;
    endfunction

    // A write of fewer gates holds a later gate at the new last one
    function void hold(int unsigned gates);
      int unsigned n;
      n = (gates == 0) ? 1 : gates;
      if (gate > n - 1) gate = n - 1;
    endfunction

    // Ticks until the gate would next count up, with no trigger in between
    function int unsigned ticks_to_step(int unsigned gates);
      int unsigned n;
      n = (gates == 0) ? 1 : gates;
      if (avg == 0 || gate >= n - 1) return 32'h7FFF_FFFF;
      return (avg - acc + n - 1) / n;
    endfunction
  endclass

  // One expected frame packet
  class shg_packet;
    int index;
    int sequence_number;
    int set;
    int cardiac_gate;
    int resp_gate;
    int frame;
    bit label_known;
    bit end_of_run;
    bit closed;
    int unsigned count[BINS];
    int unsigned ambiguous_next[BINS];
    int unsigned ambiguous_none[BINS];
    int unsigned ambiguous_three[BINS];
    int unsigned events;

    function new(int index, int sequence_number);
      this.index = index;
      this.sequence_number = sequence_number;
      set = sequence_number % 2;
      label_known = 0;
      end_of_run = 0;
      closed = 0;
      events = 0;
      foreach (count[i]) begin
        count[i] = 0;
        ambiguous_next[i] = 0;
        ambiguous_none[i] = 0;
        ambiguous_three[i] = 0;
      end
    endfunction

    function bit [31:0] header0();
      return {8'hF5, end_of_run, set[0], frame[4:0], resp_gate[2:0], cardiac_gate[3:0], 10'h000};
    endfunction
  endclass

  typedef struct {
    bit event_word;
    int lane;
    longint cycle;
    int lane0_position;
    bit in_range;
    int bin;
  } item_t;

  typedef struct {
    longint cycle;
    int lane0_position;
    int fate;
    bit counter_clear;
  } boundary_t;

  typedef struct {
    bit [31:0] word0;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] mask;
  } reply_t;

  typedef struct {
    bit [31:0] word;
    int lane0_position;
  } held_word_t;

  class shg_model;
    int window;
    string errors[$];

    // Registers
    int unsigned cardiac_gates;
    int unsigned resp_gates;
    int unsigned view_base;
    int unsigned radial_offset;
    int unsigned radial_shift;
    int unsigned plane_shift;
    int unsigned max_ring_diff;
    int unsigned frame_count;
    int unsigned frame_unit;
    int unsigned frame_length[32];

    // Counters as ranges
    longint unsigned accepted_low;
    longint unsigned accepted_high;
    longint unsigned rejected_low;
    longint unsigned rejected_high;
    int unsigned restarts_low;
    int unsigned restarts_high;
    int rr_tolerance;

    // Selector
    shg_gate cardiac;
    shg_gate respiratory;
    int unsigned unit_ticks;
    longint timer_from;
    int unsigned units;
    int unsigned frame;
    int last_label;
    longint last_label_change;
    longint last_label_taken;
    int status_timebase;

    // Acquisition and sets
    bit running;
    int open_packet;
    int pending_packet;
    longint pending_since;
    int closed_queue[$];
    int next_sequence;
    shg_packet packets[$];
    int checked_packets;
    int unsigned carry_low[BINS];
    int unsigned carry_high[BINS];

    // Lanes
    int lane0_position;
    bit command_pending;
    bit [31:0] command;
    held_word_t held[$];
    longint held_since;
    int held_after;
    item_t items[$];
    boundary_t boundaries[$];

    // Replies
    reply_t replies[$];

    // Statistics
    string last_summary;
    int unsigned switches;
    int unsigned held_flips;
    int unsigned ambiguous_events;

    function new(int window = 64);
      this.window = window;
      cardiac = new();
      respiratory = new();
      reset_core(0);
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // Core reset: the clk domain returns to its reset state and all counts are lost
    function void reset_core(longint cycle);
      cardiac_gates = 8;
      resp_gates = 1;
      view_base = 0;
      radial_offset = 16;
      radial_shift = 0;
      plane_shift = 5;
      max_ring_diff = 63;
      frame_count = 1;
      frame_unit = 9999;
      foreach (frame_length[i]) frame_length[i] = 0;
      accepted_low = 0;
      accepted_high = 0;
      rejected_low = 0;
      rejected_high = 0;
      restarts_low = 0;
      restarts_high = 0;
      rr_tolerance = 0;
      cardiac.clear();
      respiratory.clear();
      unit_ticks = 0;
      units = 0;
      frame = 0;
      last_label = label();
      last_label_change = -1000000;
      last_label_taken = -1000000;
      running = 0;
      open_packet = -1;
      pending_packet = -1;
      closed_queue.delete();
      checked_packets = packets.size();
      foreach (carry_low[i]) begin
        carry_low[i] = 0;
        carry_high[i] = 0;
      end
      command_pending = 0;
      held.delete();
      held_after = 0;
      items.delete();
      boundaries.delete();
      replies.delete();
      add_boundary(cycle, -1, FATE_DISCARD, 0);
    endfunction

    // Label of the selector
    function int label();
      return {frame[4:0], respiratory.gate[2:0], cardiac.gate[3:0]};
    endfunction

    function int effective_gates(int unsigned gates);
      return (gates == 0) ? 1 : gates;
    endfunction

    // Bin mapping
    function void map_event(bit [31:0] word, output bit in_range, output int bin);
      int trans_a;
      int trans_b;
      int ring_a;
      int ring_b;
      int view;
      int radial;
      int ring_difference;
      int plane;
      int offset;
      trans_a = word[23:15];
      trans_b = word[8:0];
      ring_a = word[29:24];
      ring_b = word[14:9];
      view = (((trans_a + trans_b) >> 1) - int'(view_base)) & 511;
      offset = radial_offset;
      if (offset >= 1024) offset -= 2048;
      radial = (trans_a - trans_b + offset) >>> radial_shift;
      ring_difference = ring_a - ring_b;
      if (ring_difference < 0) ring_difference = -ring_difference;
      plane = (ring_a + ring_b) >> plane_shift;
      in_range = view < 16 && radial >= 0 && radial <= 31
              && ring_difference <= int'(max_ring_diff) && plane <= 3;
      bin = in_range ? {plane[1:0], view[3:0], radial[4:0], word[30]} : 0;
    endfunction

    // Epochs of event fate, split by boundaries
    function void add_boundary(longint cycle, int position, int fate, bit counter_clear);
      boundary_t boundary;
      boundary.cycle = cycle;
      boundary.lane0_position = position;
      boundary.fate = fate;
      boundary.counter_clear = counter_clear;
      boundaries.push_back(boundary);
    endfunction

    function int epoch_fate(int epoch);
      return boundaries[epoch].fate;
    endfunction

    // -1 before, 1 after, 0 either side
    function int relation(item_t item, boundary_t boundary);
      if (boundary.lane0_position >= 0 && item.lane == 0) begin
        return (item.lane0_position > boundary.lane0_position) ? 1 : -1;
      end
      if (item.cycle < boundary.cycle - window) return -1;
      if (item.cycle > boundary.cycle + window) return 1;
      return 0;
    endfunction

    // First and last epoch that an item can fall in
    function void epochs(item_t item, output int first, output int last);
      first = 0;
      last = boundaries.size() - 1;
      for (int i = 0; i < boundaries.size(); i++) begin
        if (relation(item, boundaries[i]) == 1) first = i;
      end
      for (int i = boundaries.size() - 1; i > first; i--) begin
        if (relation(item, boundaries[i]) == -1) last = i - 1;
      end
      if (last < first) last = first;
    endfunction

    function void commit(item_t item);
      int first;
      int last;
      int fate_first;
      int fate_last;
      bit clear_between;
      bit clear_after;
      bit may_discard;
      shg_packet packet;
      epochs(item, first, last);

      // Packet fates in the window, and whether it may be discarded
      fate_first = FATE_DISCARD;
      fate_last = FATE_DISCARD;
      may_discard = 0;
      for (int i = first; i <= last; i++) begin
        if (epoch_fate(i) == FATE_DISCARD) begin
          may_discard = 1;
        end else begin
          if (fate_first == FATE_DISCARD) fate_first = epoch_fate(i);
          fate_last = epoch_fate(i);
        end
      end
      clear_between = 0;
      clear_after = 0;
      for (int i = first + 1; i < boundaries.size(); i++) begin
        if (boundaries[i].counter_clear) begin
          if (i <= last) clear_between = 1;
          else clear_after = 1;
        end
      end

      // A start cleared the counters after this word counted
      if (clear_after) begin
        if (item.event_word && fate_first >= 0 && item.in_range) packets[fate_first].count[item.bin]++;
        return;
      end

      if (!item.event_word) begin
        rejected_high++;
        if (!clear_between) rejected_low++;
        return;
      end

      // A set that was open for a few cycles only: this packet, the next or none
      if (may_discard && fate_first != fate_last) begin
        if (fate_last != fate_first + 1) begin
          error($sformatf("model: event at cycle %0d may be discarded or fall in packet %0d or %0d", item.cycle, fate_first, fate_last));
        end
        ambiguous_events++;
        accepted_high++;
        if (!item.in_range) rejected_high++;
        else packets[fate_first].ambiguous_three[item.bin]++;
        return;
      end
      if (may_discard && fate_first != FATE_DISCARD) fate_first = FATE_DISCARD;

      if (fate_first == fate_last) begin
        if (fate_first == FATE_DISCARD) return;
        accepted_low++;
        accepted_high++;
        packet = packets[fate_first];
        packet.events++;
        if (!item.in_range) begin
          rejected_low++;
          rejected_high++;
        end else begin
          packet.count[item.bin]++;
        end
        return;
      end

      ambiguous_events++;
      if (fate_first == FATE_DISCARD || fate_last == FATE_DISCARD) begin
        accepted_high++;
        if (!item.in_range) begin
          rejected_high++;
        end else begin
          packet = packets[(fate_first == FATE_DISCARD) ? fate_last : fate_first];
          packet.ambiguous_none[item.bin]++;
        end
        return;
      end

      accepted_low++;
      accepted_high++;
      if (!item.in_range) begin
        rejected_low++;
        rejected_high++;
        return;
      end
      if (fate_last == fate_first + 1) begin
        packets[fate_first].ambiguous_next[item.bin]++;
      end else begin
        error($sformatf("model: event at cycle %0d spans packets %0d and %0d", item.cycle, fate_first, fate_last));
      end
    endfunction

    // Commit every item that no later boundary can move
    function void advance(longint cycle);
      while (items.size() > 0 && items[0].cycle < cycle - window) begin
        commit(items.pop_front());
      end
    endfunction

    // Lane 0 events still in flight that a counter read must count. A lane 0
    // event is placed exactly against the starts and stops, and a switch in its
    // window moves no count, so only a discard epoch or a later clear leaves it
    // uncounted. A table end that the model has not yet seen may still discard
    // such an event in the RTL, so none is counted while one is near.
    function void lane0_ahead(output longint unsigned accepted, output longint unsigned rejected);
      accepted = 0;
      rejected = 0;
      if (table_end_near()) return;
      foreach (items[k]) begin
        int first;
        int last;
        bit counted;
        if (items[k].lane != 0 || !items[k].event_word) continue;
        epochs(items[k], first, last);
        counted = 1;
        for (int i = first; i <= last; i++) begin
          if (epoch_fate(i) == FATE_DISCARD) counted = 0;
        end
        for (int i = first + 1; i < boundaries.size(); i++) begin
          if (boundaries[i].counter_clear) counted = 0;
        end
        if (!counted) continue;
        accepted++;
        if (!items[k].in_range) rejected++;
      end
    endfunction

    function bit table_end_near();
      int unsigned length;
      int unsigned ticks;
      length = frame_length[frame % 32];
      if (!running || length == 0 || frame + 1 < effective_gates(frame_count)) return 0;
      ticks = (length - units - 1) * (frame_unit + 1) + (frame_unit + 1 - unit_ticks);
      return ticks <= window;
    endfunction

    function void flush();
      while (items.size() > 0) commit(items.pop_front());
    endfunction

    function void push_item(bit event_word, int lane, bit [31:0] word, longint cycle, int position);
      item_t item;
      item.event_word = event_word;
      item.lane = lane;
      item.cycle = cycle;
      item.lane0_position = position;
      item.in_range = 0;
      item.bin = 0;
      if (event_word) map_event(word, item.in_range, item.bin);
      items.push_back(item);
    endfunction

    // A word taken on a lane
    function void lane_word(int lane, bit [31:0] word, longint cycle);
      if (lane != 0) begin
        push_item(!word[31], lane, word, cycle, -1);
        return;
      end
      lane0_position++;
      if (held.size() > 0) begin
        held_word_t entry;
        entry.word = word;
        entry.lane0_position = lane0_position;
        held.push_back(entry);
        held_after++;
        return;
      end
      lane0_decode(word, cycle, lane0_position);
    endfunction

    function void lane0_decode(bit [31:0] word, longint cycle, int position);
      if (!word[31]) begin
        push_item(1, 0, word, cycle, position);
      end else if (!word[30]) begin
        if (command_pending) begin
          rejected_low++;
          rejected_high++;
        end
        command_pending = 1;
        command = word;
      end else begin
        if (!command_pending) begin
          rejected_low++;
          rejected_high++;
        end else begin
          command_pending = 0;
          execute(command, word, cycle, position);
        end
      end
    endfunction

    function bit both_free();
      return open_packet < 0 && closed_queue.size() == 0;
    endfunction

    function void push_reply(int status, int op, int address, int tag, bit [31:0] low, bit [31:0] high, bit [31:0] mask);
      reply_t reply;
      reply.word0 = {8'hC5, status[3:0], op[1:0], 2'b00, address[7:0], tag[7:0]};
      reply.low = low;
      reply.high = high;
      reply.mask = mask;
      replies.push_back(reply);
    endfunction

    function int unsigned register_value(int address);
      case (address)
        ADDR_CARDIAC_GATES: return cardiac_gates;
        ADDR_RESP_GATES: return resp_gates;
        ADDR_VIEW_BASE: return view_base;
        ADDR_RADIAL_OFFSET: return radial_offset;
        ADDR_RADIAL_SHIFT: return radial_shift;
        ADDR_PLANE_SHIFT: return plane_shift;
        ADDR_MAX_RING_DIFF: return max_ring_diff;
        ADDR_FRAME_COUNT: return frame_count;
        ADDR_FRAME_UNIT: return frame_unit;
        ADDR_RR_AVERAGE: return cardiac.avg;
        default: begin
          if (address >= ADDR_FRAME_LENGTH && address <= ADDR_FRAME_LENGTH + 31) begin
            return frame_length[address - ADDR_FRAME_LENGTH];
          end
          return 0;
        end
      endcase
    endfunction

    function void set_register(int address, int unsigned value);
      int unsigned masked;
      masked = value & ((1 << register_width(address)) - 1);
      case (address)
        ADDR_CARDIAC_GATES: begin
          cardiac_gates = masked;
          cardiac.hold(cardiac_gates);
        end
        ADDR_RESP_GATES: begin
          resp_gates = masked;
          respiratory.hold(resp_gates);
        end
        ADDR_VIEW_BASE: view_base = masked;
        ADDR_RADIAL_OFFSET: radial_offset = masked;
        ADDR_RADIAL_SHIFT: radial_shift = masked;
        ADDR_PLANE_SHIFT: plane_shift = masked;
        ADDR_MAX_RING_DIFF: max_ring_diff = masked;
        ADDR_FRAME_COUNT: frame_count = masked;
        ADDR_FRAME_UNIT: frame_unit = masked;
        default: frame_length[address - ADDR_FRAME_LENGTH] = masked;
      endcase
    endfunction

    // Expected value of a register read, as a range and a mask of known bits
    function void read_value(int address, output bit [31:0] low, output bit [31:0] high, output bit [31:0] mask);
      longint unsigned pending_events;
      longint unsigned accepted_ahead;
      longint unsigned rejected_ahead;
      mask = 32'hFFFF_FFFF;
      pending_events = items.size();
      lane0_ahead(accepted_ahead, rejected_ahead);
      case (address)
        ADDR_STATUS: begin
          low = {28'h0, 1'b0, (pending_packet >= 0), status_timebase[0], running};
          high = low;
          if (status_timebase < 0) mask = 32'hFFFF_FFFD;
        end
        ADDR_ACCEPTED: begin
          low = accepted_low + accepted_ahead;
          high = accepted_high + pending_events;
        end
        ADDR_REJECTED: begin
          low = rejected_low + rejected_ahead;
          high = rejected_high + pending_events;
        end
        ADDR_TB_RESTARTS: begin
          low = restarts_low;
          high = restarts_high;
        end
        ADDR_RR_AVERAGE: begin
          low = (int'(cardiac.avg) > rr_tolerance) ? cardiac.avg - rr_tolerance : 0;
          high = cardiac.avg + rr_tolerance;
        end
        default: begin
          low = register_value(address);
          high = low;
        end
      endcase
    endfunction

    // A complete configuration packet leaves the intake
    function void execute(bit [31:0] command_word, bit [31:0] data, longint cycle, int position);
      int op;
      int address;
      int tag;
      bit [31:0] low;
      bit [31:0] high;
      bit [31:0] mask;
      op = command_word[29:28];
      address = command_word[15:8];
      tag = command_word[7:0];
      case (op)
        OP_READ: begin
          if (register_width(address) == 0) begin
            push_reply(2, op, address, tag, 0, 0, 32'hFFFF_FFFF);
          end else begin
            read_value(address, low, high, mask);
            push_reply(0, op, address, tag, low, high, mask);
          end
        end
        OP_WRITE: begin
          if (running) begin
            read_value(address, low, high, mask);
            if (register_width(address) == 0) begin
              low = 0;
              high = 0;
            end
            push_reply(1, op, address, tag, low, high, mask);
          end else if (!both_free()) begin
            hold(command_word, data, cycle, position);
          end else if (!register_writable(address)) begin
            if (register_width(address) == 0) begin
              push_reply(2, op, address, tag, 0, 0, 32'hFFFF_FFFF);
            end else begin
              read_value(address, low, high, mask);
              push_reply(2, op, address, tag, low, high, mask);
            end
          end else begin
            set_register(address, data[29:0]);
            check_label(cycle);
            push_reply(0, op, address, tag, register_value(address), register_value(address), 32'hFFFF_FFFF);
          end
        end
        OP_START: begin
          if (running) begin
            push_reply(3, op, address, tag, 0, 0, 32'hFFFF_FFFF);
          end else if (!both_free()) begin
            hold(command_word, data, cycle, position);
          end else begin
            start(cycle, position);
            push_reply(0, op, address, tag, 0, 0, 32'hFFFF_FFFF);
          end
        end
        OP_STOP: begin
          if (!running) begin
            push_reply(3, op, address, tag, 0, 0, 32'hFFFF_FFFF);
          end else begin
            close_run(cycle, position);
            push_reply(0, op, address, tag, 0, 0, 32'hFFFF_FFFF);
          end
        end
      endcase
    endfunction

    function void hold(bit [31:0] command_word, bit [31:0] data, longint cycle, int position);
      held_word_t entry;
      entry.word = command_word;
      entry.lane0_position = -1;
      held.push_back(entry);
      entry.word = data;
      entry.lane0_position = position;
      held.push_back(entry);
      held_since = cycle;
      held_after = 0;
    endfunction

    // Lane 0 goes on behind a held packet once both sets are free
    function void release_held(longint cycle);
      held_word_t queue[$];
      bit [31:0] command_word;
      if (held.size() == 0 || !both_free()) return;
      queue = held;
      held.delete();
      held_after = 0;
      command_word = queue.pop_front().word;
      command_pending = 0;
      begin
        held_word_t data;
        data = queue.pop_front();
        execute(command_word, data.word, cycle, data.lane0_position);
      end
      while (queue.size() > 0) begin
        held_word_t entry;
        entry = queue.pop_front();
        if (held.size() > 0) begin
          held.push_back(entry);
          held_after++;
        end else begin
          lane0_decode(entry.word, cycle, entry.lane0_position);
        end
      end
    endfunction

    // Acquisition
    function shg_packet new_packet();
      shg_packet packet;
      packet = new(packets.size(), next_sequence);
      next_sequence++;
      packets.push_back(packet);
      return packet;
    endfunction

    function void set_label(shg_packet packet, longint cycle);
      packet.cardiac_gate = cardiac.gate;
      packet.resp_gate = respiratory.gate;
      packet.frame = frame;
      packet.label_known = 1;
      last_label_taken = cycle;
      if (cycle - last_label_change < window) begin
        error($sformatf("bench: label of packet %0d taken %0d cycles after a label change", packet.sequence_number, cycle - last_label_change));
      end
    endfunction

    function void start(longint cycle, int position);
      shg_packet packet;
      running = 1;
      next_sequence = 0;
      unit_ticks = 0;
      // A tick that the model takes up to one cycle after the start still meets
      // the RTL's clear of the frame timer, so it does not count
      timer_from = cycle + 2;
      units = 0;
      frame = 0;
      accepted_low = 0;
      accepted_high = 0;
      rejected_low = 0;
      rejected_high = 0;
      restarts_low = 0;
      last_label = label();
      packet = new_packet();
      set_label(packet, cycle);
      open_packet = packet.index;
      add_boundary(cycle, position, packet.index, 1);
    endfunction

    function void close_run(longint cycle, int position);
      if (pending_packet >= 0) begin
        error($sformatf("model: run closed at cycle %0d with a flip pending", cycle));
      end
      packets[open_packet].end_of_run = 1;
      packets[open_packet].closed = 1;
      closed_queue.push_back(open_packet);
      open_packet = -1;
      running = 0;
      add_boundary(cycle, position, FATE_DISCARD, 0);
    endfunction

    function void switch_sets(longint cycle);
      shg_packet packet;
      switches++;
      packet = new_packet();
      add_boundary(cycle, -1, packet.index, 0);
      if (closed_queue.size() == 0) begin
        packets[open_packet].closed = 1;
        closed_queue.push_back(open_packet);
        set_label(packet, cycle);
        open_packet = packet.index;
      end else begin
        held_flips++;
        pending_packet = packet.index;
        pending_since = cycle;
      end
    endfunction

    function void flip(longint cycle);
      packets[open_packet].closed = 1;
      closed_queue.push_back(open_packet);
      open_packet = pending_packet;
      pending_packet = -1;
      set_label(packets[open_packet], cycle);
    endfunction

    function void check_label(longint cycle);
      int current;
      current = label();
      if (current == last_label) return;
      last_label = current;
      if (running && cycle - last_label_taken < window) begin
        error($sformatf("bench: label changed %0d cycles after a set took its label", cycle - last_label_taken));
      end
      if (running && pending_packet < 0) begin
        if (cycle - last_label_change < window) begin
          error($sformatf("bench: two switches %0d cycles apart", cycle - last_label_change));
        end
        switch_sets(cycle);
      end
      last_label_change = cycle;
    endfunction

    // Selector
    function void tick(longint cycle);
      cardiac.tick(cardiac_gates);
      respiratory.tick(resp_gates);
      if (running && cycle >= timer_from) begin
        unit_ticks++;
        if (unit_ticks == frame_unit + 1) begin
          unit_ticks = 0;
          units++;
          if (frame_length[frame % 32] != 0 && units == frame_length[frame % 32]) begin
            units = 0;
            if (frame + 1 >= effective_gates(frame_count)) begin
              close_run(cycle, -1);
              frame++;
              last_label = label();
              last_label_change = cycle;
              return;
            end
            frame++;
          end
        end
      end
      check_label(cycle);
    endfunction

    function void trigger(bit is_respiratory, longint cycle);
      if (is_respiratory) respiratory.trigger();
      else cardiac.trigger();
      check_label(cycle);
    endfunction

    // Ticks until the label can next change without a trigger
    function int unsigned ticks_to_change();
      int unsigned ticks;
      int unsigned to_frame;
      ticks = cardiac.ticks_to_step(cardiac_gates);
      if (respiratory.ticks_to_step(resp_gates) < ticks) ticks = respiratory.ticks_to_step(resp_gates);
      if (running && frame_length[frame % 32] != 0) begin
        to_frame = (frame_length[frame % 32] - units - 1) * (frame_unit + 1) + (frame_unit + 1 - unit_ticks);
        if (to_frame < ticks) ticks = to_frame;
      end
      return ticks;
    endfunction

    // Time base
    function void timebase_restarts(int unsigned low, int unsigned high);
      restarts_low = (restarts_low + low > 16'hFFFF) ? 16'hFFFF : restarts_low + low;
      restarts_high = (restarts_high + high > 16'hFFFF) ? 16'hFFFF : restarts_high + high;
    endfunction

    // The readout finished a frame packet, so its set is free
    function void frame_done(longint cycle);
      void'(closed_queue.pop_front());
      if (pending_packet >= 0 && closed_queue.size() == 0) flip(cycle);
      release_held(cycle);
    endfunction

    // Checks against the readout stream
    function string check_reply(bit [31:0] word0, bit [31:0] word1);
      reply_t reply;
      if (replies.size() == 0) return $sformatf("unexpected reply %08h %08h", word0, word1);
      reply = replies.pop_front();
      if (word0 != reply.word0) return $sformatf("reply word 0 is %08h, expected %08h", word0, reply.word0);
      if (reply.mask != 32'hFFFF_FFFF) begin
        if ((word1 & reply.mask) != (reply.low & reply.mask)) begin
          return $sformatf("reply %08h word 1 is %08h, expected %08h under mask %08h", word0, word1, reply.low, reply.mask);
        end
      end else if (word1 < reply.low || word1 > reply.high) begin
        if (reply.low == reply.high) return $sformatf("reply %08h word 1 is %08h, expected %08h", word0, word1, reply.low);
        return $sformatf("reply %08h word 1 is %08h, expected %08h to %08h", word0, word1, reply.low, reply.high);
      end
      return "";
    endfunction

    function string check_frame(bit [31:0] words[$], longint cycle);
      shg_packet packet;
      longint unsigned saturated_low;
      longint unsigned saturated_high;
      int mismatches;
      string text;
      if (closed_queue.size() == 0 || closed_queue[0] != checked_packets) begin
        return $sformatf("unexpected frame packet, header %08h %08h", words[0], words[1]);
      end
      packet = packets[checked_packets];
      checked_packets++;
      frame_done(cycle);
      if (!packet.label_known) return "model: frame packet without a label";
      text = "";
      if (words[0] != packet.header0()) begin
        text = $sformatf("H0 is %08h, expected %08h", words[0], packet.header0());
      end else if (words[1] != packet.sequence_number) begin
        text = $sformatf("H1 is %08h, expected %08h", words[1], packet.sequence_number);
      end
      saturated_low = 0;
      saturated_high = 0;
      mismatches = 0;
      begin
        longint unsigned sum_actual;
        longint unsigned sum_count;
        longint unsigned sum_carry;
        longint unsigned sum_next;
        longint unsigned sum_none;
        sum_actual = 0;
        sum_count = 0;
        sum_carry = 0;
        sum_next = 0;
        sum_none = 0;
        for (int word = 0; word < 2048; word++) sum_actual += words[3 + word][31:16] + words[3 + word][15:0];
        foreach (packet.count[bin]) begin
          sum_count += packet.count[bin];
          sum_carry += carry_low[bin];
          sum_next += packet.ambiguous_next[bin];
          sum_none += packet.ambiguous_none[bin];
        end
        last_summary = $sformatf("packet %0d set %0d: actual %0d, definite %0d, carried %0d, either this or next %0d, this or none %0d",
                                 packet.sequence_number, packet.set, sum_actual, sum_count, sum_carry, sum_next, sum_none);
      end
      for (int word = 0; word < 2048; word++) begin
        for (int half = 0; half < 2; half++) begin
          int bin;
          longint unsigned low;
          longint unsigned high;
          longint unsigned actual;
          bin = 2 * word + half;
          actual = half ? words[3 + word][31:16] : words[3 + word][15:0];
          low = packet.count[bin] + carry_low[bin];
          high = packet.count[bin] + carry_high[bin] + packet.ambiguous_next[bin] + packet.ambiguous_none[bin]
               + packet.ambiguous_three[bin];
          if (actual < ((low > 65535) ? 65535 : low) || actual > ((high > 65535) ? 65535 : high)) begin
            if (mismatches < 4 && text == "") begin
              text = $sformatf("packet %0d bin %0d (word %0d) is %0d, expected %0d", packet.sequence_number, bin, word, actual, low);
              if (high != low) text = $sformatf("%s to %0d", text, high);
            end
            mismatches++;
          end
          if (low > 65535) saturated_low += low - 65535;
          if (high > 65535) saturated_high += high - 65535;

          // Counts of the next packet that this one did not take
          begin
            longint extra;
            longint taken_low;
            longint taken_high;
            extra = longint'(actual) - longint'(packet.count[bin]);
            taken_low = extra - carry_high[bin] - packet.ambiguous_none[bin] - packet.ambiguous_three[bin];
            taken_high = extra - carry_low[bin];
            if (taken_low < 0) taken_low = 0;
            if (taken_low > packet.ambiguous_next[bin]) taken_low = packet.ambiguous_next[bin];
            if (taken_high > packet.ambiguous_next[bin]) taken_high = packet.ambiguous_next[bin];
            if (taken_high < taken_low) taken_high = taken_low;
            carry_low[bin] = packet.ambiguous_next[bin] - taken_high;
            carry_high[bin] = packet.ambiguous_next[bin] - taken_low + packet.ambiguous_three[bin];
          end
        end
      end
      if (saturated_low > 32'hFFFF_FFFF) saturated_low = 32'hFFFF_FFFF;
      if (saturated_high > 32'hFFFF_FFFF) saturated_high = 32'hFFFF_FFFF;
      if (text == "" && (words[2] < saturated_low || words[2] > saturated_high)) begin
        text = $sformatf("H2 is %0d, expected %0d", words[2], saturated_low);
      end
      if (mismatches > 1) text = $sformatf("%s, %0d bins wrong", text, mismatches);
      return text;
    endfunction

    function int frames_outstanding();
      return closed_queue.size() + ((open_packet >= 0) ? 1 : 0);
    endfunction
  endclass

endpackage
