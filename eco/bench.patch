--- a/tb/sf_tb_pkg.sv
+++ b/tb/sf_tb_pkg.sv
@@ -56,7 +56,8 @@
   } status_t;
 
   typedef struct packed {
-    logic [17:0] spare;
+    logic [16:0] spare;
+    logic        overwritten;
     logic [2:0]  pair;
     logic [7:0]  row;
     logic        bank;
--- a/tb/sf_ref_model.sv
+++ b/tb/sf_ref_model.sv
@@ -116,6 +116,9 @@
     int widest_set = 0;
     int widest_cycle = 0;
 
+    // ECC_LAST
+    ecc_last_t last_record = '0;
+
     // +watch=SET prints the model's view of one set
     int watched_set = -1;
     bit watching = 0;
@@ -158,6 +161,7 @@
       busy_lines.delete();
       fills.delete();
       uncorrectable_offset = 0;
+      last_record = '0;
     endfunction
 
     // REQUEST CHANNEL
@@ -916,6 +920,58 @@
       end
     endfunction
 
+    // ECC_LAST
+    function ecc_last_t error_record(logic kind, logic bank, int row, int pair);
+      ecc_last_t error = '0;
+      error.kind = kind;
+      error.bank = bank;
+      error.row = row[7:0];
+      error.pair = pair[2:0];
+      return error;
+    endfunction
+
+    function ecc_last_t with_error(ecc_last_t record, ecc_last_t error);
+      ecc_last_t next = error;
+      next.valid = 1'b1;
+      next.overwritten = record.valid;
+      return next;
+    endfunction
+
+    function void record_error(ecc_last_t error);
+      last_record = with_error(last_record, error);
+    endfunction
+
+    function void clear_last();
+      last_record.valid = 1'b0;
+      last_record.overwritten = 1'b0;
+    endfunction
+
+    // Errors taken in consecutive cycles and one clearing write among them.
+    // The value that the write returned is the record before its access
+    // cycle, so it tells how many of the errors came before that cycle.
+    function int clear_place(logic [31:0] returned, ecc_last_t errors[$]);
+      ecc_last_t record = last_record;
+      for (int place = 0; place <= errors.size(); place++) begin
+        if (32'(record) == returned)
+          return place;
+        if (place < errors.size())
+          record = with_error(record, errors[place]);
+      end
+      return -1;
+    endfunction
+
+    // An error taken in the clearing cycle is recorded afresh, so the clear
+    // acts as if it came just before that error.
+    function void clear_among(int place, ecc_last_t errors[$]);
+      foreach (errors[index]) begin
+        if (index == place)
+          clear_last();
+        record_error(errors[index]);
+      end
+      if (place >= errors.size())
+        clear_last();
+    endfunction
+
     // QUERIES
     // The entry of one way, when every order still kept agrees on it
     function bit way_known(int set, int way, output entry_t entry);
--- a/tb/sf_slice_tb.sv
+++ b/tb/sf_slice_tb.sv
@@ -42,6 +42,7 @@
   localparam real TALLY_SIGMAS = 4.5;
   localparam int BURST_ROUNDS = 16;         // response bursts after each one-pair tally
   localparam int GRANTED_LINES = 8192;
+  localparam int SWEEP_CYCLES = 9;          // clk cycles from a cfg_clk edge to the lookups that a clear meets
 
   typedef struct packed {
     logic        req_ready;
@@ -706,7 +707,7 @@
                        status.busy, status.kind, status.pair, status.rows));
       expect_register(ECC_CORRECTED, 32'h0);
       expect_register(ECC_UNCORRECTABLE, 32'h0);
-      expect_register(ECC_LAST, 32'h0, 32'h1);
+      expect_register(ECC_LAST, 32'h0);
       expect_register(ECC_INJECT, 32'h0, 32'h8000_0000);
     endtask
 
@@ -1268,6 +1269,8 @@
       logic [31:0] previous;
       logic [31:0] value;
       status_t status;
+      answer_t answer;
+      logic [33:0] flipped_line = line(ROWS + 45, fresh_tag());
       logic [PAIRS-1:0] top = PAIRS'(1) << (PAIRS - 1);
       start_run();
 
@@ -1282,8 +1285,7 @@
       if (previous != value)
         fail($sformatf("write to STATUS returned %h, it read %h", previous, value));
       expect_register(STATUS, value);
-      write_register(ECC_LAST, 32'hffff_ffff, previous);
-      expect_register(ECC_LAST, previous);
+      clear_last(32'hffff_ffff);
       write_register(ECC_CORRECTED, 32'h1234_5678, previous);
       expect_register(ECC_CORRECTED, 32'h0);
       write_register(ECC_UNCORRECTABLE, 32'h0, previous);
@@ -1300,6 +1302,14 @@
       expect_register(ECC_INJECT, inject_word(63, 5, 1'b0, 1'b0, 1'b0));
       write_register(ECC_INJECT, 32'h0, previous);
 
+      // clearing write to ECC_LAST over a record
+      arm_injection(33, 0, 1'b0, 1'b1);
+      isolated(flipped_line, READ_UNIQUE, 2'd2, answer);
+      isolated(flipped_line, LOOKUP, 2'd0, answer);
+      expect_last(1'b0, 1'b1, 45, 0);
+      clear_last(32'hffff_ffff);
+      write_register(ECC_CORRECTED, 32'h0, previous);
+
       // full sets, so the drain waits on a table that cannot empty
       choose_hot(32);
       fill_sets(WAYS, 1'b0);
@@ -1595,6 +1605,9 @@
       isolated(line(double_set, fresh_tag()), READ_UNIQUE, 2'd1, answer);
       settle();
       expect_register(ECC_UNCORRECTABLE, model.expected_uncorrectable());
+      expect_last(1'b1, 1'b1, double_set - ROWS, 0);
+
+      test_last_record();
     endtask
 
     // No error was injected, so no word may have failed
@@ -1602,18 +1615,129 @@
       status_t status;
       expect_register(ECC_CORRECTED, 32'h0);
       expect_register(ECC_UNCORRECTABLE, 32'(model.expected_uncorrectable()));
-      expect_register(ECC_LAST, 32'h0, 32'h1);
+      expect_register(ECC_LAST, 32'h0, 32'h4001);
       read_status(status);
     endtask
 
-    task expect_last(logic kind, logic bank, int row, int pair);
-      ecc_last_t expected = '0;
-      expected.valid = 1'b1;
-      expected.kind = kind;
-      expected.bank = bank;
-      expected.row = row[7:0];
-      expected.pair = pair[2:0];
-      expect_register(ECC_LAST, 32'(expected), 32'h3fff);
+    // The test names the latest error. Count gives the errors taken since the
+    // last check, which matter only for overwritten.
+    task expect_last(logic kind, logic bank, int row, int pair, int count = 1);
+      repeat (count)
+        model.record_error(model.error_record(kind, bank, row, pair));
+      expect_register(ECC_LAST, 32'(model.last_record));
+    endtask
+
+    task clear_last(logic [31:0] data = 32'h0);
+      logic [31:0] previous;
+      write_register(ECC_LAST, data, previous);
+      if (previous !== 32'(model.last_record)) begin
+        fail($sformatf("clearing write to ECC_LAST returned %h, expected %h", previous, model.last_record));
+        model.last_record = previous;
+      end
+      model.clear_last();
+      expect_register(ECC_LAST, 32'(model.last_record));
+    endtask
+
+    // ECC_LAST RECORD
+    // Uncorrectable words in two empty sets, one in each bank, give an error
+    // at every read of their set.
+    task test_last_record();
+      answer_t answer;
+      logic [31:0] previous;
+      int first_set = 140;
+      int second_set = ROWS + 230;
+      logic [33:0] first_line = line(first_set, fresh_tag());
+      logic [33:0] second_line = line(second_set, fresh_tag());
+      ecc_last_t errors[$];
+      int places[3] = '{0, 0, 0};
+      int last_place = 2;
+
+      if (model.live_ways(first_set) != 0 || model.live_ways(second_set) != 0)
+        fail($sformatf("set %0d or set %0d is not empty before its uncorrectable word is written", first_set, second_set));
+      for (int count = 0; count < 2; count++)
+        isolated(line(first_set, fresh_tag()), READ_UNIQUE, 2'(count), answer);
+      arm_injection(5, 44, 1'b1, 1'b0);
+      isolated(first_line, READ_UNIQUE, 2'd2, answer, 1'b1);
+      for (int count = 0; count < 6; count++)
+        isolated(line(second_set, fresh_tag()), READ_UNIQUE, 2'(count), answer);
+      arm_injection(19, 58, 1'b1, 1'b1);
+      isolated(second_line, READ_UNIQUE, 2'd3, answer, 1'b1);
+      errors.push_back(model.error_record(1'b1, 1'b0, first_set, 1));
+      errors.push_back(model.error_record(1'b1, 1'b1, second_set - ROWS, 3));
+
+      // clears keep kind, bank, row and pair
+      clear_last(32'hffff_ffff);
+      clear_last(32'h0);
+
+      // overwritten
+      isolated(first_line, LOOKUP, 2'd0, answer);
+      expect_last(1'b1, 1'b0, first_set, 1);
+      expect_register(ECC_LAST, 32'(model.last_record));
+      isolated(second_line, LOOKUP, 2'd1, answer);
+      expect_last(1'b1, 1'b1, second_set - ROWS, 3);
+      isolated(first_line, LOOKUP, 2'd2, answer);
+      expect_last(1'b1, 1'b0, first_set, 1);
+      write_register(ECC_CORRECTED, 32'h0, previous);
+      write_register(ECC_INJECT, 32'h0, previous);
+      expect_register(ECC_LAST, 32'(model.last_record));
+      clear_last($urandom);
+      isolated(second_line, LOOKUP, 2'd3, answer);
+      expect_last(1'b1, 1'b1, second_set - ROWS, 3);
+
+      // An error in the clearing cycle. The two lookups are taken in
+      // consecutive cycles by different banks, so their errors reach ECC_LAST
+      // one cycle apart. The value that the clearing write returns places its
+      // access cycle among them, and a return of the first error alone places
+      // it exactly in the cycle of the second. The write is issued just after
+      // a cfg_clk edge, so its access cycle keeps one distance from that edge
+      // while the lookups move one cycle a step.
+      for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
+        int first_ticket;
+        int second_ticket;
+        int place;
+        wait_quiet();
+        clear_last();
+        @(posedge port.cfg_clk);
+        fork
+          begin
+            #0.1;
+            write_register(ECC_LAST, 32'h0, previous);
+          end
+          begin
+            repeat (offset) @(negedge port.clk);
+            first_ticket = send(first_line, LOOKUP, 2'd0);
+            second_ticket = send(second_line, LOOKUP, 2'd1);
+          end
+        join
+        wait_quiet();
+        if (tickets[second_ticket].accepted != tickets[first_ticket].accepted + 1
+            || tickets[second_ticket].answered != tickets[first_ticket].answered + 1)
+          fail($sformatf("the two lookups were taken at cycles %0d and %0d and answered at cycles %0d and %0d, expected one cycle apart",
+                         tickets[first_ticket].accepted, tickets[second_ticket].accepted,
+                         tickets[first_ticket].answered, tickets[second_ticket].answered));
+        place = model.clear_place(previous, errors);
+        if (place < 0) begin
+          fail($sformatf("clearing write to ECC_LAST at offset %0d returned %h, which neither error before it explains",
+                         offset, previous));
+          read_register(ECC_LAST, previous);
+          model.last_record = previous;
+          continue;
+        end
+        if (place > last_place)
+          fail($sformatf("the clear at offset %0d came after %0d errors, at the offset before after %0d", offset, place,
+                         last_place));
+        last_place = place;
+        places[place]++;
+        model.clear_among(place, errors);
+        expect_register(ECC_LAST, 32'(model.last_record));
+      end
+      $display("NOTE ECC_LAST clears with 0, 1 and 2 of the errors before them: %0d, %0d and %0d", places[0],
+               places[1], places[2]);
+      if (places[0] == 0 || places[1] == 0 || places[2] == 0)
+        fail($sformatf("the clear sweep placed %0d, %0d and %0d clears after 0, 1 and 2 errors, and none of them may be 0",
+                       places[0], places[1], places[2]));
+      expect_register(ECC_UNCORRECTABLE, model.expected_uncorrectable());
+      settle();
     endtask
 
     // HAZARDS AND ORDERING
@@ -2039,9 +2163,11 @@
       drain_pair(PAIRS - 1);
       drain_pair(PAIRS - 2);
       settle();
+      expect_last(1'b1, 1'b1, bad_set - ROWS, PAIRS - 1, 3);
       @(negedge port.clk);
       #0.3;
       clk_reset(8, 1'b1);
+      expect_register(ECC_LAST, 32'h0);
       isolated(line(bad_set, fresh_tag()), LOOKUP, 2'd1, answer);
       if (answer != 0)
         fail($sformatf("the set that held an uncorrectable word answers %s after the reset", answer_text(answer)));
