name,figure,value
sqs,bench_cycles,191124
sqs,bench_grant_rate_one_class_permille,500
sqs,bench_grant_rate_rate_limited_permille,533
sqs,bench_grant_rate_two_classes_permille,1000
sqs,bench_grant_rate_two_queues_permille,16
sqs,bench_idle_doorbell_to_grant_cycles,10
sqs,bench_workload_window_end_ns,8780
sqs,bench_workload_window_start_ns,2114
sqs,cell_area_um2,7409.42
sqs,core_area_um2,24647.3
sqs,die_area_um2,26059.1
sqs,excepted_endpoints,11046
sqs,exceptions,12
sqs,hold_slack_ns,0.004685
sqs,max_delays_ns,11.111
sqs,period_ns,1.111
sqs,power_mw,171.268
sqs,setup_slack_ns,0.11488
sqs,synth_cells,45489
sqs,timed_endpoints,41302
sqs,wire_length_um,378300
