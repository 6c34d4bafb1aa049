{
  "top": "breezeway_acs",
  "files": [
    "build/flow/acs_channel_1250_eco5/rtl/acs_pkg.sv",
    "build/flow/acs_channel_1250_eco5/rtl/common/acs_clock_gate.sv",
    "build/flow/acs_channel_1250_eco5/rtl/common/acs_memory_clock_gate.sv",
    "build/flow/acs_channel_1250_eco5/rtl/common/acs_regfile_2p.sv",
    "build/flow/acs_channel_1250_eco5/rtl/common/acs_reset_sync.sv",
    "build/flow/acs_channel_1250_eco5/rtl/common/acs_sram_sp.sv",
    "build/flow/acs_channel_1250_eco5/rtl/common/acs_sync.sv",
    "build/flow/acs_channel_1250_eco5/rtl/common/acs_test_mux.sv",
    "build/flow/acs_channel_1250_eco5/rtl/channel/acs_channel.sv",
    "build/flow/acs_channel_1250_eco5/rtl/channel/acs_correlator.sv",
    "build/flow/acs_channel_1250_eco5/rtl/channel/acs_deskew.sv",
    "build/flow/acs_channel_1250_eco5/rtl/channel/acs_drain_collector.sv",
    "build/flow/acs_channel_1250_eco5/rtl/channel/acs_elastic_buffer.sv",
    "build/flow/acs_channel_1250_eco5/rtl/channel/acs_lag_engine.sv",
    "build/flow/acs_channel_1250_eco5/rtl/channel/acs_replay_sequencer.sv",
    "build/flow/acs_channel_1250_eco5/rtl/channel/acs_ring_buffer.sv",
    "build/flow/acs_channel_1250_eco5/rtl/channel/acs_ring_writer.sv",
    "build/flow/acs_channel_1250_eco5/rtl/channel/acs_window_fetch.sv",
    "build/flow/acs_channel_1250_eco5/rtl/top/acs_accumulator.sv",
    "build/flow/acs_channel_1250_eco5/rtl/top/acs_apb_bridge.sv",
    "build/flow/acs_channel_1250_eco5/rtl/top/acs_dump_control.sv",
    "build/flow/acs_channel_1250_eco5/rtl/top/acs_psum_pipe.sv",
    "build/flow/acs_channel_1250_eco5/rtl/top/acs_readout.sv",
    "build/flow/acs_channel_1250_eco5/rtl/top/acs_register_file.sv",
    "build/flow/acs_channel_1250_eco5/rtl/top/breezeway_acs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "lane0_clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "lane1_clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "lane2_clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "lane3_clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "lane4_clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "lane5_clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "lane6_clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "lane7_clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "apb_clk",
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
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "breezeway_acs_tb",
    "files": [
      "tb/acs_tb_lane_driver.sv",
      "build/grade_bench/tb/breezeway_acs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/grade_1250"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=grade_1250/workload",
      "+test=grade_1250/skew",
      "+test=grade_1250/invalid",
      "+test=grade_1250/markers",
      "+test=grade_1250/pause",
      "+test=grade_1250/core_reset",
      "+test=grade_1250/lane_reset",
      "+test=grade_1250/apb_reset",
      "+test=grade_1250/backpressure",
      "+test=grade_1250/regmap",
      "+test=grade_1250/skew_range",
      "+test=grade_1250/reset_marker"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/acs_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "acs_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/breezeway_acs_1250/config.mk",
    "sdc": [
      "constraints/breezeway_acs_1250.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "EVLA Correlator Chip Requirements and Functional Specification"
    ]
  }
}
