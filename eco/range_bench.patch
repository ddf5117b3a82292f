--- a/model/shg_model.sv
+++ b/model/shg_model.sv
@@ -345,8 +345,11 @@
       ring_difference = ring_a - ring_b;
       if (ring_difference < 0) ring_difference = -ring_difference;
       plane = (ring_a + ring_b) >> plane_shift;
+      // A pair whose crystals share a transaxial index runs along the detector
+      // face, so it is out of range whatever its rings and other terms give
       in_range = view < 16 && radial >= 0 && radial <= 31
-              && ring_difference <= int'(max_ring_diff) && plane <= 3;
+              && ring_difference <= int'(max_ring_diff) && plane <= 3
+              && trans_a != trans_b;
       bin = in_range ? {plane[1:0], view[3:0], radial[4:0], word[30]} : 0;
     endfunction
 
--- a/tb/shg_tb_pkg.sv
+++ b/tb/shg_tb_pkg.sv
@@ -35,12 +35,23 @@
   // Event word for one bin, drawn from the crystal pairs that map to it
   function automatic bit [31:0] event_for_bin(shg_model model, shg_random random, int plane, int view, int radial, bit delayed);
     bit [31:0] word;
+    // Without a radial shift only a pair of one transaxial index reaches the
+    // bin at the offset, and the mapper rejects it. We take the bin four radial
+    // bins on instead, which lies in the same bank.
+    if (same_index_bin(model, radial)) radial ^= 4;
     if (!try_event_for_bin(model, random, plane, view, radial, delayed, word)) begin
       $fatal(1, "no crystal pair maps to plane %0d view %0d radial %0d", plane, view, radial);
     end
     return word;
   endfunction
 
+  function automatic bit same_index_bin(shg_model model, int radial);
+    int offset;
+    offset = model.radial_offset;
+    if (offset >= 1024) offset -= 2048;
+    return model.radial_shift == 0 && radial == offset;
+  endfunction
+
   function automatic bit try_event_for_bin(shg_model model, shg_random random, int plane, int view, int radial, bit delayed,
                                            output bit [31:0] word);
     int sum_half;
@@ -59,6 +70,7 @@
     int bin;
 
     word = 0;
+    if (same_index_bin(model, radial)) return 0;
     offset = model.radial_offset;
     if (offset >= 1024) offset -= 2048;
     for (int attempt = 0; attempt < 64; attempt++) begin
@@ -155,6 +167,49 @@
     return {1'b0, random.next() & 31'h7FFF_FFFF};
   endfunction
 
