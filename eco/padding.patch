--- a/rtl/expander/rfe_expander_decode.sv
+++ b/rtl/expander/rfe_expander_decode.sv
@@ -4,7 +4,9 @@
 // that has to wait for a free slot. A table write header is only remembered,
 // and the word after it, whatever its bits, becomes one table write item that
 // carries the header's row and table. The row data waits in a holding register
-// that the address stage copies from two advancing cycles later.
+// that the address stage copies from two advancing cycles later. A padding
+// word (kind 3 outside a packet) is taken and dropped here, so it never
+// reaches the issue stage.
 module rfe_expander_decode
   import rfe_pkg::*;
 (
@@ -81,11 +83,14 @@
   end
 
   // item register
+  // Headers and padding words make no item. Outside a packet both have
+  // kind[0] set and hits and status requests have it clear, so the side
+  // term is one bit of the head word.
   always_ff @(posedge clk) begin
     if (!reset_n)
       item_valid <= 1'b0;
     else if (advance)
-      item_valid <= take & !is_header;
+      item_valid <= take & (expect_data | !kind[0]);
   end
 
   always_ff @(posedge clk) begin
--- a/model/rfe_model.sv
+++ b/model/rfe_model.sv
@@ -11,7 +11,7 @@
     WORD_HEADER,
     WORD_ROW_DATA,
     WORD_STATUS,
-    WORD_RESERVED
+    WORD_PADDING
   } word_use_t;
 
   class rfe_record;
@@ -161,7 +161,7 @@
         row_data_next = 0;
         table_rows[header_table][header_row] = word;
         table_known[header_table][header_row] = 1;
