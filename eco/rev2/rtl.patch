diff --git a/model/dwp_model.py b/model/dwp_model.py
index ad742f9..c61ee8b 100644
--- a/model/dwp_model.py
+++ b/model/dwp_model.py
@@ -68,6 +68,25 @@ def check_cell(cell, config):
         raise ValueError(f"illegal cell {cell}")
 
 
+# ------------------------------------------------------------------------------
+# Geometry writes, register map revision 2
+# ------------------------------------------------------------------------------
+
+def geometry_write(register, value, current):
+    """Returns (value kept, rejected) for a write of value to SRC_WIDTH or SRC_HEIGHT."""
+    if register == "SRC_WIDTH":
+        written = value & 0x7FF
+        in_range = written % 4 == 0 and 8 <= written <= 1280
+    elif register == "SRC_HEIGHT":
+        written = value & 0x3FF
+        in_range = 2 <= written <= 960
+    else:
+        raise ValueError(f"not a geometry register: {register}")
+    if in_range:
+        return written, False
+    return current, True
+
+
 # ------------------------------------------------------------------------------
 # Tile slots
 # ------------------------------------------------------------------------------
diff --git a/rtl/dwp_regs.sv b/rtl/dwp_regs.sv
index a7b2ee3..2896c58 100644
--- a/rtl/dwp_regs.sv
+++ b/rtl/dwp_regs.sv
@@ -39,7 +39,7 @@ module dwp_regs (
     // Register map
     // ------------------------------------------------------------------------
 
-    localparam logic [31:0] ID_VALUE = 32'h4457_5001;
+    localparam logic [31:0] ID_VALUE = 32'h4457_5002;
 
     localparam logic [9:0] WORD_ID             = 10'h000;
     localparam logic [9:0] WORD_CONTROL        = 10'h001;
@@ -83,6 +83,9 @@ module dwp_regs (
     logic [10:0]     width_q;
     logic [9:0]      height_q;
     logic [9:0]      first_row_q;
+    logic            geometry_rejected_q;
+    logic            width_in_range;
+    logic            height_in_range;
     logic            copy_enable_q;
     logic [10:0]     copy_width_q;
     logic [9:0]      copy_height_q;
@@ -243,22 +246,33 @@ module dwp_regs (
         .gclk    (config_clock)
     );
 
+    // geometry range checks
+    assign width_in_range  = (wdata_q[1:0] == 2'd0) && (wdata_q[10:0] >= 11'd8) && (wdata_q[10:0] <= 11'd1280);
+    assign height_in_range = (wdata_q[9:0] >= 10'd2) && (wdata_q[9:0] <= 10'd960);
+
     always_ff @(posedge config_clock or negedge rst_reg_n) begin
         if (!rst_reg_n) begin
-            enable_q    <= 1'b0;
-            width_q     <= RESET_WIDTH;
-            height_q    <= RESET_HEIGHT;
-            first_row_q <= RESET_FIRST_ROW;
+            enable_q            <= 1'b0;
+            width_q             <= RESET_WIDTH;
+            height_q            <= RESET_HEIGHT;
+            first_row_q         <= RESET_FIRST_ROW;
+            geometry_rejected_q <= 1'b0;
         end else begin
             case (word_q)
                 WORD_CONTROL: begin
                     enable_q <= wdata_q[0];
                 end
                 WORD_SRC_WIDTH: begin
-                    width_q <= wdata_q[10:0];
+                    if (width_in_range) begin
+                        width_q <= wdata_q[10:0];
+                    end
+                    geometry_rejected_q <= !width_in_range;
                 end
                 WORD_SRC_HEIGHT: begin
-                    height_q <= wdata_q[9:0];
+                    if (height_in_range) begin
+                        height_q <= wdata_q[9:0];
+                    end
+                    geometry_rejected_q <= !height_in_range;
                 end
                 WORD_FIRST_ROW: begin
                     first_row_q <= wdata_q[9:0];
@@ -339,6 +353,11 @@ module dwp_regs (
                 end
             endcase
         end
+        // STATUS[3] lives in clk_reg and is not captured with the snapshot.
+        // Fresh and stale answers both take it straight from the flag.
+        if (word_q == WORD_STATUS) begin
+            snapshot_rdata[3] = geometry_rejected_q;
+        end
     end
 
     assign snapshot_done  = (snapshot_state_q == SNAPSHOT_HIGH) && snapshot_ack_at_reg;
@@ -362,7 +381,8 @@ module dwp_regs (
             end else if (snapshot_abort) begin
                 ack_q <= 1'b1;
                 if (word_q == WORD_STATUS) begin
-                    rdata_q <= 32'd1;
+                    rdata_q    <= 32'd1;
+                    rdata_q[3] <= geometry_rejected_q;
                 end
             end
         end
diff --git a/tests/test_model.py b/tests/test_model.py
index b7e0048..b77bab3 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -101,6 +101,38 @@ def test_orphan_without_open():
     assert counters.orphan_cells == 1
 
 
+# ------------------------------------------------------------------------------
+# Geometry writes, register map revision 2
+# ------------------------------------------------------------------------------
+
+@pytest.mark.parametrize("register, value, kept, rejected", [
+    ("SRC_WIDTH", 4, 640, True),
+    ("SRC_WIDTH", 6, 640, True),
+    ("SRC_WIDTH", 8, 8, False),
+    ("SRC_WIDTH", 1276, 1276, False),
+    ("SRC_WIDTH", 1280, 1280, False),
+    ("SRC_WIDTH", 1284, 640, True),
+    ("SRC_WIDTH", 2047, 640, True),
+    ("SRC_WIDTH", 0x800, 640, True),
+    ("SRC_WIDTH", 0x1500, 1280, False),
+    ("SRC_HEIGHT", 0, 480, True),
+    ("SRC_HEIGHT", 1, 480, True),
+    ("SRC_HEIGHT", 2, 2, False),
+    ("SRC_HEIGHT", 960, 960, False),
+    ("SRC_HEIGHT", 961, 480, True),
+    ("SRC_HEIGHT", 1023, 480, True),
+    ("SRC_HEIGHT", 0xFFFF_FC02, 2, False),
+])
+def test_geometry_write_range(register, value, kept, rejected):
+    current = 640 if register == "SRC_WIDTH" else 480
+    assert dwp_model.geometry_write(register, value, current) == (kept, rejected)
+
+
+def test_geometry_write_other_register():
+    with pytest.raises(ValueError):
+        dwp_model.geometry_write("FIRST_ROW", 5, 0)
+
+
 # ------------------------------------------------------------------------------
 # Tile stream
 # ------------------------------------------------------------------------------
