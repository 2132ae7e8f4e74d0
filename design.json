{
  "top": "ipred",
  "files": [
    "rtl/ipred_pkg.sv",
    "rtl/apred_angle.sv",
    "rtl/apred_array.sv",
    "rtl/apred_ctx.sv",
    "rtl/apred_filter.sv",
    "rtl/apred_loader.sv",
    "rtl/apred_pred.sv",
    "rtl/apred_project.sv",
    "rtl/apred_subst.sv",
    "rtl/apred_tmpl.sv",
    "rtl/apred_window.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/ipred.sv",
    "rtl/ipred_apred.sv",
    "rtl/ipred_itx.sv",
    "rtl/ipred_recon.sv",
    "rtl/ipred_seq.sv",
    "rtl/ipred_tce.sv",
    "rtl/itx_horizontal.sv",
    "rtl/itx_lanes.sv",
    "rtl/itx_load.sv",
    "rtl/itx_matrix.sv",
    "rtl/itx_ports.sv",
    "rtl/itx_vertical.sv",
    "rtl/recon_resbuf.sv",
    "rtl/reset_sync.sv",
    "rtl/seq_apb.sv",
    "rtl/seq_bank_rd.sv",
    "rtl/seq_fifo.sv",
    "rtl/seq_in_port.sv",
    "rtl/seq_lb_arb.sv",
    "rtl/seq_lb_read.sv",
    "rtl/seq_out.sv",
    "rtl/seq_out_port.sv",
    "rtl/seq_parser.sv",
    "rtl/seq_regs.sv",
    "rtl/seq_sched.sv",
    "rtl/seq_wb.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tce_job.sv",
    "rtl/tce_rank.sv",
    "rtl/tce_slot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "ipred_tb",
    "files": [
      "tb/ipred_tb_pkg.sv",
      "tb/ipred_tb_coef_source.sv",
      "tb/ipred_tb_sample_sink.sv",
      "tb/ipred_tb_line_buffer.sv",
      "tb/ipred_tb_apb_master.sv",
      "tb/ipred_tb_link_check.sv",
      "tb/ipred_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vertical",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges",
      "+test=modes",
      "+test=malformed",
      "+test=lbstall",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/main.c",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
