name,figure,value
intra_pred,bench_alarm_stall_cycles,3
intra_pred,bench_cycles,47432
intra_pred,bench_fi32_cycles,98
intra_pred,bench_first_group_span,17
intra_pred,bench_first_group_steps,3
intra_pred,bench_lane_rate_pct,100
intra_pred,bench_redo_steps,3
intra_pred,bench_wb_lead_loop_cycles,15
intra_pred,bench_wb_lead_short_blocks,588
intra_pred,bench_wb_loop_cycles,15
intra_pred,cell_area_um2,19690.2
intra_pred,core_area_um2,40777.3
intra_pred,die_area_um2,42578.3
intra_pred,die_aspect_ratio,1.5
intra_pred,excepted_endpoints,2400
intra_pred,exceptions,16
intra_pred,hold_slack_ns,0.006233
intra_pred,max_delays_ns,0.84
intra_pred,period_ns,0.74
intra_pred,power_mw,240.094
intra_pred,setup_slack_ns,0.008489
intra_pred,synth_cells,117419
intra_pred,timed_endpoints,92478
intra_pred,wire_length_um,1.41468e+06
