name,figure,value
coypu_rcb,bench_latency_cycles,14
coypu_rcb,bench_train_cycles,1567
coypu_rcb,bench_update_cycles,12
coypu_rcb,cell_area_um2,11672.6
coypu_rcb,core_area_um2,25901.4
coypu_rcb,die_area_um2,26478.4
coypu_rcb,excepted_endpoints,128
coypu_rcb,exceptions,13
coypu_rcb,hold_slack_ns,0.004029
coypu_rcb,max_delays_ns,0.678
coypu_rcb,period_ns,0.678
coypu_rcb,power_mw,102.39
coypu_rcb,setup_slack_ns,0.009307
coypu_rcb,synth_cells,65866
coypu_rcb,timed_endpoints,62706
coypu_rcb,wire_length_um,436171
