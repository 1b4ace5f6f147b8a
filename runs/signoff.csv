name,figure,value
sqs,bench_cycles,133086
sqs,bench_grant_rate_one_class_permille,500
sqs,bench_grant_rate_one_queue_permille,500
sqs,bench_grant_rate_rate_limited_permille,802
sqs,bench_grant_rate_two_classes_permille,1000
sqs,bench_grant_rate_two_queues_permille,1000
sqs,bench_idle_doorbell_to_grant_cycles,10
sqs,bench_workload_window_end_ns,8780
sqs,bench_workload_window_start_ns,2114
sqs,cell_area_um2,12263.5
sqs,core_area_um2,24647.3
sqs,die_area_um2,26059.1
sqs,excepted_endpoints,12010
sqs,exceptions,12
sqs,hold_slack_ns,0.002733
sqs,max_delays_ns,11.111
sqs,period_ns,1.111
sqs,setup_slack_ns,0.08247
sqs,synth_cells,72154
sqs,timed_endpoints,61514
sqs,wire_length_um,604625
