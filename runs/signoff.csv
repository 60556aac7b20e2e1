name,figure,value
menkar_teq,bench_latency_cycles,585
menkar_teq,bench_symbols_per_cycle,2
menkar_teq,cell_area_um2,1.81875e+06
menkar_teq,core_area_um2,3.65489e+06
menkar_teq,die_area_um2,3.7446e+06
menkar_teq,die_aspect,1.5
menkar_teq,excepted_endpoints,5486
menkar_teq,exceptions,16
menkar_teq,hold_slack_ns,0.070758
menkar_teq,max_delays_ns,6.25
menkar_teq,period_ns,6.25
menkar_teq,power_mw,172.566
menkar_teq,setup_slack_ns,0.431983
menkar_teq,synth_cells,98366
menkar_teq,timed_endpoints,57823
menkar_teq,wire_length_um,5.57297e+06
menkar_teq-eco,bench_latency_cycles,585
menkar_teq-eco,bench_symbols_per_cycle,2
menkar_teq-eco,cell_area_um2,1.91952e+06
menkar_teq-eco,core_area_um2,3.65489e+06
menkar_teq-eco,die_area_um2,3.7446e+06
menkar_teq-eco,die_aspect,1.5
menkar_teq-eco,excepted_endpoints,5486
menkar_teq-eco,exceptions,16
menkar_teq-eco,hold_slack_ns,0.045697
menkar_teq-eco,max_delays_ns,6.25
menkar_teq-eco,period_ns,6.25
menkar_teq-eco,power_mw,182.65
menkar_teq-eco,setup_slack_ns,0.457494
menkar_teq-eco,synth_cells,97587
menkar_teq-eco,timed_endpoints,57775
menkar_teq-eco,wire_length_um,5.41865e+06
