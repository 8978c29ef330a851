{
 "top": "idf_core",
 "files": [
  "rtl/idf_pkg.sv",
  "rtl/idf_sram_256x64.sv",
  "rtl/idf_clock_gate.sv",
  "rtl/idf_reset_sync.sv",
  "rtl/idf_skid.sv",
  "rtl/idf_fifo.sv",
  "rtl/idf_recip.sv",
  "rtl/idf_isqrt.sv",
  "rtl/idf_mapper_multiply.sv",
  "rtl/idf_mapper_normalize.sv",
  "rtl/idf_mapper_divide.sv",
  "rtl/idf_mapper.sv",
  "rtl/idf_gather_client.sv",
  "rtl/idf_lane.sv",
  "rtl/idf_lane_plan.sv",
  "rtl/idf_lane_rank.sv",
  "rtl/idf_lane_sample.sv",
  "rtl/idf_lane_score.sv",
  "rtl/idf_search.sv",
  "rtl/idf_search_finish.sv",
  "rtl/idf_word_buffer.sv",
  "rtl/idf_fusion_multiplier.sv",
  "rtl/idf_fusion.sv",
  "rtl/idf_tile_unit.sv",
  "rtl/idf_core_config.sv",
  "rtl/idf_core.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.926,
   "target_ns": 0.926
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "idf_tb",
  "files": [
   "rtl/idf_sram_256x256.sv",
   "rtl/idf_selector.sv",
   "rtl/idf_selector_direction.sv",
   "rtl/idf_selector_dispatch.sv",
   "rtl/idf_selector_gradient.sv",
   "rtl/idf_selector_queue.sv",
   "rtl/idf_writer.sv",
   "rtl/idf_gather_queue.sv",
   "rtl/idf_gather_arbiter.sv",
   "rtl/idf_gather_tap.sv",
   "rtl/idf_keep_buffer.sv",
   "rtl/idf_gather.sv",
   "rtl/idf_band_memory.sv",
   "rtl/idf_status_counters.sv",
   "rtl/idf_dma_inbound.sv",
   "rtl/idf_dma_outbound.sv",
   "rtl/idf_dma_router.sv",
   "rtl/idf_top.sv",
   "tb/idf_tb_pkg.sv",
   "tb/idf_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=frames",
   "+test=adjacent",
   "+test=steep",
   "+test=diagonal",
   "+test=extremes",
   "+test=slow_tiles",
   "+test=stalls",
   "+test=reset_in",
   "+test=reset_out +verilator+rand+reset+2 +verilator+seed+3",
   "+test=key_cut",
   "+test=new_cut"
  ],
  "instance": "dut.u_core0"
 },
 "spec": "doc/spec.rst",
 "model": "model/idf_model.py",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/idf_core_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
