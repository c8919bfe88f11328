{
 "top": "roslyn_eq",
 "files": [
  "rtl/roslyn_pkg.sv",
  "rtl/roslyn_ant_fifo.sv",
  "rtl/roslyn_axi_clock.sv",
  "rtl/roslyn_axi_regs.sv",
  "rtl/roslyn_cbuf.sv",
  "rtl/roslyn_cbuf_bank.sv",
  "rtl/roslyn_cg.sv",
  "rtl/roslyn_clock_gate.sv",
  "rtl/roslyn_corr.sv",
  "rtl/roslyn_decision_store.sv",
  "rtl/roslyn_despread.sv",
  "rtl/roslyn_divider.sv",
  "rtl/roslyn_engine.sv",
  "rtl/roslyn_eq.sv",
  "rtl/roslyn_lane.sv",
  "rtl/roslyn_lane_array.sv",
  "rtl/roslyn_pt_stage.sv",
  "rtl/roslyn_reset_sync.sv",
  "rtl/roslyn_round_shift.sv",
  "rtl/roslyn_scrambler.sv",
  "rtl/roslyn_seq.sv",
  "rtl/roslyn_sklansky_adder.sv",
  "rtl/roslyn_sram_256x32.sv",
  "rtl/roslyn_sram_512x32.sv",
  "rtl/roslyn_symbol_queue.sv",
  "rtl/roslyn_sync.sv",
  "rtl/roslyn_tap_rx.sv",
  "rtl/roslyn_tap_rx_compressor.sv",
  "rtl/roslyn_vector_update.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "ant_clk",
   "period_ns": 16.276,
   "target_ns": 16.276
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ant_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "roslyn_eq_tb",
  "files": [
   "tb/roslyn_tb_antenna.sv",
   "tb/roslyn_tb_axi.sv",
   "tb/roslyn_tb_pass.sv",
   "tb/roslyn_tb_symbols.sv",
   "tb/roslyn_tb_taps.sv",
   "tb/roslyn_eq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=backpressure",
   "+test=offsets",
   "+test=codes",
   "+test=tap_cut",
   "+test=tap_unused",
   "+test=reset",
   "+test=axi",
   "+test=overrun",
   "+test=overrun_solve",
   "+test=ties",
   "+test=range"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/roslyn_model.py",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc",
   "constraints/shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_slot_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
