{
 "top": "srg",
 "files": [
  "build/eco1/rtl/srg_pkg.sv",
  "build/eco1/rtl/srg.sv",
  "build/eco1/rtl/srg_clock_gate.sv",
  "build/eco1/rtl/srg_group_serializer.sv",
  "build/eco1/rtl/srg_line_buffer.sv",
  "build/eco1/rtl/srg_msa_capture.sv",
  "build/eco1/rtl/srg_output_queue.sv",
  "build/eco1/rtl/srg_output_skid.sv",
  "build/eco1/rtl/srg_packet_stager.sv",
  "build/eco1/rtl/srg_pixel_packer.sv",
  "build/eco1/rtl/srg_rate_loop.sv",
  "build/eco1/rtl/srg_reg_word.sv",
  "build/eco1/rtl/srg_regs.sv",
  "build/eco1/rtl/srg_reset_sync.sv",
  "build/eco1/rtl/srg_slot_demux.sv",
  "build/eco1/rtl/srg_sram_1r1w_128x64.sv",
  "build/eco1/rtl/srg_sram_sp_256x128.sv",
  "build/eco1/rtl/srg_sst_reframer.sv",
  "build/eco1/rtl/srg_stream_parser.sv",
  "build/eco1/rtl/srg_stream_unpacker.sv",
  "build/eco1/rtl/srg_symbol_fifo.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "cfg_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low"
  }
 ],
 "bench": {
  "top": "srg_tb",
  "files": [
   "build/eco1/model/srg_model_pkg.sv",
   "build/eco1/tb/srg_bench_pkg.sv",
   "build/eco1/tb/srg_tb.sv"
  ],
  "inc": [],
  "data": [],
  "timescale": "1ns/1ps",
  "seconds": 12,
  "plusargs": [
   "+test=workload",
   "+test=act",
   "+test=lock",
   "+test=stall",
   "+test=mvid",
   "+test=core_reset,restart",
   "+test=cfg_reset,sticky_reset",
   "+test=axi,live_writes",
   "+test=packets",
   "+test=no_video",
   "+test=units",
   "+test=vblank,vblank_burst"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/eco1/model/srg_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_upstream_beats_per_cycle",
  "claimed": 1.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}