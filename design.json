{
 "top": "intra_pred",
 "files": [
  "rtl/intra_pred_pkg.sv",
  "rtl/sync_2ff.sv",
  "rtl/held_data_crossing.sv",
  "rtl/clock_gate.sv",
  "rtl/regfile_32x46.sv",
  "rtl/sram_128x64.sv",
  "rtl/sram_32x46.sv",
  "rtl/sram_256x32.sv",
  "rtl/apb_regs.sv",
  "rtl/sensor_ctrl.sv",
  "rtl/neighbor_stores.sv",
  "rtl/edge_side.sv",
  "rtl/edge_filter.sv",
  "rtl/edge_dc.sv",
  "rtl/edge_prep.sv",
  "rtl/tap_crossbar.sv",
  "rtl/pixel_lane.sv",
  "rtl/paeth_dc.sv",
  "rtl/lane_array.sv",
  "rtl/filter_cell.sv",
  "rtl/filter_intra.sv",
  "rtl/output_writer.sv",
  "rtl/descriptor_sequencer.sv",
  "rtl/intra_pred.sv",
  "rtl/edge_prep_checks.sv",
  "rtl/regfile_checks.sv",
  "rtl/clock_gate_checks.sv",
  "rtl/held_data_crossing_checks.sv",
  "rtl/checks_bind.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.74,
   "target_ns": 0.74
  },
  {
   "port": "pclk",
   "period_ns": 10,
   "target_ns": 10
  },
  {
   "port": "sens_clk",
   "period_ns": 20,
   "target_ns": 20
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
  },
  {
   "port": "sens_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "intra_pred_tb",
  "files": [
   "tb/intra_model_pkg.sv",
   "tb/block_parser_pkg.sv",
   "tb/intra_pred_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=modes +seed=2",
   "+test=stress +seed=3",
   "+test=partition +seed=4",
   "+test=filter +seed=5",
   "+test=alarm +seed=6",
   "+test=resets +seed=7",
   "+test=registers +seed=8",
   "+test=modes +seed=9",
   "+test=stress +seed=10",
   "+test=wbloop_edges +seed=11",
   "+test=wbloop_hold +seed=12"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/intra_model_pkg.sv",
 "macros": [
  "fakeram7_128x64",
  "fakeram7_256x32",
  "fakeram_32x46",
  "fakeregfile_32x46",
  "volt_temp_sensor"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/constraints/intra_pred_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_min_lane_rate_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "AV1 Bitstream and Decoding Process Specification"
  ]
 }
}
