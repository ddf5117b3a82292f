// Stimulus functions of the SHG testbench
package shg_tb_pkg;
  import shg_model_pkg::*;

  // The generator is our own, so a seed gives the same traffic in every simulator
  class shg_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] x;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      x = state;
      x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
      x = x ^ (x >> 31);
      return x[31:0];
    endfunction

    // Uniform in low to high, both included
    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // Event word for one bin, drawn from the crystal pairs that map to it
  function automatic bit [31:0] event_for_bin(shg_model model, shg_random random, int plane, int view, int radial, bit delayed);
    bit [31:0] word;
    if (!try_event_for_bin(model, random, plane, view, radial, delayed, word)) begin
      $fatal(1, "no crystal pair maps to plane %0d view %0d radial %0d", plane, view, radial);
    end
    return word;
  endfunction

  function automatic bit try_event_for_bin(shg_model model, shg_random random, int plane, int view, int radial, bit delayed,
                                           output bit [31:0] word);
    int sum_half;
    int difference;
    int sum;
    int trans_a;
    int trans_b;
    int ring_sum;
    int ring_difference;
    int ring_a;
    int ring_b;
    int offset;
    int limit;
    int span;
    bit in_range;
    int bin;

    word = 0;
    offset = model.radial_offset;
    if (offset >= 1024) offset -= 2048;
    for (int attempt = 0; attempt < 64; attempt++) begin
      sum_half = (view + model.view_base) % 512;
      difference = (radial << model.radial_shift) - offset + random.range(0, (1 << model.radial_shift) - 1);
      sum = 2 * sum_half + (difference & 1);
      trans_a = (sum + difference) / 2;
      trans_b = (sum - difference) / 2;
      if (trans_a < 0 || trans_a > 511 || trans_b < 0 || trans_b > 511) continue;

      span = 1 << model.plane_shift;
      ring_sum = (plane << model.plane_shift) + random.range(0, span - 1);
      if (ring_sum > 126) continue;
      limit = model.max_ring_diff;
      if (limit > ring_sum) limit = ring_sum;
      if (limit > 126 - ring_sum) limit = 126 - ring_sum;
      ring_difference = random.range(-limit, limit);
      if (((ring_sum + ring_difference) & 1) != 0) begin
        if (ring_difference > -limit) ring_difference--;
        else ring_difference++;
      end
      if (((ring_sum + ring_difference) & 1) != 0) continue;
      ring_a = (ring_sum + ring_difference) / 2;
      ring_b = (ring_sum - ring_difference) / 2;
      if (ring_a < 0 || ring_a > 63 || ring_b < 0 || ring_b > 63) continue;

      word = {1'b0, delayed, ring_a[5:0], trans_a[8:0], ring_b[5:0], trans_b[8:0]};
      model.map_event(word, in_range, bin);
      if (in_range && bin == {plane[1:0], view[3:0], radial[4:0], delayed}) return 1;
    end
    return 0;
  endfunction

  function automatic bit [31:0] event_for_index(shg_model model, shg_random random, int index);
    return event_for_bin(model, random, index[11:10], index[9:6], index[5:1], index[0]);
  endfunction

  // Sinogram-shaped event: counts peak at the centre of every view
  function automatic bit [31:0] sinogram_event(shg_model model, shg_random random);
    int radial;
    int view;
    int plane;
    bit delayed;
    bit [31:0] word;

    // A mapping left at its reset values can't reach every bin, so we draw again
    for (int attempt = 0; attempt < 16; attempt++) begin
      radial = 16 + random.range(0, 7) + random.range(0, 7) + random.range(0, 7) + random.range(0, 7) - 14;
      view = random.range(0, 15);
      plane = random.range(0, 3);
      delayed = random.chance(10);
      if (try_event_for_bin(model, random, plane, view, radial, delayed, word)) return word;
    end
    return outside_event(model, random);
  endfunction

  // Event that the mapper discards
  function automatic bit [31:0] outside_event(shg_model model, shg_random random);
    bit [31:0] word;
    bit in_range;
    int bin;
    for (int attempt = 0; attempt < 256; attempt++) begin
      word = random.next();
      word[31] = 0;
      model.map_event(word, in_range, bin);
      if (!in_range) return word;
    end
    $fatal(1, "no event outside the range found");
    return 0;
  endfunction

  // Crystal pair near the sector, in range or not
  function automatic bit [31:0] near_event(shg_model model, shg_random random);
    int sum_half;
    int difference;
    int sum;
    int trans_a;
    int trans_b;
    int ring_a;
    int ring_b;
    for (int attempt = 0; attempt < 64; attempt++) begin
      sum_half = (model.view_base + random.range(-6, 22) + 512) % 512;
      difference = random.range(-90, 90);
      sum = 2 * sum_half + random.range(0, 1);
      if (((sum + difference) & 1) != 0) difference++;
      trans_a = (sum + difference) / 2;
      trans_b = (sum - difference) / 2;
      if (trans_a < 0 || trans_a > 511 || trans_b < 0 || trans_b > 511) continue;
      ring_a = random.range(0, 63);
      ring_b = random.chance(50) ? ring_a + random.range(-12, 12) : random.range(0, 63);
      if (ring_b < 0 || ring_b > 63) continue;
      return {1'b0, random.chance(20), ring_a[5:0], trans_a[8:0], ring_b[5:0], trans_b[8:0]};
    end
    return {1'b0, random.next() & 31'h7FFF_FFFF};
  endfunction

  // Configuration word with random fields, command or data
  function automatic bit [31:0] config_like(shg_random random, bit data);
    bit [31:0] word;
    word = random.next();
    word[31:30] = data ? 2'b11 : 2'b10;
    return word;
  endfunction

  // A bin index in the given bank
  function automatic int index_in_bank(shg_random random, int bank);
    int index;
    index = random.range(0, 4095);
    index[2:1] = bank[1:0] ^ index[7:6];
    return index;
  endfunction

  // Bank and word address of a bin index
  function automatic int bank_of(int index);
    return index[2:1] ^ index[7:6];
  endfunction

  function automatic int word_of(int index);
    return index[11:3];
  endfunction

endpackage
