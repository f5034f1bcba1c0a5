--- a/rtl/tdf_pkg.sv
+++ b/rtl/tdf_pkg.sv
@@ -10,7 +10,7 @@
   localparam int MAX_LANES = 20;
   localparam int COLUMN_GROUPS = 16;
   localparam int SELECT_COPIES = SLICE_BITS / 64 + 1;
-  localparam int REVISION = 2;
+  localparam int REVISION = 3;
 
   // front kinds
   localparam logic [1:0] FRONT_ETHERNET = 2'd0;
--- a/rtl/tdf_terms.sv
+++ b/rtl/tdf_terms.sv
@@ -40,6 +40,7 @@
   logic s7_clk;
   logic s8_valid;
   verdict_meta_t s8_meta;
+  logic s8_unfinished;
   logic [TERMS-1:0] s8_hits;
   logic [7:0] s8_action;
   logic s8_clk;
@@ -131,11 +132,14 @@
     .gated_clk(verdict_clk)
   );
 
+  // a key built from a front that the parse could not finish reports no term hit
+  assign s8_unfinished = s8_meta.too_deep | s8_meta.truncated;
+
   always_ff @(posedge verdict_clk) begin
     verdict_data[15:0] <= s8_meta.tag;
     verdict_data[23:16] <= s8_meta.profile;
-    verdict_data[31:24] <= s8_hits;
-    verdict_data[39:32] <= s8_action;
+    verdict_data[31:24] <= s8_unfinished ? '0 : s8_hits;
+    verdict_data[39:32] <= s8_unfinished ? '0 : s8_action;
     verdict_data[47:40] <= s8_meta.stripped;
     verdict_data[49:48] <= s8_meta.layers;
     verdict_data[50] <= s8_meta.too_deep;
@@ -143,7 +147,7 @@
     verdict_data[60:52] <= s8_meta.layer_types;
     verdict_data[61] <= s8_meta.inner_ipv4;
     verdict_data[62] <= s8_meta.inner_ipv6;
-    verdict_data[63] <= |s8_hits;
+    verdict_data[63] <= !s8_unfinished & (|s8_hits);
   end
 
   // valid bits
