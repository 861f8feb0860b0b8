diff -ruN a/rtl/dwp_issue.sv b/rtl/dwp_issue.sv
--- a/rtl/dwp_issue.sv
+++ b/rtl/dwp_issue.sv
@@ -35,6 +35,7 @@
     output logic                                    bind_valid,
     output logic                                    bind_active,
     output logic [FRAME_TAG_BITS-1:0]               bind_frame,
+    output logic                                    bind_waiting,
     output logic                                    head_valid,
     output logic [9:0]                              head_row,
     output logic [RING_ROWS-1:0]                    read_slots,
@@ -466,6 +467,7 @@
     assign bind_valid  = bind_valid_q;
     assign bind_active = active;
     assign bind_frame  = bind_frame_q;
+    assign bind_waiting = (bind_state_q == BIND_WAIT);
     assign head_valid  = active && sample[0] && !table_edge[0];
     assign head_row    = window_q[0].row;
     assign st_bound    = active;
diff -ruN a/rtl/dwp_pix_ingress.sv b/rtl/dwp_pix_ingress.sv
--- a/rtl/dwp_pix_ingress.sv
+++ b/rtl/dwp_pix_ingress.sv
@@ -44,6 +44,7 @@
     logic        take_row_end;
     logic        take_frame_end;
     logic        take_frame_start;
+    logic        row_end_alone;
 
     // ------------------------------------------------------------------------
     // Input registers
@@ -109,11 +110,16 @@
     // Word sequencing
     // ------------------------------------------------------------------------
 
-    // A row end can bring a partial word, a row-end word and a frame-end
-    // word in one cycle. The first goes out at once and the others wait here,
-    // oldest first. With at least one idle cycle between rows and between
-    // frames, and rows of three pixels or more, they have left before the
-    // next pixel or partial word is formed.
+    // A row end can bring a partial word and a frame-end word in one cycle.
+    // The first goes out at once and the other waits here. A row that ends
+    // as its frame ends gets no row-end word, because the core ends an open
+    // row at the frame mark, and a frame start that meets a waiting frame-end
+    // word takes its place. A frame boundary therefore sends at most two
+    // words before the first word of the next frame, which leaves one cycle
+    // after the earliest frame start, so a row 0 of any length keeps its
+    // pixels.
+
+    assign row_end_alone = row_end && !frame_end;
 
     always_comb begin
         emit             = 1'b1;
