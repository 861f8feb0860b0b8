# =============================================================================
# navsari_dwp.toml         Sign-off configuration of the flat block
# =============================================================================

include = "signoff/navsari_dwp.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/navsari_dwp.v"
def   = "build/pnr/results/final.def"
gds   = "build/pnr/results/final.gds"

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
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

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
reason = "the SRAM view limits address and mask slew to 0.04 ns, below any sky130hd driver; held to the SDC's 0.5 ns"

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------
[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "the kit's SRAM model writes and reads on the falling edge with delays that are its function"
