# =============================================================================
# navsari_dwp_common.toml  Sign-off settings of the layouts and their ECOs
# =============================================================================

include  = ["signoff/navsari_dwp.limits.toml", "signoff/navsari_dwp_supply.toml"]
patience = 3

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The layout reads a run-time copy of the kit's LEF with an antenna gate area
# on each input pin, made by flow/macro_views.py, so that the router protects
# the nets into the macro.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/pnr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# -----------------------------------------------------------------------------
# Scan, added after synthesis
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Shift mode port budgets (the specification sets none; 40% of the 40 ns period)
# -----------------------------------------------------------------------------
[[timing.port]]
name      = "cell_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "tile_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "pix_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]

# -----------------------------------------------------------------------------
# Scan port budgets (own choice: the tightest functional budget in func, 40%
# of the period in shift)
# -----------------------------------------------------------------------------
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# -----------------------------------------------------------------------------
# SRAM pins whose 0.04 ns slew limit no cell of the kit can drive
# -----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = [
  "u_staging.g_bank[0].u_sram.u_macro/addr0*",
  "u_staging.g_bank[0].u_sram.u_macro/wmask0*",
  "u_staging.g_bank[0].u_sram.u_macro/addr1*",
  "u_staging.g_bank[1].u_sram.u_macro/addr0*",
  "u_staging.g_bank[1].u_sram.u_macro/wmask0*",
  "u_staging.g_bank[1].u_sram.u_macro/addr1*",
  "u_staging.g_bank[2].u_sram.u_macro/addr0*",
  "u_staging.g_bank[2].u_sram.u_macro/wmask0*",
  "u_staging.g_bank[2].u_sram.u_macro/addr1*",
  "u_staging.g_bank[3].u_sram.u_macro/addr0*",
  "u_staging.g_bank[3].u_sram.u_macro/wmask0*",
  "u_staging.g_bank[3].u_sram.u_macro/addr1*",
  "g_ring_bank[0].u_ring_bank.u_sram.u_macro/addr0*",
  "g_ring_bank[0].u_ring_bank.u_sram.u_macro/wmask0*",
  "g_ring_bank[0].u_ring_bank.u_sram.u_macro/addr1*",
  "g_ring_bank[1].u_ring_bank.u_sram.u_macro/addr0*",
  "g_ring_bank[1].u_ring_bank.u_sram.u_macro/wmask0*",
  "g_ring_bank[1].u_ring_bank.u_sram.u_macro/addr1*",
  "g_ring_bank[2].u_ring_bank.u_sram.u_macro/addr0*",
  "g_ring_bank[2].u_ring_bank.u_sram.u_macro/wmask0*",
  "g_ring_bank[2].u_ring_bank.u_sram.u_macro/addr1*",
  "g_ring_bank[3].u_ring_bank.u_sram.u_macro/addr0*",
  "g_ring_bank[3].u_ring_bank.u_sram.u_macro/wmask0*",
  "g_ring_bank[3].u_ring_bank.u_sram.u_macro/addr1*" ]
reason = "the SRAM view limits address and mask slew to 0.04 ns, below any sky130hd driver; sign-off holds them to the SDC's design limit of 1.5 ns, and the layout and its ECO repair them to 0.5 ns, the limit that the run-time copy of the view gives them"

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------
[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "the kit's SRAM model writes and reads on the falling edge with delays that are its function"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cell_tdata", "reg_addr", "reg_wdata"]
reason = "bits 63:50 of each cell are reserved, the register address is a word address (bits 1:0 ignored) and no register is wider than 11 bits"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_pix_fifo.rd_clear_q", "u_pix_fifo.rd_gray_q", "u_pix_fifo.wr_clear_q", "u_pix_fifo.wr_gray_q", "u_pix_fifo.wr_reset_q", "u_regs.cfg_ack_q", "u_regs.cfg_req_q", "u_regs.snapshot_ack_q", "u_regs.snapshot_req_q"]
reason = "Gray FIFO pointers, the FIFO clear handshake, and the request and acknowledge levels of the configuration and counter handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_reset_core.stage1_q", "u_reset_core.stage2_q"]
reason = "asynchronous reset port, asserted at once and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_pix_n"]
to     = ["u_reset_pix.stage1_q", "u_reset_pix.stage2_q"]
reason = "asynchronous reset port, asserted at once and released through the pixel reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_reg_n"]
to     = ["u_reset_reg.stage1_q", "u_reset_reg.stage2_q"]
reason = "asynchronous reset port, asserted at once and released through the register reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_regs.core_running_q"]
reason = "a level that the core reset clears at once, brought into clk_reg through a two-flop synchronizer so that counter reads return zero while the core is in reset"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_regs.reg_running_q"]
reason = "a level that the register reset clears at once, brought into clk_core through a two-flop synchronizer so that the core skips the configuration copy while the register side is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_active_cycles_q", "u_regs.held_bound_q", "u_regs.held_dropped_rows_q", "u_regs.held_enable_q", "u_regs.held_issued_samples_q", "u_regs.held_orphan_cells_q", "u_regs.held_overflow_tiles_q", "u_regs.held_skipped_frames_q", "u_regs.held_stall_cycles_q", "u_regs.snapshot_fresh_q"]
to     = ["u_regs.rdata_q"]
reason = "counter snapshot and its fresh flag, written at the rise of the acknowledge and held in clk_core without reset until the synchronized acknowledge lets clk_reg read them"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.copy_width_q", "u_regs.copy_height_q", "u_regs.copy_first_row_q", "u_regs.copy_enable_q"]
to     = ["u_regs.cfg_width_q", "u_regs.cfg_height_q", "u_regs.cfg_first_row_q", "u_regs.cfg_enable_q"]
reason = "configuration copy held in clk_reg until the synchronized answer lets the core load it"

[[crossing]]
scheme = "qualified"
from   = ["u_pix_fifo.memory"]
to     = ["u_pix_fifo.out_word_q"]
reason = "FIFO words written in clk_pix are read only behind the synchronized write pointer"
