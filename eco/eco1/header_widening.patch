Header beats now carry the tile's widening in tdata[13:12], as taken with the tile's beat 0;
bits 15:14 stay 0, and sample and trailer beats are unchanged.
The event formatter downstream rebuilds each region's core from its widened edges and needs the
widening each tile was cut with; following the WIDEN writes over AHB cannot give it, since a write
races the tile's capture.
The scoreboard and the output side's unit vectors expect the new bits, and the bench counts the
headers it checks at each widening; the reference model forms no header beats and is unchanged.
A tile whose beat 0 is taken while a write to its group is still crossing to clk may carry the
old or the new settings; the scoreboard checks it against the pair that its header's widening
names, and run regs races two WIDEN writes against a beat 0 and fails unless both tiles raced.

diff -ru a/rtl/decon_roi.v b/rtl/decon_roi.v
--- a/rtl/decon_roi.v
+++ b/rtl/decon_roi.v
@@ -62,6 +62,7 @@
     wire        info_group = sample_info[0];
     wire [15:0] info_count = sample_info[16:1];
     wire [11:0] info_base  = sample_info[28:17];
+    wire [1:0]  info_widen = sample_info[46:45];
 
     reg        group_q;
     reg [11:0] base_q;
@@ -258,7 +259,7 @@
     wire        push = start_accept | trailer_push | send;
     wire [11:0] header_number = info_base + {5'd0, FIRST_KEPT};
     wire [11:0] trailer_number = base_q + {5'd0, LAST_KEPT};
-    wire [31:0] push_data = start_accept ? {info_count, 4'h0, header_number}
+    wire [31:0] push_data = start_accept ? {info_count, 2'b00, info_widen, header_number}
                           : (trailer_push ? {sample_count_q, 4'h1, trailer_number}
                           : {send_value, send_wire, emit_number_q});
     wire [1:0]  push_user = {start_accept | trailer_push, start_accept ? info_group : group_q};
diff -ru a/tb/azov_decon_tb.sv b/tb/azov_decon_tb.sv
--- a/tb/azov_decon_tb.sv
+++ b/tb/azov_decon_tb.sv
@@ -166,6 +166,7 @@
             fail("tiles left in the block at the end of the run");
             u_score.report_pending();
         end
+        u_score.report_header_widenings();
         total = total_errors();
         if (total == 0) $display("BENCH PASS");
         else $display("BENCH FAIL %s: %0d errors", run_name, total);
@@ -409,6 +410,7 @@
             fail($sformatf("%s %03h answered %s", write ? "write to" : "read of", host_addr,
                            u_ahb.list_resp[0] ? "ERROR" : "OKAY"));
         else if (write && !host_error) note_write(host_addr, host_data);
+        else if (!write && host_addr == STATUS && !host_result[CONFIG_BUSY]) u_score.settings_settled();
     endtask
 
     task automatic serve_host();
@@ -996,6 +998,7 @@
         logic        bad_write[7] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1};
         logic [2:0]  bad_size[7] = '{3'd2, 3'd2, 3'd0, 3'd1, 3'd1, 3'd0, 3'd3};
         logic        traffic_done;
+        int          raced_before;
 
         start_block();
 
@@ -1118,6 +1121,24 @@
         check_irq("FRAME_ERR cleared");
         reg_write(STATUS, 32'h1);
         check_irq("both events cleared");
+
+        // WRITES RACING A BEAT 0
+        // Each write changes its group's widening, so the header shows which settings the tile
+        // took. The first beat 0 is taken within two clk cycles of its write, before the snapshot
+        // can reach clk; the second about ten cycles after, past the capture but with the
+        // transfer still in flight.
+        raced_before = u_score.raced_headers;
+        reg_write(GROUP0, 32'h0002_001E);
+        send_tile("random1", 1'b0);
+        stream_idle();
+        wait_drained("tile racing a GROUP0 write");
+        reg_write(GROUP1, 32'h0002_001E);
+        wait_clk(8);
+        send_tile("tracks", 1'b1);
+        stream_idle();
+        wait_drained("tile racing a GROUP1 write");
+        if (u_score.raced_headers - raced_before != 2)
+            fail($sformatf("%0d of 2 tiles raced a configuration write", u_score.raced_headers - raced_before));
     endtask
 
     // RUN SPECTRUM
diff -ru a/tb/decon_scoreboard.sv b/tb/decon_scoreboard.sv
--- a/tb/decon_scoreboard.sv
+++ b/tb/decon_scoreboard.sv
@@ -164,11 +164,36 @@
     int tick_base[2] = '{0, 0};
     int spectrum = -1;                      // loaded spectrum, -1 when unknown
 
+    // SETTINGS IN FLIGHT
+    // A write reaches clk through the configuration handshake, and a beat 0 taken meanwhile may
+    // get the group's old or new settings. CONFIG_BUSY falls at most 220 ns after the write ends:
+    // a write behind a transfer in flight waits up to 80 ns for that acknowledge to clear, then
+    // the request, the capture and the acknowledge cross two-stage synchronizers in 140 ns more.
+    // The window is 30 clk cycles, 250 ns, or less if a STATUS read finds CONFIG_BUSY low.
+    localparam int RACE_CYCLES = 30;
+    localparam int CHOICES = 3;
+
+    typedef struct {
+        int     group;
+        int     threshold;
+        int     widening;
+        longint expires;                    // last cycle on which clk may still hold it
+    } replaced_setting;
+
+    replaced_setting replaced[$];
+
     function automatic void set_group(input int group, input int level, input int width);
+        while (replaced.size() > 0 && replaced[0].expires < cycle) void'(replaced.pop_front());
+        if (level != threshold[group] || width != widening[group])
+            replaced.push_back('{group, threshold[group], widening[group], cycle + RACE_CYCLES});
         threshold[group] = level;
         widening[group] = width;
     endfunction
 
+    function automatic void settings_settled();
+        replaced.delete();
+    endfunction
+
     function automatic void restart_numbering();
         tile_count = '{0, 0};
         tick_base = '{0, 0};
@@ -176,11 +201,13 @@
 
     // INPUT FRAMING
     typedef struct {
-        int     expected;
+        int     expected;                   // case of the settings the header names
         int     tile;
         int     group;
-        int     threshold;
-        int     widening;
+        int     choices;                    // 1 unless a write raced beat 0
+        int     threshold[CHOICES];         // newest first
+        int     widening[CHOICES];
+        int     cases[CHOICES];
         int     count;
         int     base;
         longint first_cycle;
@@ -215,6 +242,7 @@
         arriving.base = tick_base[arriving.group];
         arriving.serial = serial++;
         arriving.expected = -1;
+        arriving.cases = '{default: -1};
         tile_count[arriving.group] = (tile_count[arriving.group] + 1) % 65536;
         tick_base[arriving.group] = (tick_base[arriving.group] + 96) % 4096;
         if (!frame_ordered) begin
@@ -224,12 +252,14 @@
             fail($sformatf("%s completes while the spectrum is not a known one",
                            tile_names[arriving.tile]));
         end else begin
-            arriving.expected = find_expected(arriving.tile, spectrum, arriving.threshold,
-                                              arriving.widening);
-            if (arriving.expected < 0)
-                fail($sformatf("no expected file for %s", expected_file(arriving.tile, spectrum,
-                                                                      arriving.threshold,
-                                                                      arriving.widening)));
+            for (int c = 0; c < arriving.choices; c++) begin
+                arriving.cases[c] = find_expected(arriving.tile, spectrum, arriving.threshold[c],
+                                                  arriving.widening[c]);
+                if (arriving.cases[c] < 0)
+                    fail($sformatf("no expected file for %s", expected_file(arriving.tile, spectrum,
+                                                                          arriving.threshold[c],
+                                                                          arriving.widening[c])));
+            end
         end
         pending.push_back(arriving);
         first_cycles.push_back(arriving.first_cycle);
@@ -238,6 +268,34 @@
         frame_beat = 0;
     endfunction
 
+    // The header tells raced settings apart by their widening alone.
+    function automatic void take_settings(input int group);
+        bit known;
+        arriving.choices = 1;
+        arriving.threshold[0] = threshold[group];
+        arriving.widening[0] = widening[group];
+        for (int i = replaced.size() - 1; i >= 0; i--) begin
+            if (replaced[i].group != group || replaced[i].expires < cycle + 1) continue;
+            known = 1'b0;
+            for (int c = 0; c < arriving.choices; c++) begin
+                if (replaced[i].widening != arriving.widening[c]) continue;
+                known = 1'b1;
+                if (replaced[i].threshold != arriving.threshold[c])
+                    fail($sformatf("thresholds %0d and %0d of group %0d race a beat 0 with the same widening %0d",
+                                   arriving.threshold[c], replaced[i].threshold, group,
+                                   replaced[i].widening));
+            end
+            if (known) continue;
+            if (arriving.choices == CHOICES) begin
+                fail($sformatf("more than %0d settings of group %0d race a beat 0", CHOICES, group));
+                break;
+            end
+            arriving.threshold[arriving.choices] = replaced[i].threshold;
+            arriving.widening[arriving.choices] = replaced[i].widening;
+            arriving.choices++;
+        end
+    endfunction
+
     function automatic void input_beat(input logic [31:0] data, input logic group, input logic last);
         beats_accepted++;
         if (source_tile >= 0 && data !== input_word(source_tile, source_beat))
@@ -253,8 +311,7 @@
             frame_beat = 0;
             arriving.group = int'(group);
             arriving.tile = source_tile;
-            arriving.threshold = threshold[group];
-            arriving.widening = widening[group];
+            take_settings(int'(group));
             arriving.first_cycle = cycle + 1;
             frame_ordered = source_tile >= 0 && source_beat == 0;
         end else if (source_tile != arriving.tile || source_beat != frame_beat) begin
@@ -279,6 +336,10 @@
     int     out_bad = 0;
     int     headers = 0;
     int     trailers = 0;
+    int     header_widenings[4] = '{0, 0, 0, 0};     // headers checked, by widening
+    int     raced_headers = 0;              // tiles whose beat 0 raced a write
+    int     raced_old = 0;
+    int     raced_new = 0;
     int     latencies[$];                   // last input beat to header, cycles
 
     function automatic void compare(input string kind, input logic [31:0] want_data,
@@ -297,7 +358,10 @@
     function automatic void output_beat(input logic [31:0] data, input logic [1:0] user,
                                         input logic last);
         logic [31:0] word;
+        logic [31:0] header;
         logic [1:0]  group_bits;
+        int          choice;
+        string       allowed;
 
         if (!out_active) begin
             if (pending.size() == 0) begin
@@ -309,13 +373,41 @@
             out_active = 1'b1;
             out_index = 0;
             out_bad = 0;
-            out_samples = current.expected >= 0 ? int'(expected_words[current.expected * SPAN]) : -1;
             headers++;
             latencies.push_back(int'(cycle + 1 - current.last_cycle));
             group_bits = {1'b0, current.group[0]};
-            compare("header",
-                    {current.count[15:0], 4'h0, 12'((current.base + 16) % 4096)},
-                    2'b10 | group_bits, 1'b0, data, user, last);
+
+            // A tile cut while a write was crossing may carry either settings, and the widening
+            // in its header picks the case that its samples are checked against.
+            choice = 0;
+            allowed = $sformatf("%0d", current.widening[0]);
+            for (int c = 1; c < current.choices; c++) begin
+                allowed = $sformatf("%s or %0d", allowed, current.widening[c]);
+                if (data[13:12] === 2'(current.widening[c])) choice = c;
+            end
+            if (current.choices > 1) begin
+                raced_headers++;
+                if (data[13:12] === 2'(current.widening[choice])) begin
+                    if (choice == 0) raced_new++;
+                    else raced_old++;
+                end
+            end
+            current.expected = current.cases[choice];
+            out_samples = current.expected >= 0 ? int'(expected_words[current.expected * SPAN]) : -1;
+
+            // The widening is the one taken with beat 0. The group's setting may have been
+            // written again since, while the tile was in the block.
+            header = {current.count[15:0], 2'b00, 2'(current.widening[choice]),
+                      12'((current.base + 16) % 4096)};
+            header_widenings[current.widening[choice]]++;
+            if (data[13:12] !== header[13:12]) begin
+                out_bad++;
+                fail($sformatf("tile %0d (%s, group %0d, count %0d) header widening bits 13:12 expected %s got %0d",
+                               current.serial, current.tile >= 0 ? tile_names[current.tile] : "?",
+                               current.group, current.count, allowed, data[13:12]));
+            end
+            compare("header", {header[31:14], data[13:12], header[11:0]}, 2'b10 | group_bits, 1'b0,
+                    data, user, last);
             out_index = 1;
             return;
         end
@@ -375,9 +467,11 @@
         restart_numbering();
     end
 
+    // clk keeps its settings until the reset snapshot that follows the release, but its enable
+    // falls within three cycles, so only a beat 0 right after the fall can still take the old ones.
     always @(negedge hresetn) begin
-        threshold = '{32767, 32767};
-        widening = '{0, 0};
+        set_group(0, 32767, 0);
+        set_group(1, 32767, 0);
     end
 
     always @(negedge clk) begin
@@ -421,6 +515,13 @@
         return pending.size() == 0 && !out_active && !frame_active && !discarding;
     endfunction
 
+    function automatic void report_header_widenings();
+        $display("header widening checked: w0 %0d w1 %0d w2 %0d w3 %0d", header_widenings[0],
+                 header_widenings[1], header_widenings[2], header_widenings[3]);
+        $display("header widening raced: %0d tiles, old %0d new %0d", raced_headers, raced_old,
+                 raced_new);
+    endfunction
+
     function automatic void report_pending();
         $display("%0.1f ns %0d tiles waiting for output, output tile active %b (beat %0d), input beat %0d, discarding %b",
                  $realtime, pending.size(), out_active, out_index, frame_beat, discarding);
diff -ru a/tb/unit/output_side_vectors.py b/tb/unit/output_side_vectors.py
--- a/tb/unit/output_side_vectors.py
+++ b/tb/unit/output_side_vectors.py
@@ -107,7 +107,7 @@
         for t in range(model.FIRST_TICK, model.LAST_TICK + 1):
             ys += [v & 0xFFFF for v in y[t]]
 
-        beats.append(beat_word(0, 2 | group, (count << 16) | ((base + 16) % 4096)))
+        beats.append(beat_word(0, 2 | group, (count << 16) | (widen << 12) | ((base + 16) % 4096)))
         for word in expected[1:]:
             tick = (base + (word & 0xFFF)) % 4096
             beats.append(beat_word(0, group, (word & 0xFFFFF000) | tick))
