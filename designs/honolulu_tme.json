{
  "top": "honolulu_tme",
  "files": [
    "rtl/top/tme_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/sram_count.sv",
    "rtl/lib/sram_remap.sv",
    "rtl/lib/sram_wide.sv",
    "rtl/port/access_sampler.sv",
    "rtl/port/async_fifo.sv",
    "rtl/port/channel_port.sv",
    "rtl/port/channel_side.sv",
    "rtl/port/core_side.sv",
    "rtl/port/flush_handshake.sv",
    "rtl/port/gray_decode.sv",
    "rtl/port/gray_pointer.sv",
    "rtl/top/front_end.sv",
    "rtl/top/honolulu_tme.sv",
    "rtl/top/hotness_tracker.sv",
    "rtl/top/redirect_flags.sv",
    "rtl/top/register_apb.sv",
    "rtl/top/register_block.sv",
    "rtl/top/register_core.sv",
    "rtl/top/register_table.sv",
    "rtl/top/remap_stage.sv",
    "rtl/top/remap_table.sv",
    "rtl/top/swap_copy.sv",
    "rtl/top/swap_dirty.sv",
    "rtl/top/swap_engine.sv",
    "rtl/top/swap_landing.sv",
    "rtl/top/swap_select.sv",
    "rtl/top/swap_staging.sv",
    "rtl/top/swap_write.sv",
    "rtl/top/tracker_bloom_bank.sv",
    "rtl/top/tracker_candidate.sv",
    "rtl/top/tracker_exact.sv",
    "rtl/top/tracker_hash.sv",
    "rtl/top/tracker_sample_merge.sv",
    "rtl/top/tracker_sequencer.sv",
    "rtl/top/transport.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_ch0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ch1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ch2",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ch3",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ch4",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ch5",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ch6",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ch7",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ch0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch7_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_top",
    "files": [
      "model/tme_model_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/models/AO22x2_ASAP7_75t_R.sv",
      "tb/models/ICGx2_ASAP7_75t_R.sv",
      "tb/models/INVx2_ASAP7_75t_R.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/host_driver.sv",
      "tb/apb_driver.sv",
      "tb/channel_controller.sv",
      "tb/tb_top.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=copy",
      "+test=home",
      "+test=stall",
      "+test=full_set",
      "+test=reset_core",
      "+test=reset_channel",
      "+test=reset_sweep",
      "+test=apb",
      "+test=swap_max",
      "+test=refuse_storm"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tme_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram_256x64",
    "channel_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/honolulu_tme/config.mk",
    "sdc": [
      "constraints/honolulu_tme.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
