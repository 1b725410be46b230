{
 "top": "mcr_top",
 "files": [
  "rtl/mcr_pkg.sv",
  "rtl/mcr_copy_count.sv",
  "rtl/mcr_counter48.sv",
  "rtl/mcr_decoder.sv",
  "rtl/mcr_dispatch.sv",
  "rtl/mcr_icg.sv",
  "rtl/mcr_ingress.sv",
  "rtl/mcr_issue.sv",
  "rtl/mcr_job_fifo.sv",
  "rtl/mcr_lot.sv",
  "rtl/mcr_peel_lane.sv",
  "rtl/mcr_popcount.sv",
  "rtl/mcr_qbank.sv",
  "rtl/mcr_qbank_mem.sv",
  "rtl/mcr_rsp_fifo.sv",
  "rtl/mcr_slice.sv",
  "rtl/mcr_slice_regs.sv",
  "rtl/mcr_stage_fifo.sv",
  "rtl/mcr_table.sv",
  "rtl/mcr_table_group.sv",
  "rtl/mcr_tbank_mem.sv",
  "rtl/mcr_top.sv",
  "rtl/mcr_top_regs.sv",
  "rtl/mcr_xbar.sv",
  "rtl/mcr_xbar_ends.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "mcr_tb",
  "files": [
   "tb/mcr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=basic",
   "+test=workload",
   "+test=quarter",
   "+test=refill",
   "+test=rsp_stall",
   "+test=flags",
   "+test=framing",
   "+test=port_hold",
   "+test=reset +verilator+rand+reset+2 +verilator+seed+5",
   "+test=repeat_group",
   "+test=counters",
   "+test=random +seed=1"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/mcr_model.py",
 "macros": [
  "fakeram7_256x256",
  "fakeregfile_128x64",
  "mcr_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/mcr_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_copy_rate",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}