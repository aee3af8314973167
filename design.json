{
  "top": "svd_top",
  "files": [
    "rtl/common/svd_config_pkg.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/clock_gate.sv",
    "rtl/node/cmul18.sv",
    "rtl/node/node_lane.sv",
    "rtl/node/basis_writeback.sv",
    "rtl/node/node_basis_store.sv",
    "rtl/node/node_chain_ports.sv",
    "rtl/node/node_command.sv",
    "rtl/node/node_lane_sequencer.sv",
    "rtl/node/node_channel_store.sv",
    "rtl/node/node_result_store.sv",
    "rtl/node/node_operands.sv",
    "rtl/node/node_reduce_beat.sv",
    "rtl/node/svd_node.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/top/ortho_pkg.sv",
    "rtl/top/ortho_cmac.sv",
    "rtl/top/ortho_column_scale.sv",
    "rtl/top/ortho_echo.sv",
    "rtl/top/ortho_entry_buffer.sv",
    "rtl/top/ortho_factor_output.sv",
    "rtl/top/ortho_operand_select.sv",
    "rtl/top/ortho_register_file.sv",
    "rtl/top/ortho_sequencer.sv",
    "rtl/top/ortho_start_select.sv",
    "rtl/top/rsqrt_table.sv",
    "rtl/top/rsqrt.sv",
    "rtl/top/orthonormalizer.sv",
    "rtl/top/top_reset.sv",
    "rtl/top/channel_slice.sv",
    "rtl/top/top_sequencer.sv",
    "rtl/top/bcast_arbiter.sv",
    "rtl/top/reduce_port.sv",
    "rtl/top/basis_fifo.sv",
    "rtl/top/ahb_regs.sv",
    "rtl/top/config_cdc.sv",
    "rtl/top/svd_top.sv"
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
      "tb/stream_protocol_check.sv",
      "tb/ahb_response_check.sv",
      "tb/svd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
      "+test=restart"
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