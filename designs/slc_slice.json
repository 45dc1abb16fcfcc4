{
 "top": "slc_slice",
 "files": [
  "rtl/slc_pkg.sv",
  "rtl/slc_clock_gate.sv",
  "rtl/slc_sram_256x128.sv",
  "rtl/slc_sram_256x64.sv",
  "rtl/slc_sram_64x256.sv",
  "rtl/slc_ecc_enc.sv",
  "rtl/slc_ecc_dec.sv",
  "rtl/slc_tag_ecc_enc.sv",
  "rtl/slc_tag_ecc_dec.sv",
  "rtl/slc_plru.sv",
  "rtl/slc_broken.sv",
  "rtl/slc_tag_array.sv",
  "rtl/slc_read_merge.sv",
  "rtl/slc_read_join.sv",
  "rtl/slc_data_array.sv",
  "rtl/slc_pending.sv",
  "rtl/slc_lookup.sv",
  "rtl/slc_walker.sv",
  "rtl/slc_evict.sv",
  "rtl/slc_slice_in.sv",
  "rtl/slc_slice_out.sv",
  "rtl/slc_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.938,
   "target_ns": 0.938
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [],
 "bench": {
  "top": "slc_tb",
  "files": [
   "rtl/slc_hub_pkg.sv",
   "rtl/slc_sync.sv",
   "rtl/slc_reset_sync.sv",
   "rtl/slc_clock_mux.sv",
   "rtl/slc_regfile_128x64.sv",
   "rtl/slc_fifo.sv",
   "rtl/slc_remap.sv",
   "rtl/slc_port.sv",
   "rtl/slc_req_switch.sv",
   "rtl/slc_channel.sv",
   "rtl/slc_rsp_return.sv",
   "rtl/slc_wb_chain.sv",
   "rtl/slc_wbuf.sv",
   "rtl/slc_axi_wr.sv",
   "rtl/slc_ahb_regs.sv",
   "rtl/slc_table_sync.sv",
   "rtl/slc_class_table.sv",
   "rtl/slc_error_counters.sv",
   "rtl/slc_shift_clocks.sv",
   "rtl/slc_reset_pipe.sv",
   "rtl/slc_top.sv",
   "model/slc_model.sv",
   "tb/slc_tb_pkg.sv",
   "tb/slc_tb_requester.sv",
   "tb/slc_tb_axi.sv",
   "tb/slc_tb_ahb.sv",
   "tb/slc_tb_watchdog.sv",
   "tb/slc_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=workload",
   "+test=axi +seed=1",
   "+test=forward",
   "+test=latency",
   "+test=remap +seed=2",
   "+test=fill",
   "+test=ecc",
   "+test=reset +seed=3",
   "+test=random +seed=4",
   "+test=random +seed=5",
   "+test=scan",
   "+test=every_set"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/slc_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/slc_slice/config.mk",
  "sdc": [
   "constraints/slc_slice.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lines_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
