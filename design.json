{
  "top": "navsari_dwp",
  "files": [
    "rtl/dwp_pkg.sv",
    "rtl/dwp_sync.sv",
    "rtl/dwp_reset_sync.sv",
    "rtl/dwp_clock_gate.sv",
    "rtl/dwp_sram_512x32.sv",
    "rtl/dwp_pix_ingress.sv",
    "rtl/dwp_pix_fifo.sv",
    "rtl/dwp_regs.sv",
    "rtl/dwp_ring_bank.sv",
    "rtl/dwp_ring.sv",
    "rtl/dwp_cell_ingress.sv",
    "rtl/dwp_issue.sv",
    "rtl/dwp_slot_cam.sv",
    "rtl/dwp_lane.sv",
    "rtl/dwp_staging.sv",
    "rtl/dwp_drain.sv",
    "rtl/navsari_dwp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.345,
      "target_ns": 12.345
    },
    {
      "port": "clk_pix",
      "period_ns": 24.691,
      "target_ns": 24.691
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "navsari_dwp_tb",
    "files": [
      "tb/dwp_axis_checker.sv",
      "tb/navsari_dwp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=near",
      "+test=backpressure",
      "+test=dropped",
      "+test=forced",
      "+test=regs",
      "+test=rst_core",
      "+test=rst_pix",
      "+test=rst_reg",
      "+test=pixel_rows +verilator+error+limit+1000",
      "+test=faults +verilator+error+limit+1000"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dwp_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_samples_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
