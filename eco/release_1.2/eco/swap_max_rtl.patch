diff -ruN a/rtl/top/register_core.sv b/rtl/top/register_core.sv
--- a/rtl/top/register_core.sv
+++ b/rtl/top/register_core.sv
@@ -51,6 +51,7 @@
   localparam logic [9:0] WORD_REFUSE_COUNT = 10'h008;
   localparam logic [9:0] WORD_SMP_DROP     = 10'h009;
   localparam logic [9:0] WORD_SWAP_CYCLES  = 10'h00A;
+  localparam logic [9:0] WORD_SWAP_MAX     = 10'h00B;
   localparam logic [9:0] WORD_TBL_ADDR     = 10'h00C;
   localparam logic [9:0] WORD_TBL_DATA     = 10'h00D;
   localparam logic [9:0] WORD_TBL_CMD      = 10'h00E;
@@ -77,6 +78,10 @@
   logic [13:0] tbl_addr;
   logic [31:0] tbl_data;
   logic        tbl_refused;
+  logic [15:0] swap_max;
+  logic        commit_parity;
+  logic        commit_seen;
+  logic        swap_max_read;
 
   function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                         input logic [31:0] byte_mask);
@@ -125,6 +130,7 @@
       WORD_REFUSE_COUNT: read_value = refuse_count;
       WORD_SMP_DROP:     read_value = smp_drop;
       WORD_SWAP_CYCLES:  read_value = {16'd0, swap_cycles};
+      WORD_SWAP_MAX:     read_value = {16'd0, swap_max};
       WORD_TBL_ADDR:     read_value = {18'd0, tbl_addr};
       WORD_TBL_DATA:     read_value = tbl_data;
       WORD_TBL_CMD:      read_value = {30'd0, tbl_refused, table_busy};
@@ -225,5 +231,28 @@
       end
     end
   end
+
+  // LONGEST SWAP
+  // SWAP_COUNT's lowest bit steps at the edge at which SWAP_CYCLES takes a swap's time, so a change of
+  // that bit marks a commit one cycle later, with the time already in SWAP_CYCLES. A read that the core
+  // side executes returns the register and leaves in it only the swap that commit_seen flags at that
+  // edge, so no swap's time is lost to a read. Of the resets only the core reset clears it: an APB
+  // reset leaves it, as it leaves the other status registers.
+  assign commit_seen = swap_count[0] != commit_parity;
+  assign swap_max_read = execute && apb_reset_n && !held_write && !error && word == WORD_SWAP_MAX;
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      commit_parity <= 1'b0;
+      swap_max <= '0;
+    end else begin
+      commit_parity <= swap_count[0];
+      if (swap_max_read) begin
+        swap_max <= commit_seen ? swap_cycles : 16'd0;
+      end else if (commit_seen && swap_cycles > swap_max) begin
+        swap_max <= swap_cycles;
+      end
+    end
+  end
 
 endmodule
