rtl/dwp_pkg.sv
rtl/dwp_sync.sv
rtl/dwp_reset_sync.sv
rtl/dwp_clock_gate.sv
rtl/dwp_sram_512x32.sv
rtl/dwp_pix_ingress.sv
rtl/dwp_pix_fifo.sv
rtl/dwp_regs.sv
rtl/dwp_ring_bank.sv
rtl/dwp_ring.sv
rtl/dwp_cell_ingress.sv
rtl/dwp_issue.sv
rtl/dwp_slot_cam.sv
rtl/dwp_lane.sv
rtl/dwp_staging.sv
rtl/dwp_drain.sv
rtl/navsari_dwp.sv
