{
  "top": "dbf",
  "files": [
    "build/dbf_eco2_r2/rtl/dbf_pkg.sv",
    "build/dbf_eco2_r2/rtl/dbf_store_pkg.sv",
    "build/dbf_eco2_r2/rtl/dbf.sv",
    "build/dbf_eco2_r2/rtl/dbf_bist.sv",
    "build/dbf_eco2_r2/rtl/dbf_bs.sv",
    "build/dbf_eco2_r2/rtl/dbf_bs_copy.sv",
    "build/dbf_eco2_r2/rtl/dbf_bs_ctu_walk.sv",
    "build/dbf_eco2_r2/rtl/dbf_bs_edge.sv",
    "build/dbf_eco2_r2/rtl/dbf_bs_fifo.sv",
    "build/dbf_eco2_r2/rtl/dbf_bs_params.sv",
    "build/dbf_eco2_r2/rtl/dbf_bs_read_select.sv",
    "build/dbf_eco2_r2/rtl/dbf_bs_record_input.sv",
    "build/dbf_eco2_r2/rtl/dbf_bs_request.sv",
    "build/dbf_eco2_r2/rtl/dbf_clock_gate.sv",
    "build/dbf_eco2_r2/rtl/dbf_csr.sv",
    "build/dbf_eco2_r2/rtl/dbf_decision.sv",
    "build/dbf_eco2_r2/rtl/dbf_decision_lane.sv",
    "build/dbf_eco2_r2/rtl/dbf_decision_table.sv",
    "build/dbf_eco2_r2/rtl/dbf_filter.sv",
    "build/dbf_eco2_r2/rtl/dbf_filter_halves.sv",
    "build/dbf_eco2_r2/rtl/dbf_filter_lane.sv",
    "build/dbf_eco2_r2/rtl/dbf_sram_256x128.sv",
    "build/dbf_eco2_r2/rtl/dbf_sram_256x256.sv",
    "build/dbf_eco2_r2/rtl/dbf_sram_64x256.sv",
    "build/dbf_eco2_r2/rtl/dbf_store.sv",
    "build/dbf_eco2_r2/rtl/dbf_store_above.sv",
    "build/dbf_eco2_r2/rtl/dbf_store_control.sv",
    "build/dbf_eco2_r2/rtl/dbf_store_input.sv",
    "build/dbf_eco2_r2/rtl/dbf_store_loop.sv",
    "build/dbf_eco2_r2/rtl/dbf_store_move.sv",
    "build/dbf_eco2_r2/rtl/dbf_store_output.sv",
    "build/dbf_eco2_r2/rtl/dbf_store_param_fifo.sv",
    "build/dbf_eco2_r2/rtl/dbf_store_read.sv",
    "build/dbf_eco2_r2/rtl/dbf_store_walker.sv",
    "build/dbf_eco2_r2/rtl/dbf_store_writeback.sv",
    "build/dbf_eco2_r2/rtl/dbf_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": [
    "DBF_ROWS=2"
  ],
  "bench": {
    "top": "dbf_tb",
    "files": [
      "build/dbf_eco2_r2/model/dbf_model_pkg.sv",
      "build/dbf_eco2_r2/tb/dbf_tb_pkg.sv",
      "build/dbf_eco2_r2/tb/dbf_tb_reference_pkg.sv",
      "build/dbf_eco2_r2/tb/dbf_tb_generator_pkg.sv",
      "build/dbf_eco2_r2/tb/dbf_tb_scoreboard_pkg.sv",
      "build/dbf_eco2_r2/tb/dbf_tb_source.sv",
      "build/dbf_eco2_r2/tb/dbf_tb_sink.sv",
      "build/dbf_eco2_r2/tb/dbf_tb_csr_master.sv",
      "build/dbf_eco2_r2/tb/dbf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=format420",
      "+test=partial",
      "+test=ctu64",
      "+test=scc",
      "+test=hevc",
      "+test=stalls",
      "+test=bist",
      "+test=resets",
      "+test=pictures"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/dbf_eco2_r2/model/dbf_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "ctu_cycles_times_rows",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}