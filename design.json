{
  "top": "hilo_fhm",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/lane_sram.sv",
    "rtl/lane_rx.sv",
    "rtl/elastic_buffer.sv",
    "rtl/transcoder.sv",
    "rtl/gearbox.sv",
    "rtl/lane_store.sv",
    "rtl/oduflex_mapper.sv",
    "rtl/delay_monitor.sv",
    "rtl/lane_path.sv",
    "rtl/group_aligner.sv",
    "rtl/odu_scheduler.sv",
    "rtl/core_path.sv",
    "rtl/pass_through.sv",
    "rtl/ahb_regs.sv",
    "rtl/core_registers.sv",
    "rtl/hilo_fhm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_0",
      "period_ns": 4.068,
      "target_ns": 4.068
    },
    {
      "port": "rx_clk_1",
      "period_ns": 4.068,
      "target_ns": 4.068
    },
    {
      "port": "rx_clk_2",
      "period_ns": 4.068,
      "target_ns": 4.068
    },
    {
      "port": "rx_clk_3",
      "period_ns": 4.068,
      "target_ns": 4.068
    },
    {
      "port": "rx_clk_4",
      "period_ns": 4.068,
      "target_ns": 4.068
    },
    {
      "port": "rx_clk_5",
      "period_ns": 4.068,
      "target_ns": 4.068
    },
    {
      "port": "rx_clk_6",
      "period_ns": 4.068,
      "target_ns": 4.068
    },
    {
      "port": "rx_clk_7",
      "period_ns": 4.068,
      "target_ns": 4.068
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hilo_fhm_tb",
    "files": [
      "sim/fakeram_256x64.sv",
      "sim/ICGx1_ASAP7_75t_R.sv",
      "sim/AO22x2_ASAP7_75t_R.sv",
      "model/hilo_fhm_model.sv",
      "tb/hilo_fhm_tb_pkg.sv",
      "tb/hilo_fhm_lane_source.sv",
      "tb/hilo_fhm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=groups",
      "+test=errors",
      "+test=resets",
      "+test=rejoin",
      "+test=rearm",
      "+test=pair"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hilo_fhm_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hilo_fhm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
