name,figure,value
trb,bench_carrier_msps_min,63.094
trb,cell_area_um2,9300.04
trb,core_area_um2,21067.1
trb,die_area_um2,22376.7
trb,excepted_endpoints,4912
trb,exceptions,22
trb,hold_slack_ns,0.00458
trb,max_delays_ns,0.94
trb,period_ns,0.94117
trb,power_mw,90.2198
trb,setup_slack_ns,0.017586
trb,synth_cells,59049
trb,timed_endpoints,52008
trb,wire_length_um,495836
trb_eco1,bench_carrier_msps_min,63.094
trb_eco1,cell_area_um2,9869.7
trb_eco1,core_area_um2,21067.1
trb_eco1,die_area_um2,22376.7
trb_eco1,excepted_endpoints,4984
trb_eco1,exceptions,22
trb_eco1,hold_slack_ns,0.002085
trb_eco1,max_delays_ns,0.94
trb_eco1,period_ns,0.94117
trb_eco1,power_mw,93.461
trb_eco1,setup_slack_ns,0.01788
trb_eco1,synth_cells,59295
trb_eco1,timed_endpoints,51972
trb_eco1,wire_length_um,506772
trb_recovery,bench_carrier_msps_min,63.094
trb_recovery,cell_area_um2,9381.49
trb_recovery,core_area_um2,21067.1
trb_recovery,die_area_um2,22376.7
trb_recovery,excepted_endpoints,4984
trb_recovery,exceptions,22
trb_recovery,hold_slack_ns,0.005061
trb_recovery,max_delays_ns,0.94
trb_recovery,period_ns,0.94117
trb_recovery,power_mw,91.0081
trb_recovery,setup_slack_ns,0.019832
trb_recovery,synth_cells,59295
trb_recovery,timed_endpoints,51972
trb_recovery,wire_length_um,505874