@@ -127,12 +133,16 @@
         end else if (pending_frame_end_q) begin
             emit_word      = {KIND_FRAME_END, 32'd0};
             take_frame_end = 1'b1;
+            if (frame_start) begin
+                emit_word        = {KIND_FRAME_START, 32'd0};
+                take_frame_start = 1'b1;
+            end
         end else if (pending_frame_start_q) begin
             emit_word        = {KIND_FRAME_START, 32'd0};
             take_frame_start = 1'b1;
         end else if (partial_word) begin
             emit_word = {KIND_PIXELS, 8'd0, pack_q};
-        end else if (row_end) begin
+        end else if (row_end_alone) begin
             emit_word    = {KIND_ROW_END, 32'd0};
             take_row_end = 1'b1;
         end else if (frame_end) begin
@@ -154,7 +164,7 @@
             pending_frame_end_q   <= 1'b0;
             pending_frame_start_q <= 1'b0;
         end else begin
-            pending_row_end_q     <= (pending_row_end_q || row_end) && !take_row_end;
+            pending_row_end_q     <= (pending_row_end_q || row_end_alone) && !take_row_end;
             pending_frame_end_q   <= (pending_frame_end_q || frame_end) && !take_frame_end;
             pending_frame_start_q <= (pending_frame_start_q || frame_start) && !take_frame_start;
         end
diff -ruN a/rtl/dwp_regs.sv b/rtl/dwp_regs.sv
--- a/rtl/dwp_regs.sv
+++ b/rtl/dwp_regs.sv
@@ -39,7 +39,7 @@
     // Register map
     // ------------------------------------------------------------------------
 
-    localparam logic [31:0] ID_VALUE = 32'h4457_5002;
+    localparam logic [31:0] ID_VALUE = 32'h4457_5003;
 
     localparam logic [9:0] WORD_ID             = 10'h000;
     localparam logic [9:0] WORD_CONTROL        = 10'h001;
diff -ruN a/rtl/dwp_ring.sv b/rtl/dwp_ring.sv
--- a/rtl/dwp_ring.sv
+++ b/rtl/dwp_ring.sv
@@ -27,6 +27,7 @@
     input  logic                                    bind_valid,
     input  logic                                    bind_active,
     input  logic [FRAME_TAG_BITS-1:0]               bind_frame,
+    input  logic                                    bind_waiting,
     input  logic                                    head_valid,
     input  logic [9:0]                              head_row,
     input  logic [RING_ROWS-1:0]                    read_slots,
@@ -66,10 +67,22 @@
     logic [31:0]                            word_data_q;
     logic                                   flush_seen_q;
     logic                                   flush_rise;
+    logic                                   row_open_q;
+    logic                                   word_ready;
+    logic                                   word_take;
+    logic                                   end_hold;
+    logic                                   end_insert;
     mode_t                                  mode_q;
 
-    assign rd_ready   = ((mode_q == MODE_RUN) || (mode_q == MODE_DISCARD))
+    // A frame mark that follows a pixel word directly ends an open row, so a
+    // row end is put in front of it here. The mark stays in the FIFO's output
+    // register for the next cycle.
+    assign word_ready = ((mode_q == MODE_RUN) || (mode_q == MODE_DISCARD))
                         && !(word_valid_q && (word_kind_q == KIND_FRAME_START));
+    assign word_take  = rd_valid && word_ready;
+    assign end_hold   = rd_valid && rd_word[33] && row_open_q;
+    assign end_insert = word_take && end_hold;
+    assign rd_ready   = word_ready && !end_hold;
     assign flush_rise = rd_flush && !flush_seen_q;
 
     always_ff @(posedge clk or negedge rst_n) begin
@@ -78,11 +91,13 @@
             word_kind_q  <= KIND_PIXELS;
             word_data_q  <= 32'd0;
             flush_seen_q <= 1'b0;
+            row_open_q   <= 1'b0;
         end else begin
-            word_valid_q <= rd_valid && rd_ready;
-            if (rd_valid && rd_ready) begin
-                word_kind_q <= rd_word[33:32];
+            word_valid_q <= word_take;
+            if (word_take) begin
+                word_kind_q <= end_insert ? KIND_ROW_END : rd_word[33:32];
                 word_data_q <= rd_word[31:0];
+                row_open_q  <= (rd_word[33:32] == KIND_PIXELS);
             end
             flush_seen_q <= rd_flush;
         end
@@ -112,6 +127,7 @@
     logic [RING_ROWS-1:0][FRAME_TAG_BITS-1:0] slot_frame_q;
     logic [RING_ROWS-1:0][9:0]              slot_row_q;
     logic [RING_ROWS-1:0]                   released_q;
+    logic                                   waiting_q;
 
     // ------------------------------------------------------------------------
     // Row release
@@ -186,7 +202,12 @@
                               && !flush_rise && (word_kind_q == KIND_FRAME_START);
 
     assign row_first_word   = pixel_word && (word_index_q == 9'd0);
-    assign store_now        = in_range && |(released_q & ~in_flight & slot_select);
+    // A table that waits for its frame reads no row stored before that frame
+    // starts, so every slot counts as released while it waits. The flag is
+    // registered like the release, so it also covers the cycle after the
+    // frame start, in which row 0's first word can come.
+    assign store_now        = in_range
+                              && |((released_q | {RING_ROWS{waiting_q}}) & ~in_flight & slot_select);
     assign storing          = row_first_word ? store_now : row_store_q;
     assign write_word       = pixel_word && storing && ({word_index_q, 2'b00} < cfg_width);
 
@@ -251,11 +272,13 @@
             slot_frame_q    <= '0;
             slot_row_q      <= '0;
             released_q      <= '1;
+            waiting_q       <= 1'b0;
             read_history_q  <= '0;
         end else begin
             cfg_load_q     <= 1'b0;
             frame_start_q  <= 1'b0;
             released_q     <= released;
+            waiting_q      <= bind_waiting;
             read_history_q[0] <= read_slots;
             for (int k = 1; k < READ_HISTORY; k++) begin
                 read_history_q[k] <= read_history_q[k-1];
diff -ruN a/rtl/navsari_dwp.sv b/rtl/navsari_dwp.sv
--- a/rtl/navsari_dwp.sv
+++ b/rtl/navsari_dwp.sv
@@ -177,6 +177,7 @@
     logic                                     bind_valid;
     logic                                     bind_active;
     logic [FRAME_TAG_BITS-1:0]                bind_frame;
+    logic                                     bind_waiting;
     logic                                     head_valid;
     logic [9:0]                               head_row;
     logic [RING_ROWS-1:0]                     read_slots;
@@ -211,6 +212,7 @@
         .bind_valid      (bind_valid),
         .bind_active     (bind_active),
         .bind_frame      (bind_frame),
+        .bind_waiting    (bind_waiting),
         .head_valid      (head_valid),
         .head_row        (head_row),
         .read_slots      (read_slots),
@@ -302,6 +304,7 @@
         .bind_valid     (bind_valid),
         .bind_active    (bind_active),
         .bind_frame     (bind_frame),
+        .bind_waiting   (bind_waiting),
         .head_valid     (head_valid),
         .head_row       (head_row),
         .read_slots     (read_slots),