+  // Crystal pair at a view whose transaxial indices differ by the given
+  // amount. Its rings are ones that the mapping takes, and differ where it
+  // allows, unless any_rings asks for rings drawn from all 64.
+  function automatic bit [31:0] index_pair_event(shg_model model, shg_random random, int view, int difference, bit delayed,
+                                                 bit any_rings = 0);
+    int sum;
+    int trans_a;
+    int trans_b;
+    int ring_a;
+    int ring_b;
+    bit found;
+    bit [31:0] word;
+    bit in_range;
+    int bin;
+
+    sum = 2 * ((view + model.view_base) % 512) + (difference & 1);
+    trans_a = (sum + difference) / 2;
+    trans_b = (sum - difference) / 2;
+    if (trans_a < 0 || trans_a > 511 || trans_b < 0 || trans_b > 511) begin
+      $fatal(1, "no pair %0d indices apart at view %0d", difference, view);
+    end
+
+    found = 0;
+    for (int attempt = 0; attempt < 256 && !found; attempt++) begin
+      ring_a = random.range(0, 63);
+      ring_b = random.range(0, 63);
+      if (!any_rings) begin
+        ring_b = ring_a + random.range(-int'(model.max_ring_diff), model.max_ring_diff);
+        if (ring_b < 0 || ring_b > 63 || ((ring_a + ring_b) >> model.plane_shift) > 3) continue;
+        if (ring_a == ring_b && model.max_ring_diff != 0 && !random.chance(10)) continue;
+      end
+      found = 1;
+    end
+    if (!found) $fatal(1, "no rings found for a pair at view %0d", view);
+
+    word = {1'b0, delayed, ring_a[5:0], trans_a[8:0], ring_b[5:0], trans_b[8:0]};
+    if (difference != 0 && !any_rings) begin
+      model.map_event(word, in_range, bin);
+      if (!in_range) $fatal(1, "pair %08h, %0d indices apart, is out of range", word, difference);
+    end
+    return word;
+  endfunction
+
   // Configuration word with random fields, command or data
   function automatic bit [31:0] config_like(shg_random random, bit data);
     bit [31:0] word;
--- a/tb/shg_tb.sv
+++ b/tb/shg_tb.sv
@@ -758,6 +758,165 @@
       quiet_config(OP_STOP);
       wait_readout();
     end
+
+    // Same-index pairs under three mappings, each of which would bin them
+    // without the rule: alone in radial bin 16, then sharing radial bins 20
+    // and 25 with the pairs one index apart
+    for (int setting = 0; setting < 3; setting++) begin
+      case (setting)
+        0: begin
+          write_register(ADDR_VIEW_BASE, 288);
+          write_register(ADDR_RADIAL_OFFSET, 16);
+          write_register(ADDR_RADIAL_SHIFT, 0);
+          write_register(ADDR_PLANE_SHIFT, 5);
+          write_register(ADDR_MAX_RING_DIFF, 63);
+        end
+        1: begin
+          write_register(ADDR_VIEW_BASE, 440);
+          write_register(ADDR_RADIAL_OFFSET, 40);
+          write_register(ADDR_RADIAL_SHIFT, 1);
+          write_register(ADDR_PLANE_SHIFT, 4);
+          write_register(ADDR_MAX_RING_DIFF, 12);
+        end
+        2: begin
+          write_register(ADDR_VIEW_BASE, 96);
+          write_register(ADDR_RADIAL_OFFSET, 200);
+          write_register(ADDR_RADIAL_SHIFT, 3);
+          write_register(ADDR_PLANE_SHIFT, 6);
+          write_register(ADDR_MAX_RING_DIFF, 5);
+        end
+      endcase
+      wait_readout();
+      quiet_config(OP_START);
+      same_index_pairs(setting);
+      quiet_config(OP_STOP);
+      wait_readout();
+    end
+
+    // Pairs 256 apart binned in radial bin 5, which needs an offset above 255,
+    // between same-index pairs that such an offset puts out of range anyway
+    write_register(ADDR_VIEW_BASE, 200);
+    write_register(ADDR_RADIAL_OFFSET, 300);
+    write_register(ADDR_RADIAL_SHIFT, 3);
+    write_register(ADDR_PLANE_SHIFT, 5);
+    write_register(ADDR_MAX_RING_DIFF, 20);
+    wait_readout();
+    quiet_config(OP_START);
+    for (int i = 0; i < 64; i++) begin
+      feeds[i % 4].push(index_pair_event(model, random, pair_view(), (i % 3 == 0) ? 0 : -256, random.chance(50)));
+    end
+    wait_lanes();
+    wait_cycles(model.window + 8);
+    read_register(ADDR_REJECTED);
+    read_register(ADDR_ACCEPTED);
+    quiet_config(OP_STOP);
+    wait_readout();
+  endtask
+
+  // A view at which a pair one index apart exists on either side
+  function automatic int pair_view();
+    int view;
+    do view = random.range(0, 15);
+    while ((view + model.view_base) % 512 == 511);
+    return view;
+  endfunction
+
+  // Same-index pairs on every lane: alone, back to back, and mixed with
+  // events in range at their view, with REJECTED read after each part
+  task automatic same_index_pairs(int setting);
+    int same;
+    int apart;
+    int far;
+    int nearby;
+    int far_apart[$];
+    int radial;
+    int offset;
+    int view;
+    int top_plane;
+    same = 0;
+    apart = 0;
+    far = 0;
+    nearby = 0;
+    offset = model.radial_offset;
+    if (offset >= 1024) offset -= 2048;
+    radial = offset >>> model.radial_shift;
+    top_plane = 126 >> model.plane_shift;
+    if (top_plane > 3) top_plane = 3;
+
+    // Pairs 32, 64 or 128 apart that are binned. A compare of fewer bits
+    // than the whole sum would reject them as same-index pairs.
+    for (int distance = 32; distance <= 128; distance *= 2) begin
+      if ((offset - distance) >>> model.radial_shift >= 0) far_apart.push_back(-distance);
+      if ((offset + distance) >>> model.radial_shift <= 31) far_apart.push_back(distance);
+    end
+
+    // Alone
+    for (int lane = 0; lane < 4; lane++) begin
+      feeds[lane].push(index_pair_event(model, random, pair_view(), 0, random.chance(50)));
+      same++;
+      wait_lanes();
+      wait_cycles(model.window + 8);
+      read_register(ADDR_REJECTED);
+      wait_readout();
+    end
+
+    // Back to back, one lane at a time and then all four
+    for (int lane = 0; lane <= 4; lane++) begin
+      view = pair_view();
+      for (int i = 0; i < 12; i++) begin
+        for (int other = 0; other < 4; other++) begin
+          if (other != lane && lane != 4) continue;
+          feeds[other].push(index_pair_event(model, random, view, 0, random.chance(50)));
+          same++;
+        end
+      end
+      wait_lanes();
+      wait_cycles(model.window + 8);
+      read_register(ADDR_REJECTED);
+      read_register(ADDR_ACCEPTED);
+      wait_readout();
+    end
+
+    // Mixed with the binned pairs one index or further apart and with events
+    // in the nearby radial bins, eight words of one view at a time
+    for (int round = 0; round < 40; round++) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        view = pair_view();
+        for (int i = 0; i < 8; i++) begin
+          int pick;
+          pick = random.range(0, 99);
+          if (pick < 30) begin
+            feeds[lane].push(index_pair_event(model, random, view, 0, random.chance(50), random.chance(12)));
+            same++;
+          end else if (pick < 48) begin
+            feeds[lane].push(index_pair_event(model, random, view, 1, random.chance(50)));
+            apart++;
+          end else if (pick < 66) begin
+            feeds[lane].push(index_pair_event(model, random, view, -1, random.chance(50)));
+            apart++;
+          end else if (pick < 76 && far_apart.size() > 0) begin
+            feeds[lane].push(index_pair_event(model, random, view, far_apart[random.range(0, far_apart.size() - 1)],
+                                              random.chance(50)));
+            far++;
+          end else begin
+            feeds[lane].push(event_for_bin(model, random, random.range(0, top_plane), view, radial + random.range(-2, 2),
+                                           random.chance(50)));
+            nearby++;
+          end
+        end
+      end
+      if (round % 10 == 9) begin
+        read_register(ADDR_REJECTED);
+        wait_lanes();
+      end
+    end
+    wait_lanes();
+    wait_cycles(model.window + 8);
+    read_register(ADDR_REJECTED);
+    read_register(ADDR_ACCEPTED);
+    wait_readout();
+    $display("SAMEINDEX mapping %0d, radial bin %0d: %0d pairs of one index, %0d one index apart, %0d 32 to 128 apart, %0d in nearby bins, REJECTED %0d",
+             setting, radial, same, apart, far, nearby, model.rejected_low);
   endtask
 
   // Increments that meet on one bin, one word or one bank
