# Design RTL for synthesis, package first
rtl/intra_pred_pkg.sv
rtl/sync_2ff.sv
rtl/held_data_crossing.sv
rtl/clock_gate.sv
rtl/regfile_32x46.sv
rtl/sram_128x64.sv
rtl/sram_32x46.sv
rtl/sram_256x32.sv
rtl/apb_regs.sv
rtl/sensor_ctrl.sv
rtl/neighbor_stores.sv
rtl/edge_side.sv
rtl/edge_filter.sv
rtl/edge_dc.sv
rtl/edge_prep.sv
rtl/tap_crossbar.sv
rtl/pixel_lane.sv
rtl/paeth_dc.sv
rtl/lane_array.sv
rtl/filter_cell.sv
rtl/filter_intra.sv
rtl/output_writer.sv
rtl/descriptor_sequencer.sv
rtl/intra_pred.sv
