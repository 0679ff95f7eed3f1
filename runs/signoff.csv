name,figure,value
pucch_rx,bench_cycles_per_vector,4
pucch_rx,bench_cycles_per_vector_prb16,3.98
pucch_rx,bench_cycles_per_vector_prb4,3.99
pucch_rx,cell_area_um2,29896.9
pucch_rx,core_area_um2,126780
pucch_rx,die_area_um2,126780
pucch_rx,excepted_endpoints,0
pucch_rx,exceptions,1
pucch_rx,hold_slack_ns,0.002182
pucch_rx,period_ns,0.678168
pucch_rx,power_mw,200.293
pucch_rx,setup_slack_ns,0.009161
pucch_rx,synth_cells,164735
pucch_rx,timed_endpoints,181326
pucch_rx,wire_length_um,1.44248e+06
pucch_rx-recovered,bench_cycles_per_vector,4
pucch_rx-recovered,bench_cycles_per_vector_prb16,3.98
pucch_rx-recovered,bench_cycles_per_vector_prb4,3.99
pucch_rx-recovered,cell_area_um2,29912
pucch_rx-recovered,core_area_um2,126780
pucch_rx-recovered,die_area_um2,126780
pucch_rx-recovered,excepted_endpoints,0
pucch_rx-recovered,exceptions,1
pucch_rx-recovered,hold_slack_ns,0.007409
pucch_rx-recovered,period_ns,0.678168
pucch_rx-recovered,power_mw,199.265
pucch_rx-recovered,setup_slack_ns,0.008582
pucch_rx-recovered,synth_cells,164248
pucch_rx-recovered,timed_endpoints,181326
pucch_rx-recovered,wire_length_um,1.44328e+06
pucch_rx-spare,bench_cycles_per_vector,4
pucch_rx-spare,bench_cycles_per_vector_dmrs,4
pucch_rx-spare,bench_cycles_per_vector_dmrs_prb15,3.99
pucch_rx-spare,bench_cycles_per_vector_dmrs_prb16,3.99
pucch_rx-spare,bench_cycles_per_vector_dmrs_prb4,4
pucch_rx-spare,bench_cycles_per_vector_prb15,4
pucch_rx-spare,bench_cycles_per_vector_prb16,4
pucch_rx-spare,bench_cycles_per_vector_prb4,4
pucch_rx-spare,cell_area_um2,43799.5
pucch_rx-spare,core_area_um2,126674
pucch_rx-spare,die_area_um2,126674
pucch_rx-spare,excepted_endpoints,0
pucch_rx-spare,exceptions,1
pucch_rx-spare,hold_slack_ns,0.009444
pucch_rx-spare,period_ns,0.678168
pucch_rx-spare,power_mw,211.065
pucch_rx-spare,setup_slack_ns,0.015442
pucch_rx-spare,synth_cells,211702
pucch_rx-spare,timed_endpoints,203766
pucch_rx-spare,wire_length_um,2.09687e+06
