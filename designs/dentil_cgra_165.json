{
  "top": "dentil_cgra",
  "files": [
    "rtl/dentil_pkg.sv",
    "rtl/dentil_bist_pkg.sv",
    "rtl/dentil_clock_gate.sv",
    "rtl/dentil_pe_alu.sv",
    "rtl/dentil_pe.sv",
    "rtl/dentil_tile.sv",
    "rtl/dentil_sync2.sv",
    "rtl/dentil_reset_sync.sv",
    "rtl/dentil_sram_2p.sv",
    "rtl/dentil_sram_1p.sv",
    "rtl/dentil_stream_in.sv",
    "rtl/dentil_row_feeder.sv",
    "rtl/dentil_row_collector.sv",
    "rtl/dentil_output_select.sv",
    "rtl/dentil_stream_out.sv",
    "rtl/dentil_config_loader.sv",
    "rtl/dentil_remap_table.sv",
    "rtl/dentil_bist_sequencer.sv",
    "rtl/dentil_array_control.sv",
    "rtl/dentil_strip_stage.sv",
    "rtl/dentil_apb_regs.sv",
    "rtl/dentil_core_regs.sv",
    "rtl/dentil_cgra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.06,
      "target_ns": 6.06
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dentil_tb",
    "files": [
      "tb/dentil_tb_pkg.sv",
      "tb/dentil_apb_master.sv",
      "tb/dentil_stream_source.sv",
      "tb/dentil_stream_sink.sv",
      "tb/dentil_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream_gaps +seed=1",
      "+test=back_to_back,uneven_rows",
      "+test=config_load,load_end",
      "+test=bist,sweep_end",
      "+test=reset_core,reset_read",
      "+test=reset_apb",
      "+test=reset_both +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=arith",
      "+test=registers",
      "+test=fields",
      "+test=count_wrap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dentil_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "dentil_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/dentil_cgra_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
