{
  "top": "mistley_tme",
  "files": [
    "build/g1250/rtl/mistley_tme.sv",
    "build/g1250/rtl/mtme_axi_regs.sv",
    "build/g1250/rtl/mtme_best_select.sv",
    "build/g1250/rtl/mtme_candidate_cost.sv",
    "build/g1250/rtl/mtme_chain_sequencer.sv",
    "build/g1250/rtl/mtme_clock_gate.sv",
    "build/g1250/rtl/mtme_ctu_loader.sv",
    "build/g1250/rtl/mtme_fallback_scaler.sv",
    "build/g1250/rtl/mtme_field_loader.sv",
    "build/g1250/rtl/mtme_min_select.sv",
    "build/g1250/rtl/mtme_picture_control.sv",
    "build/g1250/rtl/mtme_read_sequencer.sv",
    "build/g1250/rtl/mtme_request_port.sv",
    "build/g1250/rtl/mtme_reset_register.sv",
    "build/g1250/rtl/mtme_result_queue.sv",
    "build/g1250/rtl/mtme_row_aligner.sv",
    "build/g1250/rtl/mtme_sad_engine.sv",
    "build/g1250/rtl/mtme_search.sv",
    "build/g1250/rtl/mtme_skid_buffer.sv",
    "build/g1250/rtl/mtme_sram_ctu.sv",
    "build/g1250/rtl/mtme_sram_field.sv",
    "build/g1250/rtl/mtme_sram_window.sv",
    "build/g1250/rtl/mtme_window_fill.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "axi_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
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
      "build/g1250/tb/mistley_tme_tb.sv"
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
    "config": "flow/config_1250.mk",
    "sdc": [
      "constraints/func_1250.sdc"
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
