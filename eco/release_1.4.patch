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
diff -ruN a/rtl/cmp_binarizer.sv b/rtl/cmp_binarizer.sv
--- a/rtl/cmp_binarizer.sv	2026-12-24 04:44:08.881564969 +0000
+++ b/rtl/cmp_binarizer.sv	2026-12-24 14:54:58.157228016 +0000
@@ -8,6 +8,7 @@
   parameter int BYPASS_BINS = 8
 ) (
   input  logic                         clk,
+  input  logic                         scan_en,
   input  logic                         reset,
   input  logic                         entry_push,
   input  entry_t                       entry,
@@ -46,10 +47,12 @@
   // --------------------------------------------------------------------------
 
   cmp_fifo #(
-    .WIDTH ($bits(entry_t)),
-    .DEPTH (ENTRY_DEPTH)
+    .WIDTH            ($bits(entry_t)),
+    .DEPTH            (ENTRY_DEPTH),
+    .ENTRIES_PER_GATE (1)
   ) u_queue (
     .clk       (clk),
+    .scan_en   (scan_en),
     .reset     (reset),
     .push      (entry_push),
     .push_data (entry),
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
diff -ruN a/rtl/cmp_fifo.sv b/rtl/cmp_fifo.sv
--- a/rtl/cmp_fifo.sv	2026-12-24 04:44:08.882021646 +0000
+++ b/rtl/cmp_fifo.sv	2026-12-24 14:54:58.154366138 +0000
@@ -3,11 +3,13 @@
 // ============================================================================
 
 module cmp_fifo #(
-  parameter int WIDTH           = 8,
-  parameter int DEPTH           = 8,
-  parameter bit REGISTERED_HEAD = 1'b0
+  parameter int WIDTH            = 8,
+  parameter int DEPTH            = 8,
+  parameter bit REGISTERED_HEAD  = 1'b0,
+  parameter int ENTRIES_PER_GATE = 1
 ) (
   input  logic                       clk,
+  input  logic                       scan_en,
   input  logic                       reset,
   input  logic                       push,
   input  logic [WIDTH-1:0]           push_data,
@@ -19,19 +21,48 @@
 
   localparam int POINTER_BITS = $clog2(DEPTH);
   localparam int LEVEL_BITS   = $clog2(DEPTH) + 1;
-
-  logic [WIDTH-1:0]        entries [DEPTH];
-  logic [POINTER_BITS-1:0] write_pointer;
-  logic [POINTER_BITS-1:0] read_pointer;
-  logic [POINTER_BITS-1:0] second_pointer;
+  localparam int GATES        = DEPTH / ENTRIES_PER_GATE;
+  localparam int GROUP_SHIFT  = $clog2(ENTRIES_PER_GATE);
+  localparam int GATE_FLOPS   = WIDTH * ENTRIES_PER_GATE;
+  localparam int GATE_DRIVE   = GATE_FLOPS > 48 ? 5 : (GATE_FLOPS > 16 ? 4 : 2);
+
+  logic [DEPTH-1:0][WIDTH-1:0] entries;
+  logic [POINTER_BITS-1:0]     write_pointer;
+  logic [POINTER_BITS-1:0]     read_pointer;
+  logic [POINTER_BITS-1:0]     second_pointer;
 
   // --------------------------------------------------------------------------
   // Storage
   // --------------------------------------------------------------------------
 
-  always_ff @(posedge clk) begin
-    if (push) begin
-      entries[write_pointer] <= push_data;
+  // Each group of entries is clocked only on a push to one of its entries
+  for (genvar g = 0; g < GATES; g++) begin : g_group
+    logic group_push;
+    logic group_clk;
+
+    assign group_push = push && (write_pointer >> GROUP_SHIFT) == POINTER_BITS'(g);
+
+    cmp_clock_gate #(
+      .DRIVE (GATE_DRIVE)
+    ) u_clock_gate (
+      .clk         (clk),
+      .enable      (group_push),
+      .test_enable (scan_en),
+      .gated_clk   (group_clk)
+    );
+
+    for (genvar e = 0; e < ENTRIES_PER_GATE; e++) begin : g_entry
+      localparam int INDEX = g * ENTRIES_PER_GATE + e;
+
+      logic [WIDTH-1:0] word;
+
+      always_ff @(posedge group_clk) begin
+        if (push && write_pointer == POINTER_BITS'(INDEX)) begin
+          word <= push_data;
+        end
+      end
+
+      assign entries[INDEX] = word;
     end
   end
 
diff -ruN a/rtl/cmp_lane.sv b/rtl/cmp_lane.sv
--- a/rtl/cmp_lane.sv	2026-12-24 04:44:08.906560728 +0000
+++ b/rtl/cmp_lane.sv	2026-12-24 14:55:30.225138391 +0000
@@ -51,6 +51,7 @@
 
   cmp_token_queue u_tokens (
     .clk        (clk),
+    .scan_en    (scan_en),
     .reset      (reset),
     .tok_valid  (tok_valid),
     .tok_kind   (tok_kind),
@@ -74,6 +75,7 @@
 
   cmp_lookup u_lookup (
     .clk         (clk),
+    .scan_en     (scan_en),
     .reset       (reset),
     .token_valid (token_valid),
     .token       (token),
@@ -95,6 +97,7 @@
     .BYPASS_BINS (BYPASS_BINS)
   ) u_binarizer (
     .clk         (clk),
+    .scan_en     (scan_en),
     .reset       (reset),
     .entry_push  (entry_push),
     .entry       (entry),
@@ -120,6 +123,7 @@
     .BYPASS_BINS (BYPASS_BINS)
   ) u_coder (
     .clk        (clk),
+    .scan_en    (scan_en),
     .reset      (reset),
     .slot_valid (slot_valid),
     .slot       (slot),
@@ -145,6 +149,7 @@
     .OUT_BITS (OUT_BITS)
   ) u_packer (
     .clk         (clk),
+    .scan_en     (scan_en),
     .reset       (reset),
     .code_valid  (code_valid),
     .code_carry  (code_carry),
@@ -166,6 +171,7 @@
 
   cmp_output_queue u_output (
     .clk        (clk),
+    .scan_en    (scan_en),
     .reset      (reset),
     .word_write (word_write),
     .word_data  (word_data),
diff -ruN a/rtl/cmp_lookup.sv b/rtl/cmp_lookup.sv
--- a/rtl/cmp_lookup.sv	2026-12-24 04:44:08.882159805 +0000
+++ b/rtl/cmp_lookup.sv	2026-12-24 15:38:16.404212039 +0000
@@ -6,6 +6,7 @@
   import cmp_lane_pkg::*;
 (
   input  logic                         clk,
+  input  logic                         scan_en,
   input  logic                         reset,
   input  logic                         token_valid,
   input  token_t                       token,
@@ -51,7 +52,23 @@
     hash_token <= token;
   end
 
-  always_ff @(posedge clk) begin
+  // The gate opens on the engine reset as well as on a seed write, because
+  // the seeds reset only while it is open.
+  logic seed_write;
+  logic seed_clk;
+
+  assign seed_write = hash_valid && hash_token.kind == KIND_SEED;
+
+  cmp_clock_gate #(
+    .DRIVE (4)
+  ) u_seed_gate (
+    .clk         (clk),
+    .enable      (seed_write || reset),
+    .test_enable (scan_en),
+    .gated_clk   (seed_clk)
+  );
+
+  always_ff @(posedge seed_clk) begin
     if (reset) begin
       seeds <= '{default: 8'h00};
     end else if (hash_valid && hash_token.kind == KIND_SEED) begin
@@ -113,6 +130,7 @@
   for (genvar s = 0; s < 4; s++) begin : g_dict
     cmp_dict_ram u_dict (
       .clk        (clk),
+      .scan_en    (scan_en),
       .read       (read_valid && read_token.kind == KIND_FIELD && read_token.slot == 2'(s)),
       .write      (read_valid && read_token.kind == KIND_DICT && read_token.slot == 2'(s)),
       .address    (read_token.addr),
diff -ruN a/rtl/cmp_merger.sv b/rtl/cmp_merger.sv
--- a/rtl/cmp_merger.sv	2026-12-24 04:44:08.882225769 +0000
+++ b/rtl/cmp_merger.sv	2026-12-24 14:56:31.679565133 +0000
@@ -4,6 +4,7 @@
 
 module cmp_merger (
   input  logic             clk,
+  input  logic             scan_en,
   input  logic             reset_n,
   input  logic [3:0]       word_valid,
   input  logic [3:0][63:0] word_data,
@@ -19,24 +20,50 @@
 );
 
   localparam int DEPTH = 8;
+  localparam int HALF  = DEPTH / 2;
 
   // --------------------------------------------------------------------------
   // Receive buffers
   // --------------------------------------------------------------------------
 
-  logic [64:0]     buffer [4][DEPTH];
-  logic [3:0][2:0] write_pointer;
-  logic [3:0][2:0] read_pointer;
-  logic [3:0][3:0] count;
-  logic [3:0][1:0] pops;
-  logic [3:0][2:0] second_pointer;
-  logic [3:0][64:0] head_word;
-  logic [3:0][64:0] second_word;
-
-  always_ff @(posedge clk) begin
-    for (int lane = 0; lane < 4; lane++) begin
-      if (word_valid[lane]) begin
-        buffer[lane][write_pointer[lane]] <= {word_last[lane], word_data[lane]};
+  logic [3:0][DEPTH-1:0][64:0] buffer;
+  logic [3:0][2:0]             write_pointer;
+  logic [3:0][2:0]             read_pointer;
+  logic [3:0][3:0]             count;
+  logic [3:0][1:0]             pops;
+  logic [3:0][2:0]             second_pointer;
+  logic [3:0][64:0]            head_word;
+  logic [3:0][64:0]            second_word;
+
+  // Each half of a lane's buffer is clocked only on a word written into it
+  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
+    for (genvar half = 0; half < 2; half++) begin : g_half
+      logic half_write;
+      logic half_clk;
+
+      assign half_write = word_valid[lane] && (write_pointer[lane][2] == 1'(half));
+
+      cmp_clock_gate #(
+        .DRIVE (5)
+      ) u_clock_gate (
+        .clk         (clk),
+        .enable      (half_write),
+        .test_enable (scan_en),
+        .gated_clk   (half_clk)
+      );
+
+      for (genvar slot = 0; slot < HALF; slot++) begin : g_slot
+        localparam int INDEX = half * HALF + slot;
+
+        logic [64:0] word;
+
+        always_ff @(posedge half_clk) begin
+          if (word_valid[lane] && (write_pointer[lane] == 3'(INDEX))) begin
+            word <= {word_last[lane], word_data[lane]};
+          end
+        end
+
+        assign buffer[lane][INDEX] = word;
       end
     end
   end
diff -ruN a/rtl/cmp_output_queue.sv b/rtl/cmp_output_queue.sv
--- a/rtl/cmp_output_queue.sv	2026-12-24 04:44:08.882259422 +0000
+++ b/rtl/cmp_output_queue.sv	2026-12-24 14:55:01.073872174 +0000
@@ -6,6 +6,7 @@
   import cmp_lane_pkg::*;
 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        reset,
   input  logic        word_write,
   input  logic [63:0] word_data,
@@ -31,10 +32,12 @@
   // --------------------------------------------------------------------------
 
   cmp_fifo #(
-    .WIDTH (65),
-    .DEPTH (OUTPUT_DEPTH)
+    .WIDTH            (65),
+    .DEPTH            (OUTPUT_DEPTH),
+    .ENTRIES_PER_GATE (2)
   ) u_fifo (
     .clk       (clk),
+    .scan_en   (scan_en),
     .reset     (reset),
     .push      (word_write),
     .push_data ({word_last, word_data}),
@@ -76,7 +79,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic data_clk;
+
+  cmp_clock_gate #(
+    .DRIVE (5)
+  ) u_data_gate (
+    .clk         (clk),
+    .enable      (send),
+    .test_enable (scan_en),
+    .gated_clk   (data_clk)
+  );
+
+  always_ff @(posedge data_clk) begin
     if (send) begin
       out_data <= head[63:0];
     end
diff -ruN a/rtl/cmp_packer.sv b/rtl/cmp_packer.sv
--- a/rtl/cmp_packer.sv	2026-12-24 04:44:08.906662959 +0000
+++ b/rtl/cmp_packer.sv	2026-12-24 15:38:16.416095566 +0000
@@ -8,6 +8,7 @@
   parameter int OUT_BITS = 10
 ) (
   input  logic                clk,
+  input  logic                scan_en,
   input  logic                reset,
   input  logic                code_valid,
   input  logic                code_carry,
@@ -42,11 +43,13 @@
   logic                           advance;
 
   cmp_fifo #(
-    .WIDTH           (RECORD_BITS),
-    .DEPTH           (SKID_DEPTH),
-    .REGISTERED_HEAD (1'b1)
+    .WIDTH            (RECORD_BITS),
+    .DEPTH            (SKID_DEPTH),
+    .REGISTERED_HEAD  (1'b1),
+    .ENTRIES_PER_GATE (2)
   ) u_skid (
     .clk       (clk),
+    .scan_en   (scan_en),
     .reset     (reset),
     .push      (code_valid),
     .push_data ({code_hit, code_carry, code_count, code_bits, code_close, code_first}),
@@ -98,7 +101,34 @@
   assign complete = total[6];
   assign next_acc = complete ? {extended[OUT_BITS-1:0], (64 - OUT_BITS)'(0)} : extended[EXT_BITS-1:OUT_BITS];
 
-  always_ff @(posedge clk) begin
+  // The P1 and P2 gates open whenever a record waits, which covers advance
+  // without its stall term. The accumulator resets only while its gate is
+  // open, so that gate also opens on reset.
+  logic record_waiting;
+  logic accumulator_clk;
+  logic p2_clk;
+
+  assign record_waiting = skid_count != '0;
+
+  cmp_clock_gate #(
+    .DRIVE (5)
+  ) u_accumulator_gate (
+    .clk         (clk),
+    .enable      (record_waiting || reset),
+    .test_enable (scan_en),
+    .gated_clk   (accumulator_clk)
+  );
+
+  cmp_clock_gate #(
+    .DRIVE (5)
+  ) u_p2_gate (
+    .clk         (clk),
+    .enable      (record_waiting),
+    .test_enable (scan_en),
+    .gated_clk   (p2_clk)
+  );
+
+  always_ff @(posedge accumulator_clk) begin
     if (reset) begin
       acc     <= 64'd0;
       fill    <= 6'd0;
@@ -136,7 +166,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge p2_clk) begin
     if (advance) begin
       p2_carry    <= in_carry && carried[64];
       p2_complete <= complete;
@@ -211,7 +241,20 @@
   assign enable     = !(p2_valid && may_settle && emitter_busy);
   assign p2_take    = p2_valid && enable;
 
-  always_ff @(posedge clk) begin
+  // The hold word and counts load only with a record in P2. The gate also
+  // opens on reset, which the counts need to reset.
+  logic hold_clk;
+
+  cmp_clock_gate #(
+    .DRIVE (5)
+  ) u_hold_gate (
+    .clk         (clk),
+    .enable      (p2_valid || reset),
+    .test_enable (scan_en),
+    .gated_clk   (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
     if (reset) begin
       hold_valid <= 1'b0;
       run        <= '0;
@@ -230,7 +273,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge hold_clk) begin
     if (p2_take) begin
       hold <= next_hold;
     end
@@ -295,7 +338,19 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // A job or a close needs a carry, a complete word or a close in P2
+  logic emitter_clk;
+
+  cmp_clock_gate #(
+    .DRIVE (5)
+  ) u_emitter_gate (
+    .clk         (clk),
+    .enable      (p2_valid && (p2_carry || p2_complete || p2_close)),
+    .test_enable (scan_en),
+    .gated_clk   (emitter_clk)
+  );
+
+  always_ff @(posedge emitter_clk) begin
     if (p2_take && (job || p2_close)) begin
       first_word <= job ? job_word : next_hold;
       run_bit    <= job ? job_run_bit : 1'b1;
diff -ruN a/rtl/cmp_parser.sv b/rtl/cmp_parser.sv
--- a/rtl/cmp_parser.sv	2026-12-24 04:44:08.944067420 +0000
+++ b/rtl/cmp_parser.sv	2026-12-24 15:38:16.412130059 +0000
@@ -4,6 +4,7 @@
 
 module cmp_parser (
   input  logic                  clk,
+  input  logic                  scan_en,
   input  logic                  reset_n,
   input  logic                  beat_valid,
   input  logic [127:0]          beat_data,
@@ -131,8 +132,22 @@
   assign write_end_beat  = write_last_byte[6:4];
   assign write_same_beat = write_offset[6:4] == write_end_beat;
 
+  // The gate opens on any configuration beat, which keeps the opcode decode
+  // off its enable, and on the engine reset, which the record length and
+  // field enables need to reset.
+  logic table_clk;
+
+  cmp_clock_gate #(
+    .DRIVE (5)
+  ) u_table_gate (
+    .clk         (clk),
+    .enable      (is_config || !reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (table_clk)
+  );
+
   // Only the beat count of the record length is kept
-  always_ff @(posedge clk) begin
+  always_ff @(posedge table_clk) begin
     if (!reset_n) begin
       record_last_beat <= 3'd7;
     end else if (op_length) begin
@@ -140,7 +155,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge table_clk) begin
     if (!reset_n) begin
       field_enable <= '0;
     end else if (op_field) begin
@@ -150,7 +165,7 @@
 
   // Window position of the first byte: the held beat is bytes 0 to 15 of
   // the window and the port register bytes 16 to 31.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge table_clk) begin
     if (op_field) begin
       field_end_beat[write_index] <= write_end_beat;
       field_position[write_index] <= {write_same_beat, write_offset[3:0]};
diff -ruN a/rtl/cmp_steering.sv b/rtl/cmp_steering.sv
--- a/rtl/cmp_steering.sv	2026-12-24 04:44:08.882422938 +0000
+++ b/rtl/cmp_steering.sv	2026-12-24 15:38:16.408239032 +0000
@@ -4,6 +4,7 @@
 
 module cmp_steering (
   input  logic                  clk,
+  input  logic                  scan_en,
   input  logic                  reset_n,
   input  logic                  map_write,
   input  logic [3:0]            map_column,
@@ -40,8 +41,19 @@
 
   logic [15:0][1:0] column_lane;
   logic [15:0][1:0] column_slot;
+  logic             map_clk;
 
-  always_ff @(posedge clk) begin
+  // The gate also opens on the engine reset, which the map needs to reset
+  cmp_clock_gate #(
+    .DRIVE (5)
+  ) u_map_gate (
+    .clk         (clk),
+    .enable      (map_write || !reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (map_clk)
+  );
+
+  always_ff @(posedge map_clk) begin
     if (!reset_n) begin
       for (int column = 0; column < 16; column++) begin
         column_lane[column] <= 2'(column / 4);
diff -ruN a/rtl/cmp_token_queue.sv b/rtl/cmp_token_queue.sv
--- a/rtl/cmp_token_queue.sv	2026-12-24 04:44:08.882488521 +0000
+++ b/rtl/cmp_token_queue.sv	2026-12-24 14:54:58.155977871 +0000
@@ -6,6 +6,7 @@
   import cmp_lane_pkg::*;
 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         reset,
   input  logic         tok_valid,
   input  logic [2:0]   tok_kind,
@@ -49,10 +50,12 @@
   // --------------------------------------------------------------------------
 
   cmp_fifo #(
-    .WIDTH ($bits(token_t)),
-    .DEPTH (TOKEN_DEPTH)
+    .WIDTH            ($bits(token_t)),
+    .DEPTH            (TOKEN_DEPTH),
+    .ENTRIES_PER_GATE (2)
   ) u_fifo (
     .clk       (clk),
+    .scan_en   (scan_en),
     .reset     (reset),
     .push      (input_valid),
     .push_data (input_token),
diff -ruN a/rtl/surabaya_cmp.sv b/rtl/surabaya_cmp.sv
--- a/rtl/surabaya_cmp.sv	2026-12-24 04:44:08.882572870 +0000
+++ b/rtl/surabaya_cmp.sv	2026-12-24 14:56:38.039489411 +0000
@@ -128,6 +128,7 @@
 
   cmp_parser u_parser (
     .clk            (core_clk),
+    .scan_en        (scan_en),
     .reset_n        (spine_reset_n),
     .beat_valid     (beat_valid),
     .beat_data      (beat_data),
@@ -172,6 +173,7 @@
 
   cmp_steering u_steering (
     .clk            (core_clk),
+    .scan_en        (scan_en),
     .reset_n        (spine_reset_n),
     .map_write      (map_write),
     .map_column     (map_column),
@@ -376,6 +378,7 @@
 
   cmp_merger u_merger (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .reset_n      (spine_reset_n),
     .word_valid   (word_valid),
     .word_data    (word_data),
