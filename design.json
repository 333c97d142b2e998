{
 "top": "srg",
 "files": [
  "rtl/srg_pkg.sv",
  "rtl/srg.sv",
  "rtl/srg_clock_gate.sv",
  "rtl/srg_group_serializer.sv",
  "rtl/srg_line_buffer.sv",
  "rtl/srg_msa_capture.sv",
  "rtl/srg_output_queue.sv",
  "rtl/srg_output_skid.sv",
  "rtl/srg_packet_stager.sv",
  "rtl/srg_pixel_packer.sv",
  "rtl/srg_rate_loop.sv",
  "rtl/srg_reg_word.sv",
  "rtl/srg_regs.sv",
  "rtl/srg_reset_sync.sv",
  "rtl/srg_slot_demux.sv",
  "rtl/srg_sram_1r1w_128x64.sv",
  "rtl/srg_sram_sp_256x128.sv",
  "rtl/srg_sst_reframer.sv",
  "rtl/srg_stream_parser.sv",
  "rtl/srg_stream_unpacker.sv",
  "rtl/srg_symbol_fifo.sv"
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
   "model/srg_model_pkg.sv",
   "tb/srg_bench_pkg.sv",
   "tb/srg_tb.sv"
  ],
  "inc": [],
  "data": [],
  "timescale": "1ns/1ps",
  "seconds": 12,
  "plusargs": [
   "+test=workload",
   "+test=act,msa_layout,msa_length,cut_before_vbid",
   "+test=lock",
   "+test=stall,stop_stalled,disable_stalled",
   "+test=mvid",
   "+test=core_reset,restart",
   "+test=cfg_reset,sticky_reset",
   "+test=axi,live_writes",
   "+test=packets",
   "+test=no_video,lost_groups",
   "+test=units",
   "+test=vblank,vblank_burst"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/srg_model_pkg.sv",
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