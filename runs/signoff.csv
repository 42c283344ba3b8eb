name,figure,value
yacuiba_iou,bench_ack_to_request_cycles,7
yacuiba_iou,bench_atomic_release_rate,0.506
yacuiba_iou,bench_cycles,2384
yacuiba_iou,bench_release_rate,0.4979
yacuiba_iou,bench_workload_window_end_ns,2043.9
yacuiba_iou,bench_workload_window_start_ns,397.5
yacuiba_iou,bench_write_beats_per_cycle,3.72
yacuiba_iou,cell_area_um2,15711
yacuiba_iou,core_area_um2,51070.1
yacuiba_iou,die_area_um2,52071.6
yacuiba_iou,excepted_endpoints,4442
yacuiba_iou,exceptions,18
yacuiba_iou,hold_slack_ns,0.003756
yacuiba_iou,max_delays_ns,11.176
yacuiba_iou,period_ns,1.176
yacuiba_iou,power_mw,72.0552
yacuiba_iou,setup_slack_ns,0.015662
yacuiba_iou,synth_cells,85815
yacuiba_iou,timed_endpoints,94061
yacuiba_iou,wire_length_um,1.34206e+06
