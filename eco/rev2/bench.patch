diff --git a/tb/navsari_dwp_tb.sv b/tb/navsari_dwp_tb.sv
index 70549c8..5835240 100644
--- a/tb/navsari_dwp_tb.sv
+++ b/tb/navsari_dwp_tb.sv
@@ -43,7 +43,7 @@ module navsari_dwp_tb;
   localparam logic [11:0] REG_ISSUED_SAMPLES = 12'h034;
   localparam logic [11:0] REG_ACTIVE_CYCLES  = 12'h038;
 
-  localparam logic [31:0] ID_VALUE           = 32'h4457_5001;
+  localparam logic [31:0] ID_VALUE           = 32'h4457_5002;
   localparam logic [31:0] WIDTH_DEFAULT      = 32'd1280;
   localparam logic [31:0] HEIGHT_DEFAULT     = 32'd960;
 
@@ -1012,6 +1012,42 @@ module navsari_dwp_tb;
     reg_ack_last = reg_ack;
   end
 
+  // Expected STATUS[3], from the geometry writes acknowledged at the port
+  bit    geometry_rejected;
+  string geometry_cause;
+
+  initial begin
+    geometry_rejected = 1'b0;
+    geometry_cause    = "no geometry write";
+  end
+
+  function automatic bit geometry_address(input logic [11:0] address);
+    return address[11:2] == REG_SRC_WIDTH[11:2] || address[11:2] == REG_SRC_HEIGHT[11:2];
+  endfunction
+
+  function automatic bit geometry_in_range(input logic [11:0] address, input logic [31:0] data);
+    if (address[11:2] == REG_SRC_WIDTH[11:2])
+      return data[10:0] >= 11'd8 && data[10:0] <= 11'd1280 && data[1:0] == 2'b00;
+    return data[9:0] >= 10'd2 && data[9:0] <= 10'd960;
+  endfunction
+
+  always @(negedge rst_reg_n) begin
+    geometry_rejected = 1'b0;
+    geometry_cause    = "the register reset";
+  end
+
+  always @(negedge clk_reg) begin
+    if (reg_ack && reg_req) begin
+      if (checks_on && !reg_we && reg_addr[11:2] == REG_STATUS[11:2] && reg_rdata[3] != geometry_rejected)
+        fail($sformatf("STATUS[3] read %0b, expected %0b after %s", reg_rdata[3], geometry_rejected,
+                       geometry_cause));
+      if (reg_we && geometry_address(reg_addr)) begin
+        geometry_rejected = !geometry_in_range(reg_addr, reg_wdata);
+        geometry_cause    = $sformatf("write %h to 0x%03h", reg_wdata, reg_addr);
+      end
+    end
+  end
+
   // Answers are sampled at the falling edge of clk_reg and requests change
   // just after it, away from the port checks. Between requests reg_we,
   // reg_addr and reg_wdata carry random levels, which the port must ignore
@@ -1086,6 +1122,31 @@ module navsari_dwp_tb;
       fail($sformatf("%s (0x%03h): expected %h, got %h", name, address, expected, data));
   endtask
 
+  // A request raised away from the falling edge must still be clear of the
+  // clk_reg edge that takes it, to avoid a race in zero-delay simulation.
+  real reg_rise_ns;
+
+  initial reg_rise_ns = 0.0;
+
+  always @(posedge clk_reg)
+    reg_rise_ns = $realtime;
+
+  function automatic bit reg_edge_clear();
+    real ahead;
+
+    ahead = reg_rise_ns + REG_PERIOD_NS - $realtime;
+    return ahead >= 2.0 && ahead <= 16.0;
+  endfunction
+
+  task automatic reg_raise_now(input bit write, input logic [11:0] address, input logic [31:0] data);
+    if (!reg_edge_clear())
+      fail("bench: request raised too close to a clk_reg edge");
+    reg_req   = 1'b1;
+    reg_we    = write;
+    reg_addr  = address;
+    reg_wdata = write ? data : $urandom;
+  endtask
+
   // ==========================================================================
   // Sequencing tasks
   // ==========================================================================
@@ -1923,6 +1984,8 @@ module navsari_dwp_tb;
   task automatic run_rst_core();
     counters_t   expected;
     logic [31:0] status;
+    logic [31:0] ignored;
+    int          cycles;
     int          frame;
     int          next_table;
     int          next_frame;
@@ -1943,7 +2006,9 @@ module navsari_dwp_tb;
       start_traffic_after_ignored_frame(m_frames);
     end
 
+    // a rejected geometry write at the start of the frame, kept across the core reset
     wait (pix_frame == frame);