-        push_status(2'd1, 1'b0, header_row, header_table, 1'b1);
+        push_status(2'd1, header_row, header_table, 1'b1);
         return WORD_ROW_DATA;
       end
       case (word[127:126])
@@ -176,24 +176,24 @@
           return WORD_HEADER;
         end
         2'd2: begin
-          push_status(2'd2, 1'b0, 8'd0, 1'b0, 1'b0);
+          push_status(2'd2, 8'd0, 1'b0, 1'b0);
           return WORD_STATUS;
         end
+        // padding: taken and dropped, no record and no counter
         default: begin
-          push_status(2'd3, 1'b1, 8'd0, 1'b0, 1'b0);
-          return WORD_RESERVED;
+          return WORD_PADDING;
         end
       endcase
     endfunction
 
     // The counters stop short of the packet itself, so it is counted after its record is built.
-    function void push_status(bit [1:0] kind, bit error, bit [7:0] row, bit table_index, bit table_write);
+    function void push_status(bit [1:0] kind, bit [7:0] row, bit table_index, bit table_write);
       rfe_record status;
       status = new();
       status.is_status = 1;
+      // the error bit [2] stays 0
       status.status_word = '0;
       status.status_word[1:0] = kind;
-      status.status_word[2] = error;
       status.status_word[15:8] = row;
       status.status_word[16] = table_index;
       status.status_word[28:24] = 5'(open_documents.num());
--- a/tb/rfe_stimulus_pkg.sv
+++ b/tb/rfe_stimulus_pkg.sv
@@ -55,7 +55,7 @@
     return word;
   endfunction
 
-  function automatic bit [127:0] reserved_word(bit [125:0] filler);
+  function automatic bit [127:0] padding_word(bit [125:0] filler);
     return {2'd3, filler};
   endfunction
 
--- a/tb/rfe_tb.sv
+++ b/tb/rfe_tb.sv
@@ -94,6 +94,7 @@
   longint words_accepted = 0;
   longint hits_accepted = 0;
   longint stall_cycles = 0;
+  longint padding_accepted = 0;
   int next_tag = 1;
   int unsigned next_document = 32'h0001_0000;
 
@@ -105,6 +106,9 @@
   int ready_rises = 0;
   int first_accesses = 0;
   int last_ready_rise = 0;
+  longint ready_rise_cycle = 0;
+  bit score_release_watch = 1'b0;
+  int score_release_padding = 0;
 
   // feature side
   ready_mode_t ready_mode = READY_HIGH;
@@ -146,8 +150,8 @@
     if (send_queue.size() > 0 || presenting) begin
       note_error($sformatf("%0d words were never accepted", send_queue.size() + int'(presenting)));
     end
-    $display("summary: test %s seed %0d, %0d words and %0d hits accepted, %0d records matched, %0d dropped by resets, %0d cut by score resets, %0d core and %0d score resets, hit_ready last rose %0d cycles after a core reset, %0d clk_core cycles",
-             test_name, seed, words_accepted, hits_accepted, model.matched_count, model.dropped_count, cut_records, core_resets, score_resets, last_ready_rise, core_cycle);
+    $display("summary: test %s seed %0d, %0d words, %0d hits and %0d padding words accepted, %0d records matched, %0d dropped by resets, %0d cut by score resets, %0d core and %0d score resets, hit_ready last rose %0d cycles after a core reset, %0d clk_core cycles",
+             test_name, seed, words_accepted, hits_accepted, padding_accepted, model.matched_count, model.dropped_count, cut_records, core_resets, score_resets, last_ready_rise, core_cycle);
     if (errors == 0) begin
       $display("BENCH PASS");
     end
@@ -229,6 +233,7 @@
         ready_watch = 1'b0;
         ready_rises++;
         last_ready_rise = edges_since_release - 1;
+        ready_rise_cycle = core_cycle;
         if (last_ready_rise < READY_CLEAR_CYCLES || last_ready_rise > READY_CLEAR_CYCLES + READY_CLEAR_SLACK) begin
           fail($sformatf("hit_ready rose %0d clk_core cycles after the release of rst_core_n, the interface gives %0d", last_ready_rise, READY_CLEAR_CYCLES));
         end
@@ -242,6 +247,14 @@
       end
     end
 
+    // the first clk_core edge after rst_score_n rises
+    if (score_release_watch) begin
+      score_release_watch = 1'b0;
+      if (hit_valid && hit_ready && hit_data[127:126] == 2'd3) begin
+        score_release_padding++;
+      end
+    end
+
     if (hit_valid && !hit_ready) begin
       stall_cycles++;
     end
@@ -259,6 +272,9 @@
       if (word_use == WORD_HIT) begin
         hits_accepted++;
       end
+      if (word_use == WORD_PADDING) begin
+        padding_accepted++;
+      end
       if (presented_tag != 0) begin
         accepted_cycle[presented_tag] = core_cycle;
       end
@@ -428,6 +444,7 @@
 
   always @(posedge rst_score_n) begin
     model.score_reset_released();
+    score_release_watch = 1'b1;
   end
 
   // A word always waits through a core reset, so that the first cycle with
@@ -526,7 +543,7 @@
     end
   endfunction
 
-  // Interleaved documents, status requests, reserved words and table writes.
+  // Interleaved documents, status requests, padding words and table writes.
   // At most max_open documents are open at once, counting the new one.
   function automatic void random_traffic(int words, int max_open, int status_chance, int write_chance);
     open_document_t open[$];
@@ -541,7 +558,7 @@
           send(status_request());
         end
         else begin
-          send(reserved_word({stimulus.next(), stimulus.next(), stimulus.next(), 30'(stimulus.next())}));
+          send(random_padding());
         end
         continue;
       end
@@ -698,7 +715,7 @@
     settle();
   endtask
 
-  // table writes, status requests and reserved words in the middle of traffic
+  // table writes, status requests and padding words in the middle of traffic
   task automatic test_config();
     bit [31:0] id;
     write_random_tables();
@@ -1329,6 +1346,390 @@
     end
   endtask
 
+  // Padding revisions
+  //
+  // A word of kind 3 is a padding word, which the block takes and drops. The
+  // model drops it too, so every record check also checks that padding left
+  // no trace. Many padding words below copy the bits of another word, so that
+  // a design that decoded one would change a record.
+
+  function automatic bit [127:0] random_padding();
+    return padding_word({stimulus.next(), stimulus.next(), stimulus.next(), 30'(stimulus.next())});
+  endfunction
+
+  // a padding word that looks like the word beside it, or like a last hit of it
+  function automatic bit [127:0] padding_like(bit [127:0] word);
+    case (stimulus.below(4))
+      0: return padding_word(word[125:0]);
+      1: return padding_word({word[125:64], 1'b1, word[62:0]});
+      2: return padding_word({117'd0, 1'(stimulus.below(2)), 8'(stimulus.below(256))});
+      default: return random_padding();
+    endcase
+  endfunction
+
+  // Bursts of 1 to 8 padding words before a share of the queued words. None
+  // goes between a header and its row data, where it would become the row.
+  function automatic void pad_queue(int chance);
+    send_item_t items[$];
+    bit row_next;
+    items = send_queue;
+    send_queue.delete();
+    row_next = 1'b0;
+    foreach (items[i]) begin
+      if (!row_next && stimulus.percent(chance)) begin
+        int burst;
+        burst = 1 + stimulus.below(8);
+        for (int k = 0; k < burst; k++) begin
+          send(padding_like(items[i].word));
+        end
+      end
+      send_queue.push_back(items[i]);
+      row_next = !row_next && items[i].word[127:126] == 2'd1;
+    end
+  endfunction
+
+  // Row data that is a padding word. Its kind bits fall on bits [31:30] of
+  // lane 3's record, so that lane is valid and its unread bit 30 is set.
+  function automatic bit [127:0] padding_row(int variant);
+    bit [127:0] data;
+    for (int k = 0; k < 4; k++) begin
+      data[32*k +: 32] = lane_record(1'b1, 2'(k), 10'(37 * variant + 200 * k), 16'(3 + variant + 5 * k));
+    end
+    data[127:126] = 2'd3;
+    return data;
+  endfunction
+
+  // the bucket-recording rows of the directed test, for terms 0 to 7
+  function automatic bit [127:0] bucket_row(bit table_index, bit [7:0] row);
+    bit [127:0] data;
+    if (!table_index) begin
+      return {lane_record(1'b1, 2'd0, 10'd48, 16'd1), lane_record(1'b1, 2'd3, 10'd32, 16'd1),
+              lane_record(1'b1, 2'd1, 10'd16, 16'd1), lane_record(1'b1, 2'd2, 10'd0, 16'd1)};
+    end
+    data = '0;
+    data[31:0] = lane_record(row[0], 2'd2, 10'd64, 16'd1);
+    data[63:32] = lane_record(row[3:1] == 3'd7, 2'd1, 10'd80, 16'h0100);
+    return data;
+  endfunction
+
+  // With feat_ready low, status requests and then 48 followers: hits of an
+  // open document (kind 0), padding words (1) or both in turn (2). Gives 1
+  // when every word was taken before the stream stood still for 200 cycles.
+  int probe_position = 0;
+
+  task automatic status_room_probe(int requests, int kind, bit [31:0] id, output bit all_taken);
+    int quiet;
+    longint words_before;
+    ready_mode = READY_LOW;
+    repeat (4) @(posedge clk_score);
+    for (int k = 0; k < requests; k++) begin
+      send(status_request());
+    end
+    for (int k = 0; k < 48; k++) begin
+      if (kind == 0 || (kind == 2 && k % 2 == 0)) begin
+        send(hit_word(id, 4'(k % 4), 3'(k % 8), 24'(probe_position), 1'b0));
+        probe_position++;
+      end
+      else begin
+        send(padding_like(hit_word(id, 4'(k % 4), 3'(k % 8), 24'(probe_position), 1'b1)));
+      end
+    end
+    quiet = 0;
+    while ((send_queue.size() > 0 || presenting) && quiet < 200) begin
+      words_before = words_accepted;
+      @(posedge clk_core);
+      quiet = words_accepted == words_before ? quiet + 1 : 0;
+    end
+    all_taken = send_queue.size() == 0 && !presenting;
+    ready_mode = READY_HIGH;
+    settle();
+  endtask
+
+  task automatic test_padding();
+    bit [31:0] id;
+    bit [31:0] ids[16];
+    int tag;
+    int room;
+    bit taken;
+    ready_mode = READY_HIGH;
+    valid_percent = 100;
+
+    // tables, with padding words between the packets
+    for (int row = 0; row < 256; row++) begin
+      for (int t = 0; t < 2; t++) begin
+        write_row(t == 1, 8'(row), row < 128 ? bucket_row(t == 1, 8'(row)) : random_row(70));
+        if (row % 3 == t) begin
+          send(random_padding());
+        end
+      end
+    end
+    settle();
+
+    // an idle block takes a burst of padding words at one a cycle
+    tag = new_tag();
+    void'(new_tag());
+    for (int k = 0; k < 64; k++) begin
+      send(random_padding(), k == 0 ? tag : (k == 63 ? tag + 1 : 0));
+    end
+    send(status_request());
+    settle();
+    if (accepted_cycle[tag + 1] - accepted_cycle[tag] != 63) begin
+      fail($sformatf("64 padding words into an idle block took %0d cycles, one word a cycle gives 64", accepted_cycle[tag + 1] - accepted_cycle[tag] + 1));
+    end
+
+    // padding between hits of one document: the distance cases, with copies of each hit
+    $readmemh("tests/cases/distance.hex", distance_cases);
+    for (int i = 0; i < 128 && distance_cases[i][127:0] != '1; i++) begin
+      for (int k = 0; k < i % 4; k++) begin
+        case (k)
+          0: send(padding_word({distance_cases[i][125:64], 1'b1, distance_cases[i][62:0]}));
+          1: send(padding_word(distance_cases[i][125:0]));
+          default: send(random_padding());
+        endcase
+      end
+      send(distance_cases[i][127:0], 0, i % 5 == 4 ? 3 : 0);
+    end
+    settle();
+
+    // padding words as row data, read by the hits right after each write
+    id = new_document();
+    for (int first = 0; first < 2; first++) begin
+      for (int t = 0; t < 2; t++) begin
+        send(header_word(t == 1, table_row(4'd9, 3'd0, first == 1)));
+        send(padding_row(2 * first + t));
+        send(random_padding());
+      end
+    end
+    send(hit_word(id, 4'd9, 3'd0, 24'd5, 1'b0));
+    send(header_word(1'b0, table_row(4'd9, 3'd0, 1'b0)));
+    send(padding_row(7));
+    send(hit_word(id, 4'd9, 3'd0, 24'd6, 1'b0));
+    send(header_word(1'b1, table_row(4'd9, 3'd0, 1'b0)));
+    send(padding_row(8));
+    send(padding_row(9));
+    send(hit_word(id, 4'd9, 3'd0, 24'd7, 1'b0));
+    send(header_word(1'b0, table_row(4'd9, 3'd1, 1'b0)));
+    send(padding_row(10), 0, 4);
+    send(header_word(1'b1, table_row(4'd9, 3'd1, 1'b0)), 0, 2);
+    send(padding_row(11));
+    send(hit_word(id, 4'd9, 3'd1, 24'd8, 1'b1));
+    settle();
+
+    // status counters around padding
+    id = new_document();
+    send(status_request());
+    send(random_padding());
+    send(status_request());
+    send(hit_word(id, 4'd1, 3'd2, 24'd3, 1'b0));
+    repeat (3) send(padding_like(hit_word(id, 4'd1, 3'd2, 24'd4, 1'b1)));
+    send(status_request());
+    send(padding_like(status_request()));
+    send(hit_word(id, 4'd2, 3'd2, 24'd4, 1'b1));
+    send(padding_like(hit_word(id, 4'd2, 3'd2, 24'd4, 1'b1)));
+    send(status_request());
+    settle();
+
+    // every slot busy: padding that looks like a 17th document waits for no slot
+    for (int d = 0; d < 16; d++) begin
+      ids[d] = new_document();
+      send(hit_word(ids[d], 4'(d % 8), 3'(d % 8), 24'(d), 1'b0));
+    end
+    for (int d = 0; d < 16; d++) begin
+      send(padding_word(hit_word(new_document(), 4'(d % 8), 3'd1, 24'(d), d % 2 == 1)));
+    end
+    send(status_request());
+    for (int d = 0; d < 16; d++) begin
+      send(padding_like(hit_word(ids[d], 4'(d % 8), 3'd3, 24'(100), 1'b1)));
+      send(hit_word(ids[d], 4'(d % 8), 3'd3, 24'(100), 1'b1));
+    end
+    send(status_request());
+    settle();
+
+    // the status path full while feat_ready is low: find how many status
+    // requests still let hits through, then padding words must pass there too
+    id = new_document();
+    send(hit_word(id, 4'd0, 3'd0, 24'(probe_position), 1'b0));
+    settle();
+    room = 0;
+    taken = 1'b1;
+    while (taken && room < 64) begin
+      status_room_probe(room + 1, 0, id, taken);
+      if (taken) begin
+        room++;
+      end
+    end
+    $display("padding: hits pass behind %0d status requests with feat_ready low, and stop behind %0d", room, room + 1);
+    if (taken || room == 0) begin
+      fail($sformatf("the status path held %0d status requests without stopping hits behind them", room));
+    end
+    status_room_probe(room, 1, id, taken);
+    if (!taken) begin
+      fail($sformatf("padding words stopped behind %0d status requests, where hits pass", room));
+    end
+    status_room_probe(room, 2, id, taken);
+    if (!taken) begin
+      fail($sformatf("padding words and hits stopped behind %0d status requests, where hits pass", room));
+    end
+    // behind a request that waits for room the order is free, since a padding word changes nothing
+    status_room_probe(room + 1, 1, id, taken);
+    $display("padding: padding words behind %0d status requests were %s", room + 1, taken ? "all taken at once" : "held");
+    send(hit_word(id, 4'd0, 3'd0, 24'(probe_position), 1'b1));
+    settle();
+
+    // With feat_ready low, closed documents hold every slot and a first hit
+    // waits. The padding words behind it may pass it or not.
+    ready_mode = READY_LOW;
+    for (int d = 0; d < 24; d++) begin
+      id = new_document();
+      send(hit_word(id, 4'(d % 8), 3'd2, 24'(d), 1'b0));
+      send(padding_like(hit_word(id, 4'(d % 8), 3'd2, 24'(d), 1'b1)));
+      send(hit_word(id, 4'(d % 8), 3'd4, 24'(d + 1), 1'b1));
+      send(random_padding());
+    end
+    repeat (2000) @(posedge clk_core);
+    if (!hit_valid || hit_ready) begin
+      fail($sformatf("the hit stream did not stop with every slot held by a closed document (%0d words queued)", send_queue.size()));
+    end
+    ready_mode = READY_HIGH;
+    settle();
+
+    // Sixteen open documents whose ids differ from the first in one bit each,
+    // over all 32 bits, so that every id bit keeps two documents apart
+    for (int round = 0; round < 3; round++) begin
+      bit [31:0] base;
+      base = 32'h5a5a_0000 + 32'(round);
+      for (int d = 0; d < 16; d++) begin
+        ids[d] = d == 0 ? base : base ^ (32'd1 << (15 * round + d - 1 < 32 ? 15 * round + d - 1 : d));
+      end
+      for (int h = 0; h < 4; h++) begin
+        for (int d = 0; d < 16; d++) begin
+          send(hit_word(ids[d], 4'(d % 8), 3'(h), 24'(h), h == 3));
+          if (d % 5 == h) begin
+            send(padding_word(hit_word(ids[(d + 1) % 16] ^ 32'h8000_0000, 4'(d % 8), 3'(h), 24'(h), 1'b1)));
+          end
+        end
+      end
+    end
+    settle();
+
+    // Lanes 0 to 3, then 4 to 7, then all eight, on one bank of each slice in
+    // turn, so that the lowest-priority lane's spine queue runs out of credits
+    // while the others still have some
+    for (int field = 0; field < 8; field++) begin
+      bit [127:0] data[2];
+      for (int group = 0; group < 3; group++) begin
+        data[0] = '0;
+        data[1] = '0;
+        for (int lane = 0; lane < 8; lane++) begin
+          if (group == 2 || lane / 4 == group) begin
+            data[lane / 4][32*(lane % 4) +: 32] = lane_record(1'b1, 2'd0, bank_bin(field % 4, (field + group) % 8, lane, lane % 4), 16'(1 + lane + 8 * field));
+          end
+        end
+        for (int first = 0; first < 2; first++) begin
+          write_row(1'b0, table_row(4'(10 + group), 3'(field), first == 1), data[0]);
+          write_row(1'b1, table_row(4'(10 + group), 3'(field), first == 1), data[1]);
+        end
+      end
+    end
+    settle();
+    for (int group = 0; group < 3; group++) begin
+      for (int field = 0; field < 8; field++) begin
+        id = new_document();
+        for (int h = 0; h < 40; h++) begin
+          send(hit_word(id, 4'(10 + group), 3'(field), 24'(h), h == 39));
+          if (h % 9 == 0) begin
+            send(random_padding());
+          end
+        end
+      end
+    end
+    settle();
+
+    // padding in mid-traffic, with random hit_valid and feat_ready
+    ready_mode = READY_RANDOM;
+    ready_percent = 70;
+    valid_percent = 80;
+    random_traffic(1500, 12, 5, 5);
+    pad_queue(15);
+    settle();
+    ready_mode = READY_BURSTY;
+    valid_percent = 100;
+    random_traffic(1500, 16, 3, 3);
+    pad_queue(25);
+    settle();
+    ready_mode = READY_HIGH;
+    $display("padding: %0d padding words taken", padding_accepted);
+  endtask
+
+  // A padding word in the first cycle after a reset ends. After a core reset
+  // the word waits through it and is the first taken; after a score reset
+  // alone the stream of padding words never stops.
+  task automatic test_padding_reset(bit core, bit score);
+    bit [31:0] id;
+    int tag;
+    int releases_before;
+
+    for (int step = 0; step < 4; step++) begin
+      id = new_document();
+      push_hits(id, 4 + step, 24'(10 * step), 1'b0);
+      send(padding_like(hit_word(id, 4'd1, 3'd1, 24'd500, 1'b1)));
+      send(status_request());
+      push_document(new_document(), 3, 0, 4, 0);
+      if (core) begin
+        while (send_queue.size() > 0 || presenting) begin
+          @(posedge clk_core);
+        end
+        repeat (stimulus.below(12)) @(posedge clk_core);
+        #(0.001 * (1 + stimulus.below(700)));
+        tag = new_tag();
+        send(padding_word(hit_word(id, 4'd1, 3'd1, 24'd500, 1'b1)), tag, 2);
+        send(status_request());
+        reset_pulse(core, score);
+        wait_ready_rise();
+        wait_accepted(tag);
+        if (accepted_cycle[tag] != ready_rise_cycle) begin
+          fail($sformatf("the padding word that waited through a reset was taken %0d cycles after hit_ready rose", accepted_cycle[tag] - ready_rise_cycle));
+        end
+      end
+      else begin
+        for (int k = 0; k < 80; k++) begin
+          send(padding_like(hit_word(id, 4'(k % 4), 3'd0, 24'(200 + k), 1'b1)));
+        end
+        repeat (12 + step) @(posedge clk_core);
+        #(0.1 + 0.15 * step);
+        releases_before = score_release_padding;
+        reset_pulse(core, score);
+        @(posedge clk_core);
+        #0.01;
+        if (score_release_padding != releases_before + 1) begin
+          fail("no padding word was taken in the first clk_core cycle after rst_score_n rose");
+        end
+        send(status_request());
+        send(hit_word(id, 4'd2, 3'd0, 24'd400, 1'b1));
+      end
+      settle();
+    end
+
+    // a header taken just before a core reset has lost its packet, so the
+    // padding word after the release is dropped and not taken as the row
+    if (core) begin
+      tag = new_tag();
+      send(status_request());
+      send(header_word(1'b1, table_row(4'd15, 3'd7, 1'b0)), tag);
+      wait_accepted(tag);
+      send(padding_row(12), 0, 2);
+      send(status_request());
+      reset_pulse(core, score);
+      wait_ready_rise();
+      settle();
+      write_row(1'b1, table_row(4'd15, 3'd7, 1'b0), random_row(70));
+      settle();
+      if (first_accesses != ready_rises) begin
+        fail($sformatf("only %0d of %0d rises of hit_ready met a waiting word", first_accesses, ready_rises));
+      end
+    end
+  endtask
+
   // Model self-test against hand-worked cases
 
   function automatic void expect_status(rfe_model check, bit [127:0] status_word, string what);
@@ -1381,14 +1782,25 @@
         break;
       end
     end
-    void'(check.put_word(reserved_word(126'h1234)));
-    expect_status(check, 128'h0000_0005_0000_0001_0000_0003_0000_0007, "reserved word");
+    if (check.put_word(padding_word(126'h1234)) != WORD_PADDING || check.put_word(padding_word(hit_word(32'habcd, 4'd2, 3'd0, 24'd8, 1'b1))) != WORD_PADDING
+        || check.expected.size() != 0) begin
+      fail("model self-test: a padding word was not dropped");
+    end
+    void'(check.put_word(status_request()));
+    expect_status(check, 128'h0000_0005_0000_0001_0000_0003_0000_0002, "status request after two padding words");
     void'(check.put_word(header_word(1'b0, 8'h05)));
     void'(check.put_word(status_request()));
     void'(check.put_word(status_request()));
     expect_status(check, 128'h0000_0006_0000_0001_0000_0003_0000_0501, "table write whose row looks like a status request");
     expect_status(check, 128'h0000_0007_0000_0001_0000_0003_0000_0002, "status request after it");
-    checks += 9;
+    void'(check.put_word(header_word(1'b1, 8'h06)));
+    void'(check.put_word(padding_word(126'h5678)));
+    void'(check.put_word(padding_word(126'h9abc)));
+    expect_status(check, 128'h0000_0008_0000_0001_0000_0003_0001_0601, "table write whose row is a padding word");
+    if (check.table_rows[1][8'h06] != padding_word(126'h5678) || check.expected.size() != 0) begin
+      fail("model self-test: a padding word as row data was not written, or the padding word after it was not dropped");
+    end
+    checks += 12;
 
     // buckets against the hand-worked columns of the directed cases
     check = new();
@@ -1398,6 +1810,8 @@
     end
     $readmemh("tests/cases/distance.hex", distance_cases);
     for (int i = 0; i < 128 && distance_cases[i][127:0] != '1; i++) begin
+      // a padding copy of the hit, marked last, must leave the proximity state alone
+      void'(check.put_word(padding_word({distance_cases[i][125:64], 1'b1, distance_cases[i][62:0]})));
       void'(check.put_word(distance_cases[i][127:0]));
       if (check.last_position_bucket != int'(distance_cases[i][135:132]) || check.last_distance_bucket != int'(distance_cases[i][131:128])) begin
         fail($sformatf("model self-test: distance case %0d gives position bucket %0d and distance bucket %0d, hand-worked %0d and %0d",
@@ -1464,16 +1878,36 @@
     case (test_name)
       "workload": test_workload();
       "random": test_random();
-      "config": test_config();
+      "config": begin
+        test_config();
+        test_padding();
+      end
       "lane_stream": test_lane_stream();
       "collide": test_collide();
       "directed": test_directed();
       "bins": test_bins();
       "slots": test_slots();
       "protocol": test_protocol();
-      "reset_core": test_reset(1'b1, 1'b0);
-      "reset_score": test_reset(1'b0, 1'b1);
-      "reset_both": test_reset(1'b1, 1'b1);
+      "reset_core": begin
+        test_reset(1'b1, 1'b0);
+        test_padding_reset(1'b1, 1'b0);
+      end
+      "reset_score": begin
+        test_reset(1'b0, 1'b1);
+        test_padding_reset(1'b0, 1'b1);
+      end
+      "reset_both": begin
+        test_reset(1'b1, 1'b1);
+        test_padding_reset(1'b1, 1'b1);
+      end
+      "padding": test_padding();
+      "padding_reset": begin
+        write_random_tables();
+        settle();
+        test_padding_reset(1'b1, 1'b0);
+        test_padding_reset(1'b0, 1'b1);
+        test_padding_reset(1'b1, 1'b1);
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     settle();
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -93,9 +93,9 @@
    * - ``test=workload``
      - the sustained workload on the workload table of the plan, ``feat_ready`` high; prints ``FIGURE hits_per_kcycle`` and fails below 850, and fails when 32 documents of 96 hits take longer than 32 x 97 cycles (one issue cycle a close)
    * - ``test=random``
-     - interleaved documents, status requests and reserved words, random ``hit_valid``, random and bursty ``feat_ready``
+     - interleaved documents, status requests and padding words, random ``hit_valid``, random and bursty ``feat_ready``
    * - ``test=config``
-     - table writes (with row data of every kind), status requests and reserved words among hits that read the rewritten rows
+     - table writes (with row data of every kind), status requests and padding words among hits that read the rewritten rows, then the cases of ``test=padding``
    * - ``test=lane_stream``
      - each of the eight lanes alone to one slice, walking its banks two hits at a time: 540 hits must take 540 cycles (R1), then records back to back with no gap in ``feat_valid`` (R3). Then in every slice two lanes meet on one bank every other hit, and one of them has that bank alone in the hit before, walking the banks and turning the pairs over the slices and lanes. The winner goes to R and the loser into the empty conflict queue in the same cycle, so 480 such hits must also take 480 cycles
    * - ``test=collide``
@@ -109,7 +109,13 @@
    * - ``test=protocol``
      - the sequences of ``protocol.hex``, the protocol model cases and ``close_behind_one_bank_every_slot.hex``
    * - ``test=reset_core``, ``test=reset_score``, ``test=reset_both``
-     - the reset of the minimum length in every ``clk_core`` cycle from a close through readout, commit, crossing and the first beats, at a different phase each time; at six points of a histogram on the port; and four times in random traffic. No transfer may complete once a reset is asserted (R6), and every record must be whole (R7)
+     - the reset of the minimum length in every ``clk_core`` cycle from a close through readout, commit, crossing and the first beats, at a different phase each time; at six points of a histogram on the port; and four times in random traffic. No transfer may complete once a reset is asserted (R6), and every record must be whole (R7). Then the cases of ``test=padding_reset`` for that reset
+   * - ``test=padding``
+     - padding words between table writes, a burst of 64 into an idle block (64 cycles), the cases of ``distance.hex`` with up to three padding words before each hit that copy it or mark it last, padding words as row data read by the next hits, status requests around padding words, padding that looks like first hits while all 16 slots are busy, and padding in random traffic. With ``feat_ready`` low it finds how many status requests still let hits through, and padding words must pass there too
+   * - ``test=padding_reset``
+     - for a core reset, a score reset and both: a padding word in the first cycle after the reset ends, with a status request after it, and for a core reset a header taken just before the reset, whose padding word after the release must not become its row
+
+These cases are those of the padding revisions, whose testbench is this one after eco/padding.patch. ``test=padding`` and ``test=padding_reset`` are not entries of the designs' bench runs, which sign-off holds to twelve, and run inside ``test=config`` and the reset runs instead. ``make -f eco/padding_bench.mk padding-bench`` runs them alone.
 
 After a reset the model allows exactly what the interface allows. Of the records pending when a core reset alone is asserted, the ones already in the FIFO are sent and the rest dropped, so the records that arrive are a prefix of them. Of those pending at a score reset alone, the ones in the FIFO are dropped and later ones sent, so the arrivals are a suffix. Nothing pending when both resets are asserted may arrive. A record half taken when a score reset is asserted is withdrawn with the beat and is not counted. Every record that arrives must be whole and equal to a model record in that order.
 
