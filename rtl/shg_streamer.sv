// Sends frame packets and configuration replies on the readout bus. A frame
// is three header words and the 2,048 words of the closed set in bin order,
// each read on port 1 and cleared on port 0 one edge later. Words pass a
// read stage, a capture stage and a small queue in front of the port flops,
// and a word is only issued when the queue has room for everything in flight,
// so backpressure on readout_ready never drops a word. Every packet leaves
// the bus before the next one starts, so at most one reply is held here and
// the reply queue's limit of two is what lane 0 sees.
module shg_streamer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 stream_request,
  output logic                 stream_accept,
  output logic                 stream_done,
  input  logic                 stream_set,
  input  logic [11:0]          stream_label,
  input  logic                 stream_end_of_run,
  input  logic [31:0]          stream_saturated,
  input  logic                 reply_valid,
  input  logic [31:0]          reply_word0,
  input  logic [31:0]          reply_word1,
  output logic                 reply_take,
  input  logic                 clearing,
  input  logic [8:0]           clear_addr,
  output logic [3:0][1:0]      bank_read,
  output logic [8:0]           bank_read_addr,
  output logic [3:0][1:0]      bank_clear,
  output logic [8:0]           bank_clear_addr,
  input  logic [1:0][3:0][31:0] bank_data,
  output logic [31:0]          readout_data,
  output logic                 readout_valid,
  output logic                 readout_last,
  input  logic                 readout_ready
);

  // Room for the five words that can be in flight at full rate
  localparam int QUEUE_WORDS = 5;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    DATA,
    FRAME_END,
    REPLY,
    REPLY_END
  } phase_t;

  typedef enum logic [2:0] {
    WORD_H0,
    WORD_H1,
    WORD_H2,
    WORD_DATA,
    WORD_R0,
    WORD_R1
  } word_t;

  phase_t      phase;
  logic [1:0]  header_count;
  logic [10:0] word_count;
  logic        reply_count;
  logic [15:0] sequence_number;

  // Issue stage
  logic        issue;
  word_t       issue_kind;
  logic        issue_last;
  logic        read_valid;
  word_t       read_kind;
  logic        read_last;
  logic [1:0]  read_bank;
  logic [8:0]  read_addr;

  // Capture stage
  logic        capture_valid;
  word_t       capture_kind;
  logic        capture_last;
  logic [1:0]  capture_bank;
  logic [8:0]  capture_addr;
  logic [31:0] memory_word;
  logic [31:0] capture_word;

  // Queue stage
  logic        queue_in_valid;
  logic [31:0] queue_in_data;
  logic        queue_in_last;
  logic [QUEUE_WORDS-1:0][31:0] queue_data;
  logic [QUEUE_WORDS-1:0]       queue_last;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [2:0]  queue_used;
  logic [2:0]  in_flight;
  logic        queue_pop;
  logic        port_load;
  logic        all_empty;
  logic [31:0] queue_head_data;
  logic        queue_head_last;

  // Credit for one more word
  assign in_flight = 3'(read_valid) + 3'(capture_valid) + 3'(queue_in_valid) + queue_used;
  // A packet starts on an empty path, so header and reply words always fit
  assign issue     = phase == HEADER || phase == REPLY || (phase == DATA && in_flight < 3'(QUEUE_WORDS));
  assign all_empty = !read_valid && !capture_valid && !queue_in_valid && queue_used == '0 && !readout_valid;

  assign stream_accept = phase == IDLE && stream_request;
  assign stream_done   = phase == FRAME_END && all_empty;

  always_comb begin
    issue_kind = WORD_DATA;
    issue_last = 1'b0;
    if (phase == HEADER) begin
      issue_kind = word_t'({1'b0, header_count});
    end else if (phase == REPLY) begin
      issue_kind = reply_count ? WORD_R1 : WORD_R0;
      issue_last = reply_count;
    end else begin
      issue_last = &word_count;
    end
  end

  // Packet sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= IDLE;
      header_count    <= '0;
      word_count      <= '0;
      reply_count     <= 1'b0;
      sequence_number <= '0;
    end else begin
      case (phase)
        IDLE: begin
          header_count <= '0;
          word_count   <= '0;
          reply_count  <= 1'b0;
          if (stream_request) begin
            phase <= HEADER;
          end else if (reply_valid) begin
            phase <= REPLY;
          end
        end
        HEADER: begin
          header_count <= header_count + 2'd1;
          if (header_count == 2'd2) begin
            phase <= DATA;
          end
        end
        DATA: begin
          if (issue) begin
            word_count <= word_count + 11'd1;
            if (&word_count) begin
              phase <= FRAME_END;
            end
          end
        end
        FRAME_END: begin
          if (all_empty) begin
            phase <= IDLE;
          end
        end
        REPLY: begin
          reply_count <= 1'b1;
          if (reply_count) begin
            phase <= REPLY_END;
          end
        end
        default: begin
          if (all_empty) begin
            phase <= IDLE;
          end
        end
      endcase
      if (start) begin
        sequence_number <= '0;
      end else if (stream_done) begin
        sequence_number <= sequence_number + 16'd1;
      end
    end
  end

  // Read stage: word w lives in bank w[1:0] ^ w[6:5] at address w[10:2]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid    <= issue;
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_kind    <= issue_kind;
    read_last    <= issue_last;
    read_bank    <= word_count[1:0] ^ word_count[6:5];
    read_addr    <= word_count[10:2];
    capture_kind <= read_kind;
    capture_last <= read_last;
    capture_bank <= read_bank;
    capture_addr <= read_addr;
  end

  // Macro ports: reads from the read stage, clears one edge later
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int s = 0; s < 2; s++) begin
        bank_read[bank][s]  = read_valid && read_kind == WORD_DATA && read_bank == bank[1:0] && stream_set == s[0];
        bank_clear[bank][s] = clearing
                            || (capture_valid && capture_kind == WORD_DATA && capture_bank == bank[1:0] && stream_set == s[0]);
      end
    end
  end

  assign bank_read_addr  = read_addr;
  assign bank_clear_addr = clearing ? clear_addr : capture_addr;

  // Capture stage
  assign memory_word = bank_data[stream_set][capture_bank];

  always_comb begin
    case (capture_kind)
      WORD_H0: capture_word = {8'hF5, stream_end_of_run, stream_set, stream_label[4:0],
                               stream_label[7:5], stream_label[11:8], 10'd0};
      WORD_H1: capture_word = {16'd0, sequence_number};
      WORD_H2: capture_word = stream_saturated;
      WORD_R0: capture_word = reply_word0;
      WORD_R1: capture_word = reply_word1;
      default: capture_word = memory_word;
    endcase
  end

  assign reply_take = capture_valid && capture_kind == WORD_R1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_in_valid <= 1'b0;
    end else begin
      queue_in_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    queue_in_data <= capture_word;
    queue_in_last <= capture_last;
  end

  // Word queue
  assign port_load = !readout_valid || readout_ready;
  assign queue_pop = port_load && queue_used != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_used <= '0;
    end else begin
      if (queue_in_valid) begin
        queue_tail <= queue_tail == 3'(QUEUE_WORDS - 1) ? '0 : queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head == 3'(QUEUE_WORDS - 1) ? '0 : queue_head + 3'd1;
      end
      queue_used <= queue_used + 3'(queue_in_valid) - 3'(queue_pop);
    end
  end

  // The three-bit pointers could name entries 5 to 7, which the queue does
  // not have: each entry is written and read through a compare of its own,
  // so that no index past entry 4 reaches the queue in either direction.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_WORDS; entry++) begin
      if (queue_in_valid && queue_tail == 3'(entry)) begin
        queue_data[entry] <= queue_in_data;
        queue_last[entry] <= queue_in_last;
      end
    end
  end

  always_comb begin
    queue_head_data = '0;
    queue_head_last = 1'b0;
    for (int entry = 0; entry < QUEUE_WORDS; entry++) begin
      if (queue_head == 3'(entry)) begin
        queue_head_data = queue_data[entry];
        queue_head_last = queue_last[entry];
      end
    end
  end

  // Port flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
      readout_data  <= '0;
      readout_last  <= 1'b0;
    end else if (port_load) begin
      readout_valid <= queue_used != '0;
      readout_data  <= queue_head_data;
      readout_last  <= queue_used != '0 && queue_head_last;
    end
  end

endmodule
