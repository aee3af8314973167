{
  "top": "svd_top",
  "files": [
    "build/eco/src/rtl/common/svd_config_pkg.sv",
    "build/eco/src/rtl/common/sram_256x64.sv",
    "build/eco/src/rtl/common/regfile_128x64.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/node/cmul18.sv",
    "build/eco/src/rtl/node/node_lane.sv",
    "build/eco/src/rtl/node/basis_writeback.sv",
    "build/eco/src/rtl/node/node_basis_store.sv",
    "build/eco/src/rtl/node/node_chain_ports.sv",
    "build/eco/src/rtl/node/node_command.sv",
    "build/eco/src/rtl/node/node_lane_sequencer.sv",
    "build/eco/src/rtl/node/node_channel_store.sv",
    "build/eco/src/rtl/node/node_result_store.sv",
    "build/eco/src/rtl/node/node_operands.sv",
    "build/eco/src/rtl/node/node_reduce_beat.sv",
    "build/eco/src/rtl/node/svd_node.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/sync_bit.sv",
    "build/eco/src/rtl/top/ortho_pkg.sv",
    "build/eco/src/rtl/top/ortho_cmac.sv",
    "build/eco/src/rtl/top/ortho_column_scale.sv",
    "build/eco/src/rtl/top/ortho_echo.sv",
    "build/eco/src/rtl/top/ortho_entry_buffer.sv",
    "build/eco/src/rtl/top/ortho_factor_output.sv",
    "build/eco/src/rtl/top/ortho_operand_select.sv",
    "build/eco/src/rtl/top/ortho_register_file.sv",
    "build/eco/src/rtl/top/ortho_sequencer.sv",
    "build/eco/src/rtl/top/ortho_start_select.sv",
    "build/eco/src/rtl/top/rsqrt_table.sv",
    "build/eco/src/rtl/top/rsqrt.sv",
    "build/eco/src/rtl/top/orthonormalizer.sv",
    "build/eco/src/rtl/top/top_reset.sv",
    "build/eco/src/rtl/top/channel_slice.sv",
    "build/eco/src/rtl/top/top_sequencer.sv",
    "build/eco/src/rtl/top/bcast_arbiter.sv",
    "build/eco/src/rtl/top/reduce_port.sv",
    "build/eco/src/rtl/top/basis_fifo.sv",
    "build/eco/src/rtl/top/ahb_regs.sv",
    "build/eco/src/rtl/top/config_cdc.sv",
    "build/eco/src/rtl/top/svd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "svd_tb",
    "files": [
      "build/eco/src/tb/stream_protocol_check.sv",
      "build/eco/src/tb/ahb_response_check.sv",
      "build/eco/src/tb/svd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_eco",
      "build/eco/writeback"
    ],
    "defines": {
      "CASE_FOLDER": "\"tests/cases_eco/\"",
      "WRITEBACK_FOLDER": "\"build/eco/writeback/\""
    },
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=round_trip",
      "+test=stalls +seed=3",
      "+test=late_rows +seed=5",
      "+test=exponents",
      "+test=deficient",
      "+test=descending",
      "+test=core_reset +seed=7",
      "+test=fabric_reset +seed=11",
      "+test=both_resets +seed=13",
      "+test=registers",
      "+test=writeback"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/svd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "svd_node"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/svd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_iteration",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
