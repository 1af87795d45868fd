{
  "top": "sge_top",
  "files": [
    "rtl/sge_pkg.sv",
    "rtl/sge_types_pkg.sv",
    "rtl/sge_cg.sv",
    "rtl/sge_sync.sv",
    "rtl/sge_rst_sync.sv",
    "rtl/sge_rf_128x64.sv",
    "rtl/sge_ram_64x256.sv",
    "rtl/sge_mbist.sv",
    "rtl/sge_tap.sv",
    "rtl/sge_slice_wr.sv",
    "rtl/sge_slice_rd.sv",
    "rtl/sge_pt_stage.sv",
    "rtl/sge_slice.sv",
    "rtl/sge_xbar.sv",
    "rtl/sge_spine_lane.sv",
    "rtl/sge_cmd.sv",
    "rtl/sge_dq.sv",
    "rtl/sge_agen.sv",
    "rtl/sge_tag.sv",
    "rtl/sge_fill.sv",
    "rtl/sge_drain.sv",
    "rtl/sge_link_tx.sv",
    "rtl/sge_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sge_tb",
    "files": [
      "tb/sge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ref_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream_plain",
      "+test=stream_fp32t",
      "+test=stream_fp8t",
      "+test=rwrite",
      "+test=config,cfg_pause_write",
      "+test=random +seed=1",
      "+test=reset_core",
      "+test=reset_tap",
      "+test=mbist,bist_restart,bist_reset_read +mem_fault=u_dq.u_ram.u_mem +mem_fault_bit=21",
      "+test=mbist_fault +mem_fault=u_bank.u_mem +mem_coupling=g_bank[5].u_bank.u_mem",
      "+test=refcheck"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/sge_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "sge_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sge_top/config.mk",
    "sdc": [
      "constraints/sge_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "stream_bf16t_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}