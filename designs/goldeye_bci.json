{
  "top": "goldeye_bci",
  "files": [
    "rtl/bci_pkg.sv",
    "rtl/fp/bci_fp32_add.sv",
    "rtl/fp/bci_fp32_mul.sv",
    "rtl/lib/bci_clock_gate.sv",
    "rtl/lib/bci_reset_sync.sv",
    "rtl/lib/bci_sram_256x64.sv",
    "rtl/lib/bci_sync2.sv",
    "rtl/slice/bci_attribute_store.sv",
    "rtl/slice/bci_barycentric_buffer.sv",
    "rtl/slice/bci_barycentric_pixels.sv",
    "rtl/slice/bci_barycentric_unit.sv",
    "rtl/slice/bci_lane.sv",
    "rtl/slice/bci_quad_queue.sv",
    "rtl/slice/bci_reciprocal.sv",
    "rtl/slice/bci_slice.sv",
    "rtl/slice/bci_slice_control.sv",
    "rtl/slice/bci_store_banks.sv",
    "rtl/top/bci_clk_registers.sv",
    "rtl/top/bci_quad_intake.sv",
    "rtl/top/bci_register_port.sv",
    "rtl/top/bci_request_router.sv",
    "rtl/top/bci_request_tracker.sv",
    "rtl/top/bci_result_gather.sv",
    "rtl/top/bci_setup_steering.sv",
    "rtl/top/bci_skid_buffer.sv",
    "rtl/top/bci_slot_allocator.sv",
    "rtl/top/goldeye_bci.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "goldeye_bci_tb",
    "files": [
      "tb/bci_traffic.sv",
      "tb/bci_register_driver.sv",
      "tb/goldeye_bci_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +ident=42434904",
      "+test=derivative +ident=42434904",
      "+test=latency +ident=42434904",
      "+test=special +ident=42434904",
      "+test=large +ident=42434904",
      "+test=warp +ident=42434904",
      "+test=overtake +ident=42434904",
      "+test=empty +ident=42434904",
      "+test=mixed +ident=42434904",
      "+test=drop +ident=42434904",
      "+test=registers +ident=42434904",
      "+test=resets +ident=42434904"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bci_model.py",
  "macros": [
    "fakeram_256x64",
    "bci_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/goldeye_bci.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
