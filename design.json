{
  "top": "ndt_top",
  "files": [
    "rtl/ndt_pkg.sv",
    "rtl/ndt_final_program_pkg.sv",
    "rtl/ndt_axis_in.sv",
    "rtl/ndt_bank.sv",
    "rtl/ndt_clkgate.sv",
    "rtl/ndt_collect.sv",
    "rtl/ndt_csr.sv",
    "rtl/ndt_dispatch.sv",
    "rtl/ndt_drain.sv",
    "rtl/ndt_fifo.sv",
    "rtl/ndt_final.sv",
    "rtl/ndt_fp_add.sv",
    "rtl/ndt_fp_div.sv",
    "rtl/ndt_fp_from_int.sv",
    "rtl/ndt_fp_mul.sv",
    "rtl/ndt_frame.sv",
    "rtl/ndt_hash.sv",
    "rtl/ndt_moment.sv",
    "rtl/ndt_part.sv",
    "rtl/ndt_pipe.sv",
    "rtl/ndt_quant.sv",
    "rtl/ndt_queue.sv",
    "rtl/ndt_sram_256x128.sv",
    "rtl/ndt_sram_256x32.sv",
    "rtl/ndt_sram_64x256.sv",
    "rtl/ndt_sram_64x64.sv",
    "rtl/ndt_stage.sv",
    "rtl/ndt_sync_reset.sv",
    "rtl/ndt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.869565,
      "target_ns": 0.869565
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
  "bench": {
    "top": "ndt_tb",
    "files": [
      "tb/ndt_tb_pkg.sv",
      "tb/ndt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=7",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=dr1",
      "+test=dr2",
      "+test=dr3",
      "+test=dr4",
      "+test=dr9",
      "+test=csr",
      "+test=frame_end"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ndt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "ndt_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ndt_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