+    reg_write(REG_SRC_WIDTH, 32'h800);
     deadline = $realtime + 0.75 * real'(m_height * m_row_period) * PIX_PERIOD_NS;
     found    = 1'b0;
     while (!found && $realtime < deadline) begin
@@ -1975,16 +2040,30 @@ module navsari_dwp_tb;
     rst_core_n = 1'b0;
     core_cycles(5);
     #(core_period_ns / 3.0);
+    while (!reg_edge_clear())
+      core_step();
     rst_core_n = 1'b1;
 
-    // the DMA still offers its beat, and the sink is ready
-    @(negedge clk_core);
-    if (!cell_tvalid)
-      fail("bench: no cell beat offered in the first cycle after the core reset");
-    if (!tile_tready)
-      fail("bench: tile_tready low in the first cycle after the core reset");
+    // Meanwhile an accepted geometry write in the first clk_reg cycle after
+    // the reset, which must clear STATUS[3].
+    reg_raise_now(1'b1, REG_SRC_WIDTH, 32'(m_width));
+    fork
+      begin
+        reg_wait_ack("SRC_WIDTH write in the first clk_reg cycle after the core reset", ignored, cycles);
+        check_latency("SRC_WIDTH write in the first clk_reg cycle after the core reset", cycles);
+      end
+      begin
+        // the DMA still offers its beat, and the sink is ready
+        @(negedge clk_core);
+        if (!cell_tvalid)
+          fail("bench: no cell beat offered in the first cycle after the core reset");
+        if (!tile_tready)
+          fail("bench: tile_tready low in the first cycle after the core reset");
+      end
+    join
 
     read_status(status);
+    check_equal("STATUS[3] after an accepted write following the core reset", status[3], 0);
     if (pix_frames_started <= next_frame)
       check_equal("STATUS[2] after core reset, before the next frame start", status[2], 0);
     wait (pix_frames_started > next_frame);
@@ -1992,6 +2071,11 @@ module navsari_dwp_tb;
     read_status(status);
     check_equal("STATUS[2] after the first frame start following the core reset", status[2], 1);
 
+    // the remaining frames keep the geometry past another rejected write
+    reg_write(REG_SRC_HEIGHT, 32'd1);
+    reg_expect(REG_SRC_WIDTH,  32'(m_width),  "SRC_WIDTH after rejected writes around the core reset");
+    reg_expect(REG_SRC_HEIGHT, 32'(m_height), "SRC_HEIGHT after a rejected write");
+
     finish_traffic();
     expected = meta_counters(tables - next_table);
     check_counters(expected);
@@ -2003,14 +2087,17 @@ module navsari_dwp_tb;
     localparam int CUT_FRAME  = 6;
     localparam int NEXT_FRAME = 7;
 
-    counters_t expected;
-    int        frame;
-    int        cut_row;
-    int        column;
-    int        held_frame;
-    int        held_cut_row;
-    int        segment_end;
-    real       deadline;
+    counters_t   expected;
+    logic [31:0] status;
+    logic [31:0] ignored;
+    int          cycles;
+    int          frame;
+    int          cut_row;
+    int          column;
+    int          held_frame;
+    int          held_cut_row;
+    int          segment_end;
+    real         deadline;
 
     if (tables < 2) begin
       fail("rst_pix case needs two frames");
@@ -2031,20 +2118,36 @@ module navsari_dwp_tb;
     $display("rst_pix run: reset in frame %0d row %0d held until its table has left", held_frame, held_cut_row);
     model_table(held_frame, held_frame, held_frame % m_frames_pix, held_cut_row);
 
+    // STATUS[3] set by a rejected write as the first frame starts
     configure();
     start_traffic(m_frames);
+    reg_write(REG_SRC_HEIGHT, 32'd961);
 
     wait (pix_frame == frame && pix_row == cut_row && pix_column == column);
     #(PIX_PERIOD_NS / 3.0);
     rst_pix_n = 1'b0;
     repeat (3) @(posedge clk_pix);
     #(PIX_PERIOD_NS / 3.0);
+    while (!reg_edge_clear()) begin
+      @(posedge clk_pix);
+      #(PIX_PERIOD_NS / 3.0);
+    end
     rst_pix_n = 1'b1;
 
-    // the sensor side still offers pixels of the row
-    @(negedge clk_pix);
-    if (!pix_line_valid || !pix_frame_valid)
-      fail("bench: no pixel offered in the first cycle after the pixel reset");
+    // STATUS read in the first clk_reg cycle after the reset, which leaves STATUS[3]
+    reg_raise_now(1'b0, REG_STATUS, 32'h0);
+    fork
+      begin
+        reg_wait_ack("STATUS read in the first clk_reg cycle after the pixel reset", status, cycles);
+        check_equal("STATUS[3] in the first clk_reg cycle after the pixel reset", status[3], 1);
+      end
+      begin
+        // the sensor side still offers pixels of the row
+        @(negedge clk_pix);
+        if (!pix_line_valid || !pix_frame_valid)
+          fail("bench: no pixel offered in the first cycle after the pixel reset");
+      end
+    join
 
     // A reset that ends the next frame is held until that frame's tiles
     // have all left, or at the latest until its last row starts.
@@ -2057,13 +2160,27 @@ module navsari_dwp_tb;
       @(posedge clk_pix);
     repeat (2) @(posedge clk_pix);
     #(PIX_PERIOD_NS / 3.0);
+    while (!reg_edge_clear()) begin
+      @(posedge clk_pix);
+      #(PIX_PERIOD_NS / 3.0);
+    end
     rst_pix_n = 1'b1;
+    reg_raise_now(1'b1, REG_SRC_HEIGHT, 32'(m_height));
     $display("%t pixel reset released, %0d of %0d tile beats of pixel frame %0d sent", $realtime,
              exp_index - held_frame * segment_beats, segment_beats, held_frame);
     if (exp_index < segment_end)
       fail($sformatf("%0d of %0d tile beats of pixel frame %0d sent while the pixel reset that ended it was held",
                      exp_index - held_frame * segment_beats, segment_beats, held_frame));
 
+    // accepted geometry write in the first clk_reg cycle after the reset
+    reg_wait_ack("SRC_HEIGHT write in the first clk_reg cycle after the pixel reset", ignored, cycles);
+    check_latency("SRC_HEIGHT write in the first clk_reg cycle after the pixel reset", cycles);
+    read_status(status);
+    check_equal("STATUS[3] after an accepted write following the pixel reset", status[3], 0);
+    reg_write(REG_SRC_WIDTH, 32'd2047);
+    reg_expect(REG_SRC_WIDTH,  32'(m_width),  "SRC_WIDTH after a rejected write");
+    reg_expect(REG_SRC_HEIGHT, 32'(m_height), "SRC_HEIGHT after rejected and accepted writes");
+
     finish_traffic();
     expected         = meta_counters(tables);
     expected.dropped = expected.dropped + rows_dropped_from(cut_row) + rows_dropped_from(held_cut_row);
@@ -2265,12 +2382,12 @@ module navsari_dwp_tb;
                      release_ns, expected, core_enable));
   endtask
 
-  // Register reset three clk_reg cycles into a DROPPED_ROWS read, once the
-  // core has taken the snapshot and before the read can be answered
-  task automatic reset_pending_read();
+  // Register reset three clk_reg cycles into a snapshot read, once the core
+  // has taken the snapshot and before the read can be answered
+  task automatic reset_pending_read(input logic [11:0] address, input string name);
     bit early;
 
-    reg_raise(1'b0, REG_DROPPED_ROWS, 32'h0);
+    reg_raise(1'b0, address, 32'h0);
     early = 1'b0;
     repeat (3) begin
       @(negedge clk_reg);
@@ -2280,8 +2397,8 @@ module navsari_dwp_tb;
     #(REG_PERIOD_NS / 8.0);
     rst_reg_n = 1'b0;
     if (early)
-      fail("bench: DROPPED_ROWS read answered before the register reset");
-    $display("%t register reset with a DROPPED_ROWS read pending", $realtime);
+      fail($sformatf("bench: %s read answered before the register reset", name));
+    $display("%t register reset with a %s read pending", $realtime, name);
   endtask
 
   // A DROPPED_ROWS read pending when the register reset asserts and held
@@ -2296,7 +2413,7 @@ module navsari_dwp_tb;
     int          edge_count;
     int          acks;
 
-    reset_pending_read();
+    reset_pending_read(REG_DROPPED_ROWS, "DROPPED_ROWS");
 
     core_cycles(20);
     frame_pulse(rise_ns);
@@ -2316,7 +2433,7 @@ module navsari_dwp_tb;
     check_equal("STATUS[2] after a frame start under the register reset", status[2], 1);
     core_enable = status[2];
 
-    reset_pending_read();
+    reset_pending_read(REG_DROPPED_ROWS, "DROPPED_ROWS");
     repeat (2) @(negedge clk_reg);
     #1.0;
     reg_req = 1'b0;
@@ -2332,6 +2449,74 @@ module navsari_dwp_tb;
     check_equal("reg_ack cycles for a DROPPED_ROWS read dropped during the register reset", acks, 0);
   endtask
 
+  // Geometry writes and STATUS reads that meet the register reset. STATUS[3]
+  // is set before each reset, which must clear it.
+  task automatic geometry_across_reset();
+    logic [31:0] data;
+    int          edge_count;
+    int          acks;
+
+    // STATUS read pending when the reset falls, taken again after it
+    reg_write(REG_SRC_WIDTH, 32'd2047);
+    reset_pending_read(REG_STATUS, "STATUS");
+    repeat (6) @(posedge clk_reg);
+    #(REG_PERIOD_NS / 3.0);
+    rst_reg_n = 1'b1;
+    wait_ack_after_reset("STATUS read held across the register reset", data, edge_count);
+    check_range("clk_reg edge of reg_ack after the register reset, STATUS read held across it", edge_count, 4, 68);
+    check_equal("STATUS[3] in a read pending at the register reset", data[3], 0);
+
+    // rejected writes held across the end of the reset, applied over the reset values
+    for (int i = 0; i < 2; i++) begin
+      reg_raise(1'b1, (i == 0) ? REG_SRC_WIDTH : REG_SRC_HEIGHT, (i == 0) ? 32'd2047 : 32'd961);
+      @(posedge clk_reg);
+      #(REG_PERIOD_NS / 8.0);
+      rst_reg_n = 1'b0;
+      repeat (6) @(posedge clk_reg);
+      #(REG_PERIOD_NS / 3.0);
+      rst_reg_n = 1'b1;
+      wait_ack_after_reset("rejected write held across the register reset", data, edge_count);
+      check_range("clk_reg edge of reg_ack after the register reset, rejected write held across it",
+                  edge_count, 4, 7);
+      reg_expect(REG_SRC_WIDTH,  WIDTH_DEFAULT,  "SRC_WIDTH after a rejected write held across the register reset");
+      reg_expect(REG_SRC_HEIGHT, HEIGHT_DEFAULT, "SRC_HEIGHT after a rejected write held across the register reset");
+      read_status(data);
+      check_equal("STATUS[3] after a rejected write held across the register reset", data[3], 1);
+    end
+
+    // STATUS read raised during the reset and held across its end
+    rst_reg_n = 1'b0;
+    reg_raise(1'b0, REG_STATUS, 32'h0);
+    repeat (4) @(posedge clk_reg);
+    #(REG_PERIOD_NS / 3.0);
+    rst_reg_n = 1'b1;
+    wait_ack_after_reset("STATUS read raised during the register reset", data, edge_count);
+    check_range("clk_reg edge of reg_ack after the register reset, STATUS read raised during it", edge_count, 4, 68);
+    check_equal("STATUS[3] in a read held across the end of the register reset", data[3], 0);
+
+    // a rejected write dropped during the reset is never carried out
+    reg_write(REG_SRC_WIDTH, 32'd6);
+    reg_raise(1'b1, REG_SRC_WIDTH, 32'd2047);
+    @(posedge clk_reg);
+    #(REG_PERIOD_NS / 8.0);
+    rst_reg_n = 1'b0;
+    repeat (2) @(negedge clk_reg);
+    #1.0;
+    reg_req = 1'b0;
+    repeat (4) @(posedge clk_reg);
+    #(REG_PERIOD_NS / 3.0);
+    rst_reg_n = 1'b1;
+    acks = 0;
+    repeat (12) begin
+      @(negedge clk_reg);
+      if (reg_ack)
+        acks++;
+    end
+    check_equal("reg_ack cycles for a write dropped during the register reset", acks, 0);
+    read_status(data);
+    check_equal("STATUS[3] after a rejected write dropped during the register reset", data[3], 0);
+  endtask
+
   // Register reset during a configuration write, after an even number of
   // configuration writes and configuration copies. Once the traffic is done,
   // frames without rows meet register resets.
@@ -2424,6 +2609,8 @@ module navsari_dwp_tb;
       rising_trial(-110.0 + 11.0 * real'(i));
     $display("rst_reg run: register reset rising %0d to %0d ns after pix_frame_valid rose gave the copy, %0d to %0d ns kept the last configuration",
              copy_low_ns, copy_high_ns, kept_low_ns, kept_high_ns);
+
+    geometry_across_reset();
   endtask
 
   // Register reset held in mid-traffic across three frame starts. The frames
@@ -2570,6 +2757,72 @@ module navsari_dwp_tb;
     check_counters(expected);
   endtask
 
+  // ==========================================================================
+  // Register map
+  // ==========================================================================
+
+  // A geometry write and the register value that it leaves
+  typedef struct {
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] stored;
+    bit          rejected;
+  } geometry_trial_t;
+
+  typedef struct {
+    logic [11:0] address;
+    logic [31:0] data;
+  } register_write_t;
+
+  // Out-of-range geometry writes, ending on the values just above each range
+  register_write_t rejected_writes [0:9] = '{
+    '{REG_SRC_WIDTH,  32'd4},
+    '{REG_SRC_HEIGHT, 32'd0},
+    '{REG_SRC_WIDTH,  32'd6},
+    '{REG_SRC_HEIGHT, 32'd1},
+    '{REG_SRC_WIDTH,  32'd2047},
+    '{REG_SRC_HEIGHT, 32'd1023},
+    '{REG_SRC_WIDTH,  32'h800},
+    '{REG_SRC_HEIGHT, 32'h400},
+    '{REG_SRC_WIDTH,  32'd1284},
+    '{REG_SRC_HEIGHT, 32'd961}
+  };
+
+  task automatic reject_write(input int index);
+    register_write_t entry;
+
+    entry = rejected_writes[index % $size(rejected_writes)];
+    reg_write(entry.address, entry.data);
+  endtask
+
+  // Writes that must leave STATUS[3] and the geometry alone
+  task automatic writes_beside_geometry(input logic [31:0] width, input logic [31:0] height, input bit rejected);
+    logic [11:0] others [0:15];
+    logic [31:0] data;
+
+    others = '{REG_ID, REG_STATUS, REG_DROPPED_ROWS, REG_OVERFLOW_TILES, REG_ORPHAN_CELLS, REG_STALL_CYCLES,
+               REG_SKIPPED_FRAMES, REG_ISSUED_SAMPLES, REG_ACTIVE_CYCLES, 12'h018, 12'h01C, 12'h03C,
+               12'h108, 12'h40C, 12'h808, 12'hC0C};
+
+    reg_write(REG_CONTROL,   32'h1);
+    reg_write(REG_CONTROL,   32'h0);
+    reg_write(REG_FIRST_ROW, 32'h3FF);
+    reg_write(REG_FIRST_ROW, 32'h0);
+    foreach (others[i]) begin
+      reg_write(others[i], 32'hFFFF_FFFF);
+      reg_write(others[i], 32'h0);
+    end
+    reg_read(REG_ID,            data);
+    reg_read(REG_SRC_WIDTH,     data);
+    reg_read(REG_SRC_HEIGHT,    data);
+    reg_read(REG_ACTIVE_CYCLES, data);
+    reg_read(REG_STATUS,        data);
+    reg_expect(REG_STATUS,     {28'h0, rejected, 3'b000},
+               $sformatf("STATUS after writes beside the geometry, STATUS[3] %0b before", rejected));
+    reg_expect(REG_SRC_WIDTH,  width,  "SRC_WIDTH after writes beside the geometry");
+    reg_expect(REG_SRC_HEIGHT, height, "SRC_HEIGHT after writes beside the geometry");
+  endtask
+
   // reg_we high on a configuration address with random data, and no request
   task automatic offer_writes_without_request(input int cycles);
     logic [11:0] targets [0:3];
@@ -2658,23 +2911,30 @@ module navsari_dwp_tb;
     wait_tiles($sformatf("tile of frame %0d after the pixel reset", frame));
   endtask
 
-  // Register map, protocol, counters while counting and during a core reset
+  // Register map, geometry ranges, protocol, counters while counting and
+  // during core resets
   task automatic run_regs();
     localparam int  SNAPSHOT_TRIALS   = 17;
     localparam real SNAPSHOT_FIRST_NS = 1.0;
     localparam real SNAPSHOT_STEP_NS  = 0.25;
 
-    counters_t   expected;
-    logic [31:0] data;
-    logic [31:0] last_issued;
-    logic [31:0] last_active;
-    logic [31:0] status;
-    bit          seen_between;
-    bit          seen_bound;
-    logic [11:0] unmapped [0:7];
-    logic [11:0] counters [0:6];
-    bit          trial_decisive;
-    int          decisive;
+    counters_t       expected;
+    logic [31:0]     data;
+    logic [31:0]     last_issued;
+    logic [31:0]     last_active;
+    logic [31:0]     status;
+    logic [31:0]     ignored;
+    bit              seen_between;
+    bit              seen_bound;
+    int              cycles;
+    int              rejects;
+    int              starts;
+    real             burst_end;
+    logic [11:0]     unmapped [0:7];
+    logic [11:0]     counters [0:6];
+    geometry_trial_t trials   [0:42];
+    bit              trial_decisive;
+    int              decisive;
 
     unmapped = '{12'h018, 12'h01C, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h7FC, 12'hFFC};
     counters = '{REG_DROPPED_ROWS, REG_OVERFLOW_TILES, REG_ORPHAN_CELLS, REG_STALL_CYCLES,
@@ -2696,15 +2956,18 @@ module navsari_dwp_tb;
     reg_expect(12'h003, ID_VALUE,      "ID at byte offset 3");
     reg_expect(12'h00A, WIDTH_DEFAULT, "SRC_WIDTH at byte offset 2");
 
-    // read-write fields
+    // Read-write fields. Geometry patterns stay in range, so bits 1:0 of
+    // SRC_WIDTH are only ever written as ones by the rejected writes below.
     reg_write(REG_CONTROL, 32'hFFFF_FFFF);
     reg_expect(REG_CONTROL, 32'h1, "CONTROL all ones");
     reg_write(REG_CONTROL, 32'hFFFF_FFFE);
     reg_expect(REG_CONTROL, 32'h0, "CONTROL enable cleared");
-    reg_write(REG_SRC_WIDTH, 32'hFFFF_F554);
-    reg_expect(REG_SRC_WIDTH, 32'h0000_0554, "SRC_WIDTH pattern");
-    reg_write(REG_SRC_WIDTH, 32'h0000_02A8);
+    reg_write(REG_SRC_WIDTH, 32'hFFFF_F2A8);
     reg_expect(REG_SRC_WIDTH, 32'h0000_02A8, "SRC_WIDTH pattern");
+    reg_write(REG_SRC_WIDTH, 32'h0000_0154);
+    reg_expect(REG_SRC_WIDTH, 32'h0000_0154, "SRC_WIDTH pattern");
+    reg_write(REG_SRC_WIDTH, 32'h0000_04A8);
+    reg_expect(REG_SRC_WIDTH, 32'h0000_04A8, "SRC_WIDTH pattern");
     reg_write(REG_SRC_HEIGHT, 32'hFFFF_FD55);
     reg_expect(REG_SRC_HEIGHT, 32'h0000_0155, "SRC_HEIGHT pattern");
     reg_write(REG_SRC_HEIGHT, 32'h0000_02AA);
@@ -2730,27 +2993,101 @@ module navsari_dwp_tb;
     foreach (unmapped[i])
       reg_expect(unmapped[i], 32'h0, "unmapped after write");
     reg_expect(REG_CONTROL,    32'h0,          "CONTROL after other writes");
-    reg_expect(REG_SRC_WIDTH,  32'h0000_02A8,  "SRC_WIDTH after other writes");
+    reg_expect(REG_SRC_WIDTH,  32'h0000_04A8,  "SRC_WIDTH after other writes");
     reg_expect(REG_SRC_HEIGHT, 32'h0000_0123,  "SRC_HEIGHT after other writes");
     reg_expect(REG_FIRST_ROW,  32'h0000_02AA,  "FIRST_ROW after other writes");
 
     // write levels without a request
     offer_writes_without_request(200);
     reg_expect(REG_CONTROL,    32'h0,          "CONTROL after writes offered with reg_req low");
-    reg_expect(REG_SRC_WIDTH,  32'h0000_02A8,  "SRC_WIDTH after writes offered with reg_req low");
+    reg_expect(REG_SRC_WIDTH,  32'h0000_04A8,  "SRC_WIDTH after writes offered with reg_req low");
     reg_expect(REG_SRC_HEIGHT, 32'h0000_0123,  "SRC_HEIGHT after writes offered with reg_req low");
     reg_expect(REG_FIRST_ROW,  32'h0000_02AA,  "FIRST_ROW after writes offered with reg_req low");
 
+    // ------------------------------------------------------------------------
+    // Geometry ranges
+    // ------------------------------------------------------------------------
+
+    trials = '{
+      '{REG_SRC_WIDTH,  32'd4,          32'd1192, 1'b1},
+      '{REG_SRC_WIDTH,  32'd6,          32'd1192, 1'b1},
+      '{REG_SRC_WIDTH,  32'd8,          32'd8,    1'b0},
+      '{REG_SRC_WIDTH,  32'd6,          32'd8,    1'b1},
+      '{REG_SRC_WIDTH,  32'd1276,       32'd1276, 1'b0},
+      '{REG_SRC_WIDTH,  32'd1284,       32'd1276, 1'b1},
+      '{REG_SRC_WIDTH,  32'd1280,       32'd1280, 1'b0},
+      '{REG_SRC_WIDTH,  32'd2047,       32'd1280, 1'b1},
+      '{REG_SRC_WIDTH,  32'd12,         32'd12,   1'b0},
+      '{REG_SRC_WIDTH,  32'h800,        32'd12,   1'b1},
+      '{REG_SRC_WIDTH,  32'h1500,       32'd1280, 1'b0},
+      '{REG_SRC_WIDTH,  32'd0,          32'd1280, 1'b1},
+      '{REG_SRC_WIDTH,  32'd2044,       32'd1280, 1'b1},
+      '{REG_SRC_WIDTH,  32'd257,        32'd1280, 1'b1},
+      '{REG_SRC_WIDTH,  32'd258,        32'd1280, 1'b1},
+      '{REG_SRC_WIDTH,  32'd3,          32'd1280, 1'b1},
+      '{REG_SRC_WIDTH,  32'hFFFF_F808,  32'd8,    1'b0},
+      '{REG_SRC_WIDTH,  32'hFFFF_FD00,  32'd1280, 1'b0},
+      '{12'h00B,        32'h0000_0AAA,  32'd1280, 1'b1},
+      '{REG_SRC_WIDTH,  32'h0000_0C04,  32'd1028, 1'b0},
+      '{REG_SRC_HEIGHT, 32'd0,          32'd291,  1'b1},
+      '{REG_SRC_HEIGHT, 32'd1,          32'd291,  1'b1},
+      '{REG_SRC_HEIGHT, 32'd2,          32'd2,    1'b0},
+      '{REG_SRC_HEIGHT, 32'd1,          32'd2,    1'b1},
+      '{REG_SRC_HEIGHT, 32'd960,        32'd960,  1'b0},
+      '{REG_SRC_HEIGHT, 32'd961,        32'd960,  1'b1},
+      '{REG_SRC_HEIGHT, 32'd1023,       32'd960,  1'b1},
+      '{REG_SRC_HEIGHT, 32'd500,        32'd500,  1'b0},
+      '{REG_SRC_HEIGHT, 32'h400,        32'd500,  1'b1},
+      '{REG_SRC_HEIGHT, 32'h7C0,        32'd960,  1'b0},
+      '{REG_SRC_HEIGHT, 32'hFFFF_FC01,  32'd960,  1'b1},
+      '{REG_SRC_HEIGHT, 32'h401,        32'd960,  1'b1},
+      '{REG_SRC_HEIGHT, 32'hFFFF_FC02,  32'd2,    1'b0},
+      '{12'h00D,        32'd961,        32'd2,    1'b1},
+      '{12'h00F,        32'h0000_0C30,  32'd48,   1'b0},
+      '{REG_SRC_WIDTH,  32'd2047,       32'd1028, 1'b1},
+      '{REG_SRC_HEIGHT, 32'd100,        32'd100,  1'b0},
+      '{REG_SRC_HEIGHT, 32'd1000,       32'd100,  1'b1},
+      '{REG_SRC_WIDTH,  32'd64,         32'd64,   1'b0},
+      '{REG_SRC_WIDTH,  32'd1281,       32'd64,   1'b1},
+      '{REG_SRC_WIDTH,  32'd1284,       32'd64,   1'b1},
+      '{REG_SRC_HEIGHT, 32'd961,        32'd100,  1'b1},
+      '{REG_SRC_WIDTH,  32'd64,         32'd64,   1'b0}
+    };
+
+    foreach (trials[i]) begin
+      reg_write(trials[i].address, trials[i].data);
+      reg_read(trials[i].address, data);
+      if (data !== trials[i].stored)
+        fail($sformatf("write %h to 0x%03h: register reads %0d, expected %0d", trials[i].data,
+                       trials[i].address, data, trials[i].stored));
+      reg_read(REG_STATUS, status);
+      if (status !== {28'h0, trials[i].rejected, 3'b000})
+        fail($sformatf("write %h to 0x%03h: STATUS reads %h, expected %h", trials[i].data, trials[i].address,
+                       status, {28'h0, trials[i].rejected, 3'b000}));
+    end
+
+    // STATUS[3] set and clear with every other kind of write
+    reg_write(REG_SRC_HEIGHT, 32'd1023);
+    writes_beside_geometry(32'd64, 32'd100, 1'b1);
+    reg_write(REG_SRC_HEIGHT, 32'd16);
+    writes_beside_geometry(32'd64, 32'd16, 1'b0);
+
     // The traffic below runs with the reset synchronizers bypassed, so that
     // its configuration copies cross with scan_mode high.
     scan_mode = 1'b1;
-    reg_expect(REG_SRC_WIDTH, 32'h0000_02A8, "SRC_WIDTH after scan_mode rises");
-    reg_expect(REG_STATUS,    32'h0,         "STATUS after scan_mode rises");
+    reg_expect(REG_SRC_WIDTH, 32'd64, "SRC_WIDTH after scan_mode rises");
+    reg_expect(REG_STATUS,    32'h0,  "STATUS after scan_mode rises");
 
-    // Configuration rewritten in mid-frame and restored before the next frame
-    // start must leave the frame in progress alone.
+    // The first frame must take the geometry kept past rejected writes.
     configure();
+    for (int i = 0; i < $size(rejected_writes); i++)
+      reject_write(i);
+    reg_expect(REG_SRC_WIDTH,  32'(m_width),  "SRC_WIDTH kept before the first frame");
+    reg_expect(REG_SRC_HEIGHT, 32'(m_height), "SRC_HEIGHT kept before the first frame");
     start_traffic(m_frames);
+
+    // Configuration rewritten in mid-frame and restored before the next frame
+    // start must leave the frame in progress alone.
     wait (pix_frame == 0 && pix_row >= m_height / 4);
     reg_write(REG_CONTROL,    32'h0);
     reg_write(REG_SRC_WIDTH,  WIDTH_DEFAULT);
@@ -2761,7 +3098,22 @@ module navsari_dwp_tb;
     if (pix_frame != 0)
       fail("bench: configuration not restored within frame 0");
 
-    // counters read while the core counts
+    // Rejected writes back to back from two rows before the start of frame 1
+    // until its copy is long done, so that one of them meets the capture.
+    wait (pix_frame > 0 || pix_row >= m_height - 2);
+    starts    = pix_frames_started;
+    rejects   = 0;
+    burst_end = 0.0;
+    while (burst_end == 0.0 || $realtime < burst_end) begin
+      reject_write(rejects);
+      rejects++;
+      if (burst_end == 0.0 && pix_frames_started > starts)
+        burst_end = $realtime + 2000.0;
+    end
+    $display("%t %0d rejected geometry writes across the start of pixel frame %0d", $realtime, rejects,
+             pix_frames_started - 1);
+
+    // counters read while the core counts, among more rejected writes
     last_issued  = 0;
     last_active  = 0;
     seen_between = 1'b0;
@@ -2773,6 +3125,8 @@ module navsari_dwp_tb;
       if (data > 0 && data < m_cells * tables - m_orphans)
         seen_between = 1'b1;
       last_issued = data;
+      reject_write(rejects);
+      rejects++;
       reg_read(REG_ACTIVE_CYCLES, data);
       if (data < last_active)
         fail($sformatf("ACTIVE_CYCLES went back from %0d to %0d", last_active, data));
@@ -2793,24 +3147,53 @@ module navsari_dwp_tb;
     check_counters(expected);
     scan_mode = 1'b0;
 
-    // during a core reset: STATUS[0] set, counters read 0
+    // during a core reset: STATUS[0] set, STATUS[3] kept, counters read 0
     core_step();
     rst_core_n = 1'b0;
     repeat (3) @(posedge clk_reg);
-    reg_expect(REG_STATUS, 32'h1, "STATUS during core reset");
+    reg_expect(REG_STATUS, 32'h9, "STATUS during core reset");
     foreach (counters[i])
       reg_expect(counters[i], 32'h0, "counter during core reset");
     reg_expect(REG_SRC_WIDTH,  32'(m_width),     "SRC_WIDTH during core reset");
     reg_expect(REG_SRC_HEIGHT, 32'(m_height),    "SRC_HEIGHT during core reset");
     reg_expect(REG_FIRST_ROW,  32'(m_first_row), "FIRST_ROW during core reset");
     reg_expect(REG_CONTROL,    32'h1,            "CONTROL during core reset");
+    reg_write(REG_SRC_HEIGHT, 32'(m_height));
+    reg_expect(REG_STATUS, 32'h1, "STATUS during core reset after an accepted geometry write");
+    reg_write(REG_SRC_HEIGHT, 32'd961);
+    reg_expect(REG_SRC_HEIGHT, 32'(m_height), "SRC_HEIGHT after a rejected write during core reset");
+    reg_expect(REG_STATUS, 32'h9, "STATUS during core reset after a rejected geometry write");
+
+    // STATUS read in the first clk_reg cycle after the core reset
     core_step();
+    while (!reg_edge_clear())
+      core_step();
     rst_core_n = 1'b1;
+    reg_raise_now(1'b0, REG_STATUS, 32'h0);
+    reg_wait_ack("STATUS read in the first clk_reg cycle after a core reset", status, cycles);
+    if ((status & 32'hFFFF_FFFE) !== 32'h8)
+      fail($sformatf("STATUS read in the first clk_reg cycle after a core reset: expected 8 or 9, got %h", status));
     repeat (8) @(posedge clk_reg);
-    reg_expect(REG_STATUS, 32'h0, "STATUS after core reset");
+    reg_expect(REG_STATUS, 32'h8, "STATUS after core reset");
     foreach (counters[i])
       reg_expect(counters[i], 32'h0, "counter after core reset");
 
+    // geometry write in the first clk_reg cycle after another core reset
+    reg_write(REG_SRC_WIDTH, 32'(m_width));
+    core_step();
+    rst_core_n = 1'b0;
+    repeat (3) @(posedge clk_reg);
+    core_step();
+    while (!reg_edge_clear())
+      core_step();
+    rst_core_n = 1'b1;
+    reg_raise_now(1'b1, REG_SRC_WIDTH, 32'd1284);
+    reg_wait_ack("SRC_WIDTH write in the first clk_reg cycle after a core reset", ignored, cycles);
+    check_latency("SRC_WIDTH write in the first clk_reg cycle after a core reset", cycles);
+    repeat (8) @(posedge clk_reg);
+    reg_expect(REG_SRC_WIDTH, 32'(m_width), "SRC_WIDTH after a rejected write just after a core reset");
+    reg_expect(REG_STATUS,    32'h8,        "STATUS after a rejected write just after a core reset");
+
     // STATUS reads against pixel resets, one bench-made frame and table each
     pix_manual = 1'b1;
     decisive   = 0;
