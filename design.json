{
  "top": "lundy_txe",
  "files": [
    "rtl/txe_pkg.sv",
    "rtl/txe_sync.sv",
    "rtl/txe_clock_gate.sv",
    "rtl/txe_sram_256x128.sv",
    "rtl/txe_sram_256x64.sv",
    "rtl/txe_sram_128x64.sv",
    "rtl/txe_regfile_128x64.sv",
    "rtl/txe_reset.sv",
    "rtl/txe_init.sv",
    "rtl/txe_ring_frame.sv",
    "rtl/txe_ring_core.sv",
    "rtl/txe_ring.sv",
    "rtl/txe_tags.sv",
    "rtl/txe_intake.sv",
    "rtl/txe_mt.sv",
    "rtl/txe_cpl.sv",
    "rtl/txe_select_read.sv",
    "rtl/txe_select_state.sv",
    "rtl/txe_select.sv",
    "rtl/txe_pmm_queue.sv",
    "rtl/txe_pmm.sv",
    "rtl/txe_ack.sv",
    "rtl/txe_rtx.sv",
    "rtl/txe_desc_out.sv",
    "rtl/lundy_txe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lundy_txe_tb",
    "files": [
      "tb/lundy_txe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=partial_load",
      "+test=idle",
      "+test=latency",
      "+test=order",
      "+test=retransmit",
      "+test=backpressure",
      "+test=errors",
      "+test=ring",
      "+test=window",
      "+test=resets",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/lundy_txe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
