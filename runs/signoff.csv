name,figure,value
coypu_rcb,bench_latency_cycles,14
coypu_rcb,bench_train_cycles,1697
coypu_rcb,bench_update_cycles,13
coypu_rcb,cell_area_um2,12772.6
coypu_rcb,core_area_um2,27373.7
coypu_rcb,die_area_um2,27958.6
coypu_rcb,excepted_endpoints,128
coypu_rcb,exceptions,13
coypu_rcb,hold_slack_ns,0.011982
coypu_rcb,max_delays_ns,0.678
coypu_rcb,period_ns,0.678
coypu_rcb,power_mw,104.7
coypu_rcb,setup_slack_ns,0.011954
coypu_rcb,synth_cells,73311
coypu_rcb,timed_endpoints,67360
coypu_rcb,wire_length_um,453999
coypu_rcb_fast,bench_latency_cycles,14
coypu_rcb_fast,bench_train_cycles,1697
coypu_rcb_fast,bench_update_cycles,13
coypu_rcb_fast,cell_area_um2,13209.6
coypu_rcb_fast,core_area_um2,27373.7
coypu_rcb_fast,die_area_um2,27958.6
coypu_rcb_fast,excepted_endpoints,128
coypu_rcb_fast,exceptions,13
coypu_rcb_fast,hold_slack_ns,0.016031
coypu_rcb_fast,max_delays_ns,0.645
coypu_rcb_fast,period_ns,0.645
coypu_rcb_fast,power_mw,109.095
coypu_rcb_fast,setup_slack_ns,0.015899
coypu_rcb_fast,synth_cells,74170
coypu_rcb_fast,timed_endpoints,68390
coypu_rcb_fast,wire_length_um,438681
coypu_rcb_handshake,bench_latency_cycles,14
coypu_rcb_handshake,bench_train_cycles,1697
coypu_rcb_handshake,bench_update_cycles,13
coypu_rcb_handshake,cell_area_um2,13362.1
coypu_rcb_handshake,core_area_um2,27373.7
coypu_rcb_handshake,die_area_um2,27958.6
coypu_rcb_handshake,excepted_endpoints,128
coypu_rcb_handshake,exceptions,13
coypu_rcb_handshake,hold_slack_ns,0.012836
coypu_rcb_handshake,max_delays_ns,0.645
coypu_rcb_handshake,period_ns,0.645
coypu_rcb_handshake,power_mw,66.6401
coypu_rcb_handshake,setup_slack_ns,0.012367
coypu_rcb_handshake,synth_cells,71702
coypu_rcb_handshake,timed_endpoints,68602
coypu_rcb_handshake,wire_length_um,436757
coypu_rcb_lowpower,bench_latency_cycles,14
coypu_rcb_lowpower,bench_train_cycles,1697
coypu_rcb_lowpower,bench_update_cycles,13
coypu_rcb_lowpower,cell_area_um2,13617.1
coypu_rcb_lowpower,core_area_um2,27373.7
coypu_rcb_lowpower,die_area_um2,27958.6
coypu_rcb_lowpower,excepted_endpoints,128
coypu_rcb_lowpower,exceptions,13
coypu_rcb_lowpower,hold_slack_ns,0.011552
coypu_rcb_lowpower,max_delays_ns,0.678
coypu_rcb_lowpower,period_ns,0.678
coypu_rcb_lowpower,power_mw,97.2179
coypu_rcb_lowpower,setup_slack_ns,0.013147
coypu_rcb_lowpower,synth_cells,74170
coypu_rcb_lowpower,timed_endpoints,68990
coypu_rcb_lowpower,wire_length_um,460719
coypu_rcb_overrange,bench_latency_cycles,14
coypu_rcb_overrange,bench_train_cycles,1697
coypu_rcb_overrange,bench_update_cycles,13
coypu_rcb_overrange,cell_area_um2,12821.3
coypu_rcb_overrange,core_area_um2,27373.7
coypu_rcb_overrange,die_area_um2,27958.6
coypu_rcb_overrange,excepted_endpoints,128
coypu_rcb_overrange,exceptions,13
coypu_rcb_overrange,hold_slack_ns,0.01222
coypu_rcb_overrange,max_delays_ns,0.678
coypu_rcb_overrange,period_ns,0.678
coypu_rcb_overrange,power_mw,104.943
coypu_rcb_overrange,setup_slack_ns,0.011954
coypu_rcb_overrange,synth_cells,74170
coypu_rcb_overrange,timed_endpoints,67465
coypu_rcb_overrange,wire_length_um,460405
coypu_rcb_sram_gating,bench_latency_cycles,14
coypu_rcb_sram_gating,bench_train_cycles,1697
coypu_rcb_sram_gating,bench_update_cycles,13
coypu_rcb_sram_gating,cell_area_um2,13361.3
coypu_rcb_sram_gating,core_area_um2,27373.7
coypu_rcb_sram_gating,die_area_um2,27958.6
coypu_rcb_sram_gating,excepted_endpoints,128
coypu_rcb_sram_gating,exceptions,13
coypu_rcb_sram_gating,hold_slack_ns,0.012242
coypu_rcb_sram_gating,max_delays_ns,0.645
coypu_rcb_sram_gating,period_ns,0.645
coypu_rcb_sram_gating,power_mw,66.6376
coypu_rcb_sram_gating,setup_slack_ns,0.012367
coypu_rcb_sram_gating,synth_cells,75555
coypu_rcb_sram_gating,timed_endpoints,68597
coypu_rcb_sram_gating,wire_length_um,436744
