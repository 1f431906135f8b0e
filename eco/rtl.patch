--- a/rtl/sf_regs.sv
+++ b/rtl/sf_regs.sv
@@ -65,6 +65,8 @@
   logic                         error_bank;
   logic [2:0]                   error_pair;
   logic                         last_valid;
+  logic                         last_overwritten;
+  logic                         last_clear;
   logic                         last_kind;
   logic                         last_bank;
   logic [ROW_BITS-1:0]          last_row;
@@ -205,19 +207,28 @@
     end
   end
 
+  // A write clears valid and overwritten, but an error in the same cycle is
+  // still recorded, as a fresh record.
+  assign last_clear = write && cap_addr == 4'd4;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       last_valid <= 1'b0;
+      last_overwritten <= 1'b0;
       last_kind <= 1'b0;
       last_bank <= 1'b0;
       last_row <= '0;
       last_pair <= 3'd0;
     end else if (error_pick != '0) begin
       last_valid <= 1'b1;
+      last_overwritten <= (last_valid || last_overwritten) && !last_clear;
       last_kind <= |uncorrectable_q;
       last_bank <= error_bank;
       last_row <= row_q[error_bank];
       last_pair <= error_pair;
+    end else if (last_clear) begin
+      last_valid <= 1'b0;
+      last_overwritten <= 1'b0;
     end
   end
 
@@ -254,7 +265,7 @@
       4'd1: read_value = {stray_count, 8'(failed_mask), 1'b0, rejected, rows, walk_pair, initialize, busy};
       4'd2: read_value = ecc_corrected;
       4'd3: read_value = ecc_uncorrectable;
-      4'd4: read_value = {18'd0, last_pair, last_row, last_bank, last_kind, last_valid};
+      4'd4: read_value = {17'd0, last_overwritten, last_pair, last_row, last_bank, last_kind, last_valid};
       4'd5: read_value = {inject_arm, 10'd0, inject_bank, 3'd0, inject_two, 2'd0, inject_second, 2'd0, inject_first};
       default: read_value = 32'd0;
     endcase
