diff -ruN a/model/tme_model_pkg.sv b/model/tme_model_pkg.sv
--- a/model/tme_model_pkg.sv
+++ b/model/tme_model_pkg.sv
@@ -744,6 +744,34 @@
 
   endclass
 
+  // SWAP_MAX REGISTER
+  // The longest swap, in SWAP_CYCLES units, committed since the last read without an error or since
+  // the core reset. An APB reset leaves it.
+  class SwapMaxRegister;
+    logic [15:0] value;
+
+    function new();
+      clear();
+    endfunction
+
+    function void clear();
+      value = '0;
+    endfunction
+
+    function void commit(input logic [15:0] cycles);
+      if (cycles > value) begin
+        value = cycles;
+      end
+    endfunction
+
+    function logic [31:0] read();
+      logic [31:0] data;
+      data = {16'h0, value};
+      value = '0;
+      return data;
+    endfunction
+  endclass
+
   // PAIR SELECTION
   // Fast-tier units that selection estimates as partners of a slow unit A.
   function automatic logic [23:0] fast_candidate(input logic [23:0] a, input int i);
