name,figure,value
menkar_teq,bench_latency_cycles,585
menkar_teq,bench_symbols_per_cycle,2
menkar_teq,cell_area_um2,1.84967e+06
menkar_teq,core_area_um2,3.65489e+06
menkar_teq,die_area_um2,3.7446e+06
menkar_teq,die_aspect,1.5
menkar_teq,excepted_endpoints,5934
menkar_teq,exceptions,18
menkar_teq,hold_slack_ns,0.018254
menkar_teq,max_delays_ns,6.25
menkar_teq,period_ns,6.25
menkar_teq,power_mw,173.316
menkar_teq,setup_slack_ns,0.378975
menkar_teq,synth_cells,98242
menkar_teq,timed_endpoints,58809
menkar_teq,wire_length_um,5.74435e+06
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
menkar_teq_one_lane,bench_latency_cycles,585
menkar_teq_one_lane,bench_symbols_per_cycle,1
menkar_teq_one_lane,cell_area_um2,1.04868e+06
menkar_teq_one_lane,core_area_um2,2.12236e+06
menkar_teq_one_lane,die_area_um2,2.18578e+06
menkar_teq_one_lane,die_aspect,1.49985
menkar_teq_one_lane,excepted_endpoints,5626
menkar_teq_one_lane,exceptions,18
menkar_teq_one_lane,hold_slack_ns,0.024383
menkar_teq_one_lane,max_delays_ns,6.25
menkar_teq_one_lane,period_ns,6.25
menkar_teq_one_lane,power_mw,90.6402
menkar_teq_one_lane,setup_slack_ns,0.559792
menkar_teq_one_lane,synth_cells,53970
menkar_teq_one_lane,timed_endpoints,36561
menkar_teq_one_lane,wire_length_um,2.94505e+06
