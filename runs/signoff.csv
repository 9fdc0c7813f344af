name,figure,value
feo_lane,bench_element_cycles,775
feo_lane,cell_area_um2,3488.98
feo_lane,core_area_um2,11196.1
feo_lane,die_area_um2,11196.1
feo_lane,excepted_endpoints,0
feo_lane,exceptions,4
feo_lane,hold_slack_ns,0.006357
feo_lane,period_ns,1.111
feo_lane,power_mw,48.6594
feo_lane,setup_slack_ns,0.002286
feo_lane,synth_cells,17951
feo_lane,timed_endpoints,20110
feo_lane,wire_length_um,136842
kauai_feo,bench_element_cycles,775
kauai_feo,cell_area_um2,3605.31
kauai_feo,core_area_um2,17293.2
kauai_feo,die_area_um2,111490
kauai_feo,excepted_endpoints,604
kauai_feo,exceptions,18
kauai_feo,hold_slack_ns,0.009219
kauai_feo,max_delays_ns,3.611
kauai_feo,period_ns,1.111
kauai_feo,power_mw,393.633
kauai_feo,setup_slack_ns,0.096555
kauai_feo,synth_cells,16198
kauai_feo,timed_endpoints,22675
kauai_feo,wire_length_um,435184
