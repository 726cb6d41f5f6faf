{
  "top": "rpu",
  "files": [
    "rtl/rpu_pkg.sv",
    "rtl/lib/rpu_clock_buffer.sv",
    "rtl/lib/rpu_clock_gate.sv",
    "rtl/lib/rpu_clock_inverter.sv",
    "rtl/lib/rpu_clock_mux.sv",
    "rtl/lib/rpu_lockup.sv",
    "rtl/lib/rpu_nonscan_flop.sv",
    "rtl/lib/rpu_sram_128x64.sv",
    "rtl/lib/rpu_sram_64x64.sv",
    "rtl/lib/rpu_sync.sv",
    "rtl/ctrl/rpu_clkgen.sv",
    "rtl/ctrl/rpu_pose_stage.sv",
    "rtl/ctrl/rpu_regs.sv",
    "rtl/ctrl/rpu_reset_stage.sv",
    "rtl/ctrl/rpu_rst.sv",
    "rtl/ctrl/rpu_scan_enable.sv",
    "rtl/tile/rpu_carry_save.sv",
    "rtl/tile/rpu_delay.sv",
    "rtl/tile/rpu_disocclusion.sv",
    "rtl/tile/rpu_divide.sv",
    "rtl/tile/rpu_homography.sv",
    "rtl/tile/rpu_line_buffer.sv",
    "rtl/tile/rpu_multiply.sv",
    "rtl/tile/rpu_parallax.sv",
    "rtl/tile/rpu_partial_products.sv",
    "rtl/tile/rpu_reciprocal.sv",
    "rtl/tile/rpu_seed_table.sv",
    "rtl/tile/rpu_tile.sv",
    "rtl/tile/rpu_tile_input.sv",
    "rtl/tile/rpu_tile_output.sv",
    "rtl/tile/rpu_weight.sv",
    "rtl/top/rpu_block_fifo.sv",
    "rtl/top/rpu_fill.sv",
    "rtl/top/rpu_front.sv",
    "rtl/top/rpu_issue.sv",
    "rtl/top/rpu_out.sv",
    "rtl/top/rpu_resolve.sv",
    "rtl/top/rpu_result_fifo.sv",
    "rtl/top/rpu_sched.sv",
    "rtl/top/rpu_side_delay.sv",
    "rtl/top/rpu_xbar.sv",
    "rtl/rpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rpu_tb",
    "files": [
      "tb/rpu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scale",
      "+test=depth_edge",
      "+test=backpressure",
      "+test=edge_blocks",
      "+test=eye_swap",
      "+test=resets",
      "+test=axi",
      "+test=shift",
      "+test=eye_end",
      "+test=thresh_max",
      "+test=thresh_boundary"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rpu.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "rpu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rpu/config.mk",
    "sdc": [
      "constraints/rpu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
