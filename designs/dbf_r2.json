{
  "top": "dbf",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/dbf_store_pkg.sv",
    "rtl/dbf.sv",
    "rtl/dbf_bist.sv",
    "rtl/dbf_bs.sv",
    "rtl/dbf_bs_copy.sv",
    "rtl/dbf_bs_ctu_walk.sv",
    "rtl/dbf_bs_edge.sv",
    "rtl/dbf_bs_fifo.sv",
    "rtl/dbf_bs_params.sv",
    "rtl/dbf_bs_read_select.sv",
    "rtl/dbf_bs_record_input.sv",
    "rtl/dbf_bs_request.sv",
    "rtl/dbf_clock_gate.sv",
    "rtl/dbf_csr.sv",
    "rtl/dbf_decision.sv",
    "rtl/dbf_decision_lane.sv",
    "rtl/dbf_decision_table.sv",
    "rtl/dbf_filter.sv",
    "rtl/dbf_filter_halves.sv",
    "rtl/dbf_filter_lane.sv",
    "rtl/dbf_sram_256x128.sv",
    "rtl/dbf_sram_256x256.sv",
    "rtl/dbf_sram_64x256.sv",
    "rtl/dbf_store.sv",
    "rtl/dbf_store_above.sv",
    "rtl/dbf_store_control.sv",
    "rtl/dbf_store_input.sv",
    "rtl/dbf_store_loop.sv",
    "rtl/dbf_store_move.sv",
    "rtl/dbf_store_output.sv",
    "rtl/dbf_store_param_fifo.sv",
    "rtl/dbf_store_read.sv",
    "rtl/dbf_store_walker.sv",
    "rtl/dbf_store_writeback.sv",
    "rtl/dbf_sync.sv"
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
      "model/dbf_model_pkg.sv",
      "tb/dbf_tb_pkg.sv",
      "tb/dbf_tb_reference_pkg.sv",
      "tb/dbf_tb_generator_pkg.sv",
      "tb/dbf_tb_scoreboard_pkg.sv",
      "tb/dbf_tb_source.sv",
      "tb/dbf_tb_sink.sv",
      "tb/dbf_tb_csr_master.sv",
      "tb/dbf_tb.sv"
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
  "model": "model/dbf_model_pkg.sv",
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