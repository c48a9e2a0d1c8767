{
  "top": "ingot_rtmr",
  "files": [
    "build/repair/rtl/ingot_pkg.sv",
    "build/repair/rtl/ingot_sync.sv",
    "build/repair/rtl/ingot_reset_sync.sv",
    "build/repair/rtl/ingot_clock_gate.sv",
    "build/repair/rtl/ingot_clock_mux.sv",
    "build/repair/rtl/ingot_sram_256x128.sv",
    "build/repair/rtl/ingot_rf_64x64.sv",
    "build/repair/rtl/ingot_gf_inverse.sv",
    "build/repair/rtl/ingot_corner_turn.sv",
    "build/repair/rtl/ingot_async_fifo.sv",
    "build/repair/rtl/ingot_rx_adapter.sv",
    "build/repair/rtl/ingot_tx_adapter.sv",
    "build/repair/rtl/ingot_rs_encoder.sv",
    "build/repair/rtl/ingot_interleaver.sv",
    "build/repair/rtl/ingot_deinterleaver.sv",
    "build/repair/rtl/ingot_syndrome.sv",
    "build/repair/rtl/ingot_key_solver.sv",
    "build/repair/rtl/ingot_chien_forney.sv",
    "build/repair/rtl/ingot_rs_decoder.sv",
    "build/repair/rtl/ingot_ring_node.sv",
    "build/repair/rtl/ingot_clock_control.sv",
    "build/repair/rtl/ingot_rtmr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "pclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ingot_rtmr_tb",
    "files": [
      "build/repair/tb/ingot_model_pkg.sv",
      "build/repair/tb/ingot_rtmr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=errors +seed=3",
      "+test=ppm_fast +seed=4",
      "+test=ppm_slow +seed=5",
      "+test=power +seed=6",
      "+test=resets +seed=7",
      "+test=align_preamble +seed=8",
      "+test=align_hunt +seed=9",
      "+test=ring +seed=10",
      "+test=scan +seed=11",
      "+test=align_worst +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/repair/tb/ingot_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/func_ring_node.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
