{
  "top": "mistley_tme",
  "files": [
    "build/eco1/rtl/mistley_tme.sv",
    "build/eco1/rtl/mtme_axi_regs.sv",
    "rtl/mtme_best_select.sv",
    "rtl/mtme_candidate_cost.sv",
    "rtl/mtme_chain_sequencer.sv",
    "rtl/mtme_clock_gate.sv",
    "rtl/mtme_ctu_loader.sv",
    "rtl/mtme_fallback_scaler.sv",
    "rtl/mtme_field_loader.sv",
    "rtl/mtme_min_select.sv",
    "build/eco1/rtl/mtme_picture_control.sv",
    "rtl/mtme_read_sequencer.sv",
    "rtl/mtme_request_port.sv",
    "rtl/mtme_reset_register.sv",
    "rtl/mtme_result_queue.sv",
    "rtl/mtme_row_aligner.sv",
    "rtl/mtme_sad_engine.sv",
    "rtl/mtme_search.sv",
    "rtl/mtme_skid_buffer.sv",
    "rtl/mtme_sram_ctu.sv",
    "rtl/mtme_sram_field.sv",
    "rtl/mtme_sram_window.sv",
    "rtl/mtme_window_fill.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mistley_tme_tb",
    "files": [
      "rtl/macros/fakeram7_64x256.sv",
      "rtl/macros/fakeram_256x128.sv",
      "rtl/macros/fakeram_256x64.sv",
      "build/eco1/tb/mistley_tme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=stalls +seed=2",
      "+test=backpressure +seed=3",
      "+test=fallback +seed=4",
      "+test=ties +seed=5",
      "+test=core_reset +seed=6",
      "+test=axi_reset +seed=7",
      "+test=mixed +seed=8",
      "+test=resets +seed=9",
      "+test=pressure +seed=10",
      "+test=start_ignored +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mtme_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_hop",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
