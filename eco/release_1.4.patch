diff -ruN a/designs/cmp_lane.json b/designs/cmp_lane.json
--- a/designs/cmp_lane.json	2026-12-24 14:49:52.433605515 +0000
+++ b/designs/cmp_lane.json	2026-12-24 14:49:54.993005090 +0000
@@ -3,6 +3,7 @@
   "files": [
     "rtl/cmp_lane_pkg.sv",
     "rtl/cmp_fifo.sv",
+    "rtl/cmp_clock_gate.sv",
     "rtl/cmp_token_queue.sv",
     "rtl/cmp_dict_ram.sv",
     "rtl/cmp_lookup.sv",
diff -ruN a/rtl/cmp_clock_gate.sv b/rtl/cmp_clock_gate.sv
--- a/rtl/cmp_clock_gate.sv	2026-12-24 04:44:08.881688391 +0000
+++ b/rtl/cmp_clock_gate.sv	2026-12-24 14:48:21.146576142 +0000
@@ -2,18 +2,51 @@
 // cmp_clock_gate.sv  Integrated clock gate
 // ============================================================================
 
-module cmp_clock_gate (
+module cmp_clock_gate #(
+  parameter int DRIVE = 1
+) (
   input  logic clk,
   input  logic enable,
   input  logic test_enable,
   output logic gated_clk
 );
 
-  ICGx1_ASAP7_75t_R u_gate (
-    .CLK  (clk),
-    .ENA  (enable),
-    .SE   (test_enable),
-    .GCLK (gated_clk)
-  );
+  // Drive strengths above 5 take the x5 cell
+  if (DRIVE <= 1) begin : g_x1
+    ICGx1_ASAP7_75t_R u_gate (
+      .CLK  (clk),
+      .ENA  (enable),
+      .SE   (test_enable),
+      .GCLK (gated_clk)
+    );
+  end else if (DRIVE == 2) begin : g_x2
+    ICGx2_ASAP7_75t_R u_gate (
+      .CLK  (clk),
+      .ENA  (enable),
+      .SE   (test_enable),
+      .GCLK (gated_clk)
+    );
+  end else if (DRIVE == 3) begin : g_x3
+    ICGx3_ASAP7_75t_R u_gate (
+      .CLK  (clk),
+      .ENA  (enable),
+      .SE   (test_enable),
+      .GCLK (gated_clk)
+    );
+  end else if (DRIVE == 4) begin : g_x4
+    ICGx4_ASAP7_75t_R u_gate (
+      .CLK  (clk),
+      .ENA  (enable),
+      .SE   (test_enable),
+      .GCLK (gated_clk)
+    );
+  end else begin : g_x5
+    ICGx5_ASAP7_75t_R u_gate (
+      .CLK  (clk),
+      .ENA  (enable),
+      .SE   (test_enable),
+      .GCLK (gated_clk)
+    );
+  end
 
 endmodule
diff -ruN a/rtl/cmp_coder.sv b/rtl/cmp_coder.sv
--- a/rtl/cmp_coder.sv	2026-12-24 04:44:08.906461011 +0000
+++ b/rtl/cmp_coder.sv	2026-12-24 14:48:24.578395307 +0000
@@ -10,6 +10,7 @@
   parameter int OUT_BITS    = SHIFT_MAX + 3
 ) (
   input  logic                clk,
+  input  logic                scan_en,
   input  logic                reset,
   input  logic                slot_valid,
   input  slot_t               slot,
@@ -84,6 +85,7 @@
   for (genvar r = 0; r < 2; r++) begin : g_ctx
     cmp_ctx_ram u_ctx (
       .clk           (clk),
+      .scan_en       (scan_en),
       .read          (slot_valid && slot.kind == SLOT_CONTEXT && slot.ram == 1'(r)),
       .read_address  (slot.word),
       .read_data     (read_data[r]),
diff -ruN a/rtl/cmp_ctx_ram.sv b/rtl/cmp_ctx_ram.sv
--- a/rtl/cmp_ctx_ram.sv	2026-12-24 04:44:08.881812614 +0000
+++ b/rtl/cmp_ctx_ram.sv	2026-12-24 14:48:21.153009519 +0000
@@ -4,6 +4,7 @@
 
 module cmp_ctx_ram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -13,9 +14,38 @@
   input  logic [63:0] write_mask
 );
 
+  // --------------------------------------------------------------------------
+  // Port clock gates
+  // --------------------------------------------------------------------------
+
+  logic read_clk;
+  logic write_clk;
+
+  cmp_clock_gate #(
+    .DRIVE (2)
+  ) u_read_gate (
+    .clk         (clk),
+    .enable      (read),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  cmp_clock_gate #(
+    .DRIVE (2)
+  ) u_write_gate (
+    .clk         (clk),
+    .enable      (write),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
+  // --------------------------------------------------------------------------
+  // SRAM
+  // --------------------------------------------------------------------------
+
   fakeregfile_128x64 u_ram (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (read_clk),
+    .wclk      (write_clk),
     .ren_in    (read),
     .wen_in    (write),
     .raddr_in  (read_address),
diff -ruN a/rtl/cmp_dict_ram.sv b/rtl/cmp_dict_ram.sv
--- a/rtl/cmp_dict_ram.sv	2026-12-24 04:44:08.881853470 +0000
+++ b/rtl/cmp_dict_ram.sv	2026-12-24 14:48:21.149009519 +0000
@@ -4,6 +4,7 @@
 
 module cmp_dict_ram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read,
   input  logic        write,
   input  logic [7:0]  address,
@@ -12,11 +13,25 @@
   output logic        hit
 );
 
+  logic        chip_enable;
+  logic        ram_clk;
   logic [63:0] entry;
 
+  assign chip_enable = read | write;
+
+  // The SRAM clock pin draws its charge on every edge, enabled or not
+  cmp_clock_gate #(
+    .DRIVE (2)
+  ) u_clock_gate (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (scan_en),
+    .gated_clk   (ram_clk)
+  );
+
   fakeram_256x64 u_ram (
-    .clk     (clk),
-    .ce_in   (read | write),
+    .clk     (ram_clk),
+    .ce_in   (chip_enable),
     .we_in   (write),
     .addr_in (address),
     .wd_in   (write_data),
diff -ruN a/rtl/cmp_lane.sv b/rtl/cmp_lane.sv
--- a/rtl/cmp_lane.sv	2026-12-24 04:44:08.906560728 +0000
+++ b/rtl/cmp_lane.sv	2026-12-24 14:48:24.579853121 +0000
@@ -74,6 +74,7 @@
 
   cmp_lookup u_lookup (
     .clk         (clk),
+    .scan_en     (scan_en),
     .reset       (reset),
     .token_valid (token_valid),
     .token       (token),
@@ -120,6 +121,7 @@
     .BYPASS_BINS (BYPASS_BINS)
   ) u_coder (
     .clk        (clk),
+    .scan_en    (scan_en),
     .reset      (reset),
     .slot_valid (slot_valid),
     .slot       (slot),
diff -ruN a/rtl/cmp_lookup.sv b/rtl/cmp_lookup.sv
--- a/rtl/cmp_lookup.sv	2026-12-24 04:44:08.882159805 +0000
+++ b/rtl/cmp_lookup.sv	2026-12-24 14:48:24.576797179 +0000
@@ -6,6 +6,7 @@
   import cmp_lane_pkg::*;
 (
   input  logic                         clk,
+  input  logic                         scan_en,
   input  logic                         reset,
   input  logic                         token_valid,
   input  token_t                       token,
@@ -113,6 +114,7 @@
   for (genvar s = 0; s < 4; s++) begin : g_dict
     cmp_dict_ram u_dict (
       .clk        (clk),
+      .scan_en    (scan_en),
       .read       (read_valid && read_token.kind == KIND_FIELD && read_token.slot == 2'(s)),
       .write      (read_valid && read_token.kind == KIND_DICT && read_token.slot == 2'(s)),
       .address    (read_token.addr),
