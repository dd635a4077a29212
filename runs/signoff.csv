name,figure,value
intra_pred,bench_alarm_stall_cycles,4
intra_pred,bench_cycles,56260
intra_pred,bench_fi32_cycles,114
intra_pred,bench_lane_rate_pct,100
intra_pred,bench_wb_loop_cycles,27
intra_pred,cell_area_um2,15722.7
intra_pred,core_area_um2,40777.3
intra_pred,die_area_um2,42578.3
intra_pred,die_aspect_ratio,1.5
intra_pred,excepted_endpoints,2160
intra_pred,exceptions,16
intra_pred,hold_slack_ns,0.008658
intra_pred,max_delays_ns,0.84
intra_pred,period_ns,0.74
intra_pred,power_mw,230.566
intra_pred,setup_slack_ns,0.026358
intra_pred,synth_cells,92885
intra_pred,timed_endpoints,79645
intra_pred,wire_length_um,886327
