--- a/rtl/tdf_lanes.sv
+++ b/rtl/tdf_lanes.sv
@@ -5,6 +5,8 @@
 ) (
   input  logic clk,
   input  logic scan_en,
+  input  logic s4_valid,
+  input  logic [7:0] s4_profile,
   input  logic s5_last,
   input  logic [7:0] s5_profile,
   input  logic s6_valid,
@@ -23,18 +25,29 @@
   localparam int CONTROL_MACROS = (LANES > 16) ? 2 : 1;
   localparam int SELECT_WORDS = 32;
 
-  logic [7:0] address;
+  logic value_grant;
+  logic control_grant;
+  logic [7:0] value_address;
+  logic [7:0] control_address;
   logic [3:0] read_memory;
   logic [VALUE_MACROS-1:0][127:0] value_rdata;
   logic [CONTROL_MACROS-1:0][127:0] control_rdata;
   logic [SELECT_WORDS-1:0][31:0] key_words;
   logic [LANES-1:0] result;
+  logic [LANES-1:0][4:0] s6_select;
+  logic [LANES-1:0][1:0] s6_operation;
+  logic control_clk;
   logic gated_clk;
 
   // configuration access
-  // the lane group may only be taken in a cycle in which no last pass reads it
-  assign cfg_grant = cfg_request & (cfg_memory < MEMORY_TERMS) & !s5_last;
-  assign address = s5_last ? s5_profile : cfg_row;
+  // a memory may only be taken in a cycle in which no pass reads it: a last pass reads the value memories
+  // in S5, and every pass reads the control memory in S4, since the select is registered in S6 before the
+  // pass is known to be the last
+  assign value_grant = cfg_request & (cfg_memory < MEMORY_CONTROL) & !s5_last;
+  assign control_grant = cfg_request & (cfg_memory >= MEMORY_CONTROL) & (cfg_memory < MEMORY_TERMS) & !s4_valid;
+  assign cfg_grant = value_grant | control_grant;
+  assign value_address = s5_last ? s5_profile : cfg_row;
+  assign control_address = s4_valid ? s4_profile : cfg_row;
 
   always_ff @(posedge clk) begin
     read_memory <= cfg_memory;
@@ -44,13 +57,13 @@
   for (genvar macro = 0; macro < VALUE_MACROS; macro++) begin : g_value
     logic selected;
 
-    assign selected = cfg_grant & (cfg_memory == 4'(macro));
+    assign selected = value_grant & (cfg_memory == 4'(macro));
 
     tdf_sram_256x128 u_sram (
       .clk(clk),
       .ce(s5_last | selected),
       .we(selected & cfg_write),
-      .addr(address),
+      .addr(value_address),
       .wdata(cfg_wdata),
       .rdata(value_rdata[macro])
     );
@@ -60,13 +73,13 @@
   for (genvar macro = 0; macro < CONTROL_MACROS; macro++) begin : g_control
     logic selected;
 
-    assign selected = cfg_grant & (cfg_memory == MEMORY_CONTROL + 4'(macro));
+    assign selected = control_grant & (cfg_memory == MEMORY_CONTROL + 4'(macro));
 
     tdf_sram_256x128 u_sram (
       .clk(clk),
-      .ce(s5_last | selected),
+      .ce(s4_valid | selected),
       .we(selected & cfg_write),
-      .addr(address),
+      .addr(control_address),
       .wdata(cfg_wdata),
       .rdata(control_rdata[macro])
     );
@@ -87,24 +100,38 @@
     end
   end
 
+  // S6 select and operator
+  tdf_clock_gate u_control_gate (
+    .clk(clk),
+    .enable(s5_last),
+    .test_enable(scan_en),
+    .gated_clk(control_clk)
+  );
+
+  always_ff @(posedge control_clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      s6_select[lane] <= control_rdata[lane / 16][(lane % 16) * 8 +: 5];
+      s6_operation[lane] <= control_rdata[lane / 16][(lane % 16) * 8 + 5 +: 2];
+    end
+  end
+
   // lane compare
   assign key_words = {{(SELECT_WORDS - KEY_WORDS) * 32{1'b0}}, s6_key};
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     logic [31:0] value;
     logic [31:0] mask;
-    logic [4:0] select;
-    logic [1:0] operation;
     logic [31:0] word;
     logic equal;
+    logic in_range;
 
     assign value = value_rdata[lane / 2][(lane % 2) * 64 +: 32];
     assign mask = value_rdata[lane / 2][(lane % 2) * 64 + 32 +: 32];
-    assign select = control_rdata[lane / 16][(lane % 16) * 8 +: 5];
-    assign operation = control_rdata[lane / 16][(lane % 16) * 8 + 5 +: 2];
-    assign word = key_words[select];
+    assign word = key_words[s6_select[lane]];
     assign equal = ((word ^ value) & mask) == 32'd0;
-    assign result[lane] = (operation == OP_EQUAL & equal) | (operation == OP_NOT_EQUAL & !equal);
+    assign in_range = (word >= value) & (word <= mask);
+    assign result[lane] = (s6_operation[lane] == OP_EQUAL & equal) | (s6_operation[lane] == OP_NOT_EQUAL & !equal)
+      | (s6_operation[lane] == OP_RANGE & in_range);
   end
 
   // S7 register
--- a/rtl/tdf.sv
+++ b/rtl/tdf.sv
@@ -189,6 +189,8 @@
   ) u_lanes (
     .clk(core_clk),
     .scan_en(scan_en),
+    .s4_valid(s4_valid),
+    .s4_profile(s4_slice.desc[23:16]),
     .s5_last(s5_last),
     .s5_profile(s5_slice.desc[23:16]),
     .s6_valid(s6_valid),
--- a/rtl/tdf_pkg.sv
+++ b/rtl/tdf_pkg.sv
@@ -10,7 +10,7 @@
   localparam int MAX_LANES = 20;
   localparam int COLUMN_GROUPS = 16;
   localparam int SELECT_COPIES = SLICE_BITS / 64 + 1;
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
 
   // front kinds
   localparam logic [1:0] FRONT_ETHERNET = 2'd0;
