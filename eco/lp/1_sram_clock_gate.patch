--- a/rtl/dse_sram_256x64.sv
+++ b/rtl/dse_sram_256x64.sv
@@ -15,11 +15,22 @@
 
   // Hold the macro idle during scan test so that shifting never writes it.
   logic macro_enable;
+  logic macro_clk;
 
   assign macro_enable = enable & ~test_mode;
 
+  // The macro's clock runs only in the cycles in which it is accessed, and so
+  // never in test mode or in reset. The gate's test enable is tied low, so
+  // that scan shift does not open it.
+  dse_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (macro_enable),
+    .test_enable (1'b0),
+    .clk_gated   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (macro_enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/dse_sram_256x128.sv
+++ b/rtl/dse_sram_256x128.sv
@@ -15,11 +15,22 @@
 
   // Hold the macro idle during scan test so that shifting never writes it.
   logic macro_enable;
+  logic macro_clk;
 
   assign macro_enable = enable & ~test_mode;
 
+  // The macro's clock runs only in the cycles in which it is accessed, and so
+  // never in test mode or in reset. The gate's test enable is tied low, so
+  // that scan shift does not open it.
+  dse_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (macro_enable),
+    .test_enable (1'b0),
+    .clk_gated   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (macro_enable),
     .we_in   (write),
     .addr_in (address),
