name,figure,value
sqs,bench_cycles,133032
sqs,bench_grant_rate_one_class_permille,500
sqs,bench_grant_rate_one_queue_permille,500
sqs,bench_grant_rate_rate_limited_permille,1000
sqs,bench_grant_rate_two_classes_permille,1000
sqs,bench_grant_rate_two_queues_permille,1000
sqs,bench_grant_rate_two_rate_codes_permille,524
sqs,bench_idle_doorbell_to_grant_cycles,10
sqs,bench_workload_window_end_ns,8780
sqs,bench_workload_window_start_ns,2114
sqs,cell_area_um2,14558.2
sqs,core_area_um2,33159.5
sqs,die_area_um2,34795.2
sqs,excepted_endpoints,7436
sqs,exceptions,13
sqs,hold_slack_ns,0.01146
sqs,max_delays_ns,11.111
sqs,period_ns,1.111
sqs,power_mw,174.317
sqs,setup_slack_ns,0.03844
sqs,synth_cells,84509
sqs,timed_endpoints,69601
sqs,wire_length_um,737358
sqs_eco,bench_cycles,133032
sqs_eco,bench_grant_rate_one_class_permille,500
sqs_eco,bench_grant_rate_one_queue_permille,500
sqs_eco,bench_grant_rate_rate_limited_permille,1000
sqs_eco,bench_grant_rate_two_classes_permille,1000
sqs_eco,bench_grant_rate_two_queues_permille,1000
sqs_eco,bench_grant_rate_two_rate_codes_permille,518
sqs_eco,bench_idle_doorbell_to_grant_cycles,10
sqs_eco,bench_workload_window_end_ns,8780
sqs_eco,bench_workload_window_start_ns,2114
sqs_eco,cell_area_um2,14300.5
sqs_eco,core_area_um2,33159.5
sqs_eco,die_area_um2,34795.2
sqs_eco,excepted_endpoints,7388
sqs_eco,exceptions,13
sqs_eco,hold_slack_ns,0.011998
sqs_eco,max_delays_ns,11.111
sqs_eco,period_ns,1.111
sqs_eco,power_mw,174.197
sqs_eco,setup_slack_ns,0.019682
sqs_eco,synth_cells,83007
sqs_eco,timed_endpoints,69121
sqs_eco,wire_length_um,720212
