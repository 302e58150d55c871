name,figure,value
arcus_det,bench_mac_util_pct,98.85
arcus_det,bench_nms_box_cycles,138
arcus_det,cell_area_um2,7658.67
arcus_det,core_area_um2,48212
arcus_det,die_area_um2,50166.9
arcus_det,excepted_endpoints,28
arcus_det,exceptions,6
arcus_det,hold_slack_ns,0.012606
arcus_det,max_delays_ns,5.46296
arcus_det,period_ns,0.925926
arcus_det,power_mw,75.2687
arcus_det,setup_slack_ns,0.029552
arcus_det,synth_cells,44960
arcus_det,timed_endpoints,38251
arcus_det,wire_length_um,479274
arcus_det_compact,bench_mac_util_pct,98.85
arcus_det_compact,bench_nms_box_cycles,138
arcus_det_compact,cell_area_um2,7674.75
arcus_det_compact,core_area_um2,38323.2
arcus_det_compact,die_area_um2,40068.2
arcus_det_compact,excepted_endpoints,28
arcus_det_compact,exceptions,6
arcus_det_compact,hold_slack_ns,0.013971
arcus_det_compact,max_delays_ns,5.44444
arcus_det_compact,period_ns,0.888889
arcus_det_compact,power_mw,77.0634
arcus_det_compact,setup_slack_ns,0.024053
arcus_det_compact,synth_cells,45871
arcus_det_compact,timed_endpoints,38399
arcus_det_compact,wire_length_um,487395
arcus_det_eco,bench_mac_util_pct,98.85
arcus_det_eco,bench_nms_box_cycles,138
arcus_det_eco,cell_area_um2,7658.67
arcus_det_eco,core_area_um2,48212
arcus_det_eco,die_area_um2,50166.9
arcus_det_eco,eco_added_moved,0
arcus_det_eco,excepted_endpoints,28
arcus_det_eco,exceptions,6
arcus_det_eco,hold_slack_ns,0.009123
arcus_det_eco,max_delays_ns,5.44444
arcus_det_eco,period_ns,0.888889
arcus_det_eco,power_mw,77.2144
arcus_det_eco,setup_slack_ns,0.017293
arcus_det_eco,synth_cells,44960
arcus_det_eco,timed_endpoints,38251
arcus_det_eco,wire_length_um,479274
arcus_det_eco_r11,bench_mac_util_pct,98.85
arcus_det_eco_r11,bench_nms_box_cycles,138
arcus_det_eco_r11,cell_area_um2,7683.91
arcus_det_eco_r11,core_area_um2,48212
arcus_det_eco_r11,die_area_um2,50166.9
arcus_det_eco_r11,eco_added_moved,0
arcus_det_eco_r11,excepted_endpoints,28
arcus_det_eco_r11,exceptions,6
arcus_det_eco_r11,hold_slack_ns,0.009125
arcus_det_eco_r11,max_delays_ns,5.44444
arcus_det_eco_r11,period_ns,0.888889
arcus_det_eco_r11,power_mw,77.2932
arcus_det_eco_r11,setup_slack_ns,0.017294
arcus_det_eco_r11,synth_cells,44859
arcus_det_eco_r11,timed_endpoints,38399
arcus_det_eco_r11,wire_length_um,481541
arcus_det_fast,bench_mac_util_pct,98.85
arcus_det_fast,bench_nms_box_cycles,138
arcus_det_fast,cell_area_um2,7807.94
arcus_det_fast,core_area_um2,48212
arcus_det_fast,die_area_um2,50166.9
arcus_det_fast,excepted_endpoints,28
arcus_det_fast,exceptions,6
arcus_det_fast,hold_slack_ns,0.012488
arcus_det_fast,max_delays_ns,5.4
arcus_det_fast,period_ns,0.8
arcus_det_fast,power_mw,82.3574
arcus_det_fast,setup_slack_ns,0.023915
arcus_det_fast,synth_cells,46818
arcus_det_fast,timed_endpoints,38399
arcus_det_fast,wire_length_um,499386
arcus_det_lp,bench_mac_util_pct,98.85
arcus_det_lp,bench_nms_box_cycles,138
arcus_det_lp,cell_area_um2,7626.26
arcus_det_lp,core_area_um2,48212
arcus_det_lp,die_area_um2,50166.9
arcus_det_lp,excepted_endpoints,28
arcus_det_lp,exceptions,6
arcus_det_lp,hold_slack_ns,0.012931
arcus_det_lp,max_delays_ns,5.44444
arcus_det_lp,period_ns,0.888889
arcus_det_lp,power_mw,54.4438
arcus_det_lp,setup_slack_ns,0.0304
arcus_det_lp,synth_cells,45232
arcus_det_lp,timed_endpoints,38421
arcus_det_lp,wire_length_um,485194
arcus_det_r11,bench_mac_util_pct,98.85
arcus_det_r11,bench_nms_box_cycles,138
arcus_det_r11,cell_area_um2,7683.91
arcus_det_r11,core_area_um2,48212
arcus_det_r11,die_area_um2,50166.9
arcus_det_r11,eco_added_moved,178
arcus_det_r11,excepted_endpoints,28
arcus_det_r11,exceptions,6
arcus_det_r11,hold_slack_ns,0.010635
arcus_det_r11,max_delays_ns,5.46296
arcus_det_r11,period_ns,0.925926
arcus_det_r11,power_mw,75.3442
arcus_det_r11,setup_slack_ns,0.029291
arcus_det_r11,synth_cells,44859
arcus_det_r11,timed_endpoints,38399
arcus_det_r11,wire_length_um,481541
