// Owns the two frame sets. Each set is free, open, closed or streaming, and
// counts its increments in flight from the tag in the mapper to the write in
// its bank, or to the discard. A label change while running flips the sets at
// once if the other set is free, else holds one flip with every lane stalled.
// After reset it zeroes all eight macros before any lane is accepted.
module shg_set_manager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stop,
  input  logic        end_of_table,
  input  logic [11:0] label,
  input  logic [3:0]  tag,
  input  logic [3:0]  discard,
  input  logic [3:0]  discard_set,
  input  logic [3:0]  stray,
  input  logic [3:0]  write_done,
  input  logic [3:0]  write_set,
  input  logic [3:0]  saturated,
  input  logic        stream_accept,
  input  logic        stream_done,
  output logic        running,
  output logic        open_set,
  output logic        hold,
  output logic        accept_enable,
  output logic        clearing,
  output logic [8:0]  clear_addr,
  output logic        both_free,
  output logic        flip_pending,
  output logic [2:0]  accept_count,
  output logic [3:0]  reject_count,
  output logic        stream_request,
  output logic        stream_set,
  output logic [11:0] stream_label,
  output logic        stream_end_of_run,
  output logic [31:0] stream_saturated
);

  typedef enum logic [1:0] {
    FREE      = 2'd0,
    OPEN      = 2'd1,
    CLOSED    = 2'd2,
    STREAMING = 2'd3
  } set_state_t;

  // Largest count in flight: the mapper stages and skid entries of four lanes,
  // four queues of up to 16 and three loop stages per bank stay below 256.
  localparam int FW = 8;

  set_state_t [1:0]      state;
  logic [1:0][FW-1:0]    in_flight;
  logic [1:0][FW-1:0]    in_flight_next;
  logic [1:0][11:0]      set_label;
  logic [1:0]            end_of_run;
  logic [1:0][31:0]      saturated_count;
  logic [1:0][31:0]      saturated_next;
  logic [11:0]           label_seen;
  logic                  pending;

  logic                  other_set;
  logic                  label_change;
  logic                  closing;
  logic                  want_flip;
  logic                  flip;
  logic                  candidate;
  logic [2:0]            tags;

  assign other_set    = !open_set;
  assign label_change = running && label != label_seen;
  assign closing      = running && (stop || end_of_table);
  assign want_flip    = running && !closing && (label_change || pending);
  assign flip         = want_flip && state[other_set] == FREE;

  // Oldest closed set streams first
  assign candidate      = state[other_set] == CLOSED ? other_set : open_set;
  assign stream_request = state[candidate] == CLOSED && in_flight[candidate] == '0;

  // Run control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      open_set   <= 1'b0;
      pending    <= 1'b0;
      label_seen <= '0;
      stream_set <= 1'b0;
    end else begin
      label_seen <= label;
      pending    <= want_flip && !flip;
      if (start) begin
        running  <= 1'b1;
        open_set <= 1'b0;
      end else if (closing) begin
        running <= 1'b0;
      end else if (flip) begin
        open_set <= other_set;
      end
      if (stream_accept) begin
        stream_set <= candidate;
      end
    end
  end

  // Set states and header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= {FREE, FREE};
      set_label  <= '0;
      end_of_run <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (start && s == 0) begin
          state[s]      <= OPEN;
          set_label[s]  <= label;
          end_of_run[s] <= 1'b0;
        end else if (flip && other_set == s[0]) begin
          state[s]      <= OPEN;
          set_label[s]  <= label;
          end_of_run[s] <= 1'b0;
        end else if ((flip || closing) && open_set == s[0]) begin
          state[s]      <= CLOSED;
          end_of_run[s] <= closing;
        end else if (stream_accept && candidate == s[0]) begin
          state[s] <= STREAMING;
        end else if (stream_done && stream_set == s[0]) begin
          state[s] <= FREE;
        end
      end
    end
  end

  // Increments in flight and saturations per set
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [FW-1:0] added;
      logic [FW-1:0] removed;
      logic [2:0]    hits;
      logic [32:0]   total;
      added   = open_set == s[0] ? FW'(tags) : '0;
      removed = '0;
      hits    = '0;
      for (int bank = 0; bank < 4; bank++) begin
        if (write_done[bank] && write_set[bank] == s[0]) begin
          removed = removed + 1'b1;
        end
        if (discard[bank] && discard_set[bank] == s[0]) begin
          removed = removed + 1'b1;
        end
        if (saturated[bank] && write_set[bank] == s[0]) begin
          hits = hits + 1'b1;
        end
      end
      in_flight_next[s] = in_flight[s] + added - removed;
      total = {1'b0, saturated_count[s]} + 33'(hits);
      if ((start && s == 0) || (flip && other_set == s[0])) begin
        saturated_next[s] = '0;
      end else begin
        saturated_next[s] = total[31:0] | {32{total[32]}};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight       <= '0;
      saturated_count <= '0;
    end else begin
      in_flight       <= in_flight_next;
      saturated_count <= saturated_next;
    end
  end

  // Zero every macro after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'd511) begin
        clearing <= 1'b0;
      end
    end
  end

  // Counts for the registers
  assign tags         = 3'(tag[0]) + 3'(tag[1]) + 3'(tag[2]) + 3'(tag[3]);
  assign accept_count = tags;
  assign reject_count = 4'(discard[0]) + 4'(discard[1]) + 4'(discard[2]) + 4'(discard[3])
                      + 4'(stray[0]) + 4'(stray[1]) + 4'(stray[2]) + 4'(stray[3]);

  assign hold              = pending || clearing;
  assign accept_enable     = !clearing;
  assign both_free         = state[0] == FREE && state[1] == FREE && !clearing;
  assign flip_pending      = pending;
  assign stream_label      = set_label[stream_set];
  assign stream_end_of_run = end_of_run[stream_set];
  assign stream_saturated  = saturated_count[stream_set];

endmodule
