name,figure,value
bodensee_acq-base,bench_cycles,215626
bodensee_acq-base,bench_lanes,5
bodensee_acq-base,bench_sweep_cycles,17019
bodensee_acq-base,cell_area_um2,346746
bodensee_acq-base,core_area_um2,4.61006e+06
bodensee_acq-base,die_area_um2,4.70251e+06
bodensee_acq-base,excepted_endpoints,1934
bodensee_acq-base,exceptions,10
bodensee_acq-base,hold_slack_ns,0.115161
bodensee_acq-base,max_delays_ns,12.5
bodensee_acq-base,period_ns,12.5
bodensee_acq-base,power_mw,101.073
bodensee_acq-base,setup_slack_ns,0.868724
bodensee_acq-base,sweep_cycles_at_4_lanes,21273.8
bodensee_acq-base,synth_cells,26950
bodensee_acq-base,timed_endpoints,23639
bodensee_acq-base,wire_length_um,2.39112e+06
bodensee_acq-eco,bench_cycles,215626
bodensee_acq-eco,bench_lanes,5
bodensee_acq-eco,bench_sweep_cycles,17019
bodensee_acq-eco,cell_area_um2,361702
bodensee_acq-eco,changed_cells_pct,7.71063
bodensee_acq-eco,core_area_um2,4.61006e+06
bodensee_acq-eco,die_area_um2,4.70251e+06
bodensee_acq-eco,excepted_endpoints,1934
bodensee_acq-eco,exceptions,10
bodensee_acq-eco,hold_slack_ns,0.119068
bodensee_acq-eco,max_delays_ns,12.5
bodensee_acq-eco,moved_cells,1904
bodensee_acq-eco,period_ns,12.5
bodensee_acq-eco,power_mw,103.672
bodensee_acq-eco,setup_slack_ns,0.781091
bodensee_acq-eco,sweep_cycles_at_4_lanes,21273.8
bodensee_acq-eco,synth_cells,26950
bodensee_acq-eco,timed_endpoints,23639
bodensee_acq-eco,wire_length_um,2.40406e+06
