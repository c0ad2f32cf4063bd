{
  "top": "etu",
  "files": [
    "rtl/etu_sync.v",
    "rtl/etu_reset_sync.v",
    "rtl/etu_clock_mux.v",
    "rtl/etu_clock_gate.v",
    "rtl/etu_clock_reset.v",
    "rtl/etu_mbist_collar.v",
    "rtl/etu_sram_1p_512x32.v",
    "rtl/etu_sram_1p_256x32.v",
    "rtl/etu_sram_2p_256x32.v",
    "rtl/etu_sram_2p_512x32.v",
    "rtl/etu_host.v",
    "rtl/etu_test.v",
    "rtl/etu_table_access.v",
    "rtl/etu_time_base.v",
    "rtl/etu_capture_channel.v",
    "rtl/etu_capture.v",
    "rtl/etu_compare_channel.v",
    "rtl/etu_compare.v",
    "rtl/etu_shutdown.v",
    "rtl/etu_angle.v",
    "rtl/etu_router_arbiter.v",
    "rtl/etu_router_group.v",
    "rtl/etu_router.v",
    "rtl/etu_seq_alu.v",
    "rtl/etu_seq_decode.v",
    "rtl/etu_seq_io.v",
    "rtl/etu_seq.v",
    "rtl/etu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_axi",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "etu_tb",
    "files": [
      "tb/etu_tb_pkg.sv",
      "tb/etu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=angle",
      "+test=compare",
      "+test=capture,router",
      "+test=shutdown,revision",
      "+test=host,interface,write_edges",
      "+test=table_wait,reset_edges",
      "+test=bist,bist_edges",
      "+test=sequencer,seq_edges",
      "+test=bist_fault",
      "+test=testmode",
      "+test=queue"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/etu_tb_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retired_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
