{
  "top": "sge_slice",
  "files": [
    "rtl/sge_pkg.sv",
    "rtl/sge_types_pkg.sv",
    "rtl/sge_cg.sv",
    "rtl/sge_sync.sv",
    "rtl/sge_rf_128x64.sv",
    "rtl/sge_mbist.sv",
    "rtl/sge_slice_wr.sv",
    "rtl/sge_slice_rd.sv",
    "rtl/sge_pt_stage.sv",
    "rtl/sge_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sge_tb",
    "files": [
      "rtl/sge_rst_sync.sv",
      "rtl/sge_ram_64x256.sv",
      "rtl/sge_tap.sv",
      "rtl/sge_xbar.sv",
      "rtl/sge_spine_lane.sv",
      "rtl/sge_cmd.sv",
      "rtl/sge_dq.sv",
      "rtl/sge_agen.sv",
      "rtl/sge_tag.sv",
      "rtl/sge_fill.sv",
      "rtl/sge_drain.sv",
      "rtl/sge_link_tx.sv",
      "rtl/sge_top.sv",
      "tb/sge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ref_vectors.hex"
    ],
    "instance": "dut.u_slice0",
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
      "+test=mbist_fault +mem_fault=u_bank.u_mem +mem_coupling=g_bank[5].u_bank.u_mem +mem_coupling_edge=fall +mem_coupling_aggressor=1 +mem_coupling_word=127 +mem_stuck0=g_bank[6].u_bank.u_mem",
      "+test=refcheck"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/sge_ref.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sge_slice/config.mk",
    "sdc": [
      "constraints/sge_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}