{
 "top": "acd_top",
 "files": [
  "rtl/acd_pkg.sv",
  "rtl/acd_alloc.sv",
  "rtl/acd_bank.sv",
  "rtl/acd_bypass.sv",
  "rtl/acd_chain_table.sv",
  "rtl/acd_clock_gate.sv",
  "rtl/acd_egress.sv",
  "rtl/acd_ingress.sv",
  "rtl/acd_reader.sv",
  "rtl/acd_reset_pipe.sv",
  "rtl/acd_ring_node.sv",
  "rtl/acd_rx_fifo.sv",
  "rtl/acd_segment_table.sv",
  "rtl/acd_sram_256x128.sv",
  "rtl/acd_stream_slice.sv",
  "rtl/acd_sync.sv",
  "rtl/acd_tile.sv",
  "rtl/acd_tile_regs.sv",
  "rtl/acd_top.sv",
  "rtl/acd_top_regs.sv",
  "rtl/acd_xbar.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.87,
   "target_ns": 0.87
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "spec": "doc/interface.rst",
 "model": "model/acd_model_pkg.sv",
 "platform": "asap7",
 "lineage": {
  "kind": "own",
  "documents": [
   "INSIDER: Designing In-Storage Computing System for Emerging High-Performance Drive, USENIX ATC 2019, section 3.6"
  ]
 },
 "bench": {
  "top": "acd_tb",
  "files": [
   "model/acd_model_pkg.sv",
   "tb/acd_tb_pkg.sv",
   "tb/acd_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2 +jobs=40 +max_length=300",
   "+test=rate",
   "+test=format",
   "+test=descriptors",
   "+test=registers",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=alignment",
   "+test=deadlock",
   "+test=random +seed=3 +jobs=250 +max_length=12"
  ]
 },
 "macros": [
  "fakeram_256x128",
  "acd_tile"
 ],
 "flow": {
  "config": "flow/config/acd_top.tcl",
  "sdc": [
   "constraints/acd_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_min_port_beats_per_kcycle",
  "claimed": null
 }
}
