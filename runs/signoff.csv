name,figure,value
bodensee_acq-base,bench_cycles,216959
bodensee_acq-base,bench_lanes,5
bodensee_acq-base,bench_sweep_cycles,17019
bodensee_acq-base,cell_area_um2,338243
bodensee_acq-base,core_area_um2,4.61006e+06
bodensee_acq-base,die_area_um2,4.70251e+06
bodensee_acq-base,excepted_endpoints,1940
bodensee_acq-base,exceptions,10
bodensee_acq-base,hold_slack_ns,0.080296
bodensee_acq-base,max_delays_ns,11.111
bodensee_acq-base,period_ns,11.111
bodensee_acq-base,power_mw,105.621
bodensee_acq-base,setup_slack_ns,0.985072
bodensee_acq-base,sweep_cycles_at_4_lanes,21273.8
bodensee_acq-base,synth_cells,27803
bodensee_acq-base,timed_endpoints,23642
bodensee_acq-base,wire_length_um,2.36319e+06
bodensee_acq-eco,bench_cycles,216959
bodensee_acq-eco,bench_lanes,5
bodensee_acq-eco,bench_sweep_cycles,17019
bodensee_acq-eco,cell_area_um2,356924
bodensee_acq-eco,changed_cells_pct,9.62474
bodensee_acq-eco,core_area_um2,4.61006e+06
bodensee_acq-eco,die_area_um2,4.70251e+06
bodensee_acq-eco,excepted_endpoints,1940
bodensee_acq-eco,exceptions,10
bodensee_acq-eco,hold_slack_ns,0.072076
bodensee_acq-eco,max_delays_ns,11.111
bodensee_acq-eco,moved_cells,2409
bodensee_acq-eco,period_ns,11.111
bodensee_acq-eco,power_mw,108.836
bodensee_acq-eco,setup_slack_ns,0.617376
bodensee_acq-eco,sweep_cycles_at_4_lanes,21273.8
bodensee_acq-eco,synth_cells,27803
bodensee_acq-eco,timed_endpoints,23642
bodensee_acq-eco,wire_length_um,2.37599e+06
bodensee_acq4-base,bench_cycles,248244
bodensee_acq4-base,bench_lanes,4
bodensee_acq4-base,bench_sweep_cycles,19626
bodensee_acq4-base,cell_area_um2,288071
bodensee_acq4-base,core_area_um2,4.08356e+06
bodensee_acq4-base,die_area_um2,4.17059e+06
bodensee_acq4-base,excepted_endpoints,1796
bodensee_acq4-base,exceptions,10
bodensee_acq4-base,hold_slack_ns,0.094223
bodensee_acq4-base,max_delays_ns,11.111
bodensee_acq4-base,period_ns,11.111
bodensee_acq4-base,power_mw,92.161
bodensee_acq4-base,setup_slack_ns,0.773053
bodensee_acq4-base,sweep_cycles_at_4_lanes,19626
bodensee_acq4-base,synth_cells,23389
bodensee_acq4-base,timed_endpoints,21111
bodensee_acq4-base,wire_length_um,1.9824e+06
bodensee_acq4-eco,bench_cycles,248244
bodensee_acq4-eco,bench_lanes,4
bodensee_acq4-eco,bench_sweep_cycles,19626
bodensee_acq4-eco,cell_area_um2,303462
bodensee_acq4-eco,changed_cells_pct,9.57948
bodensee_acq4-eco,core_area_um2,4.08356e+06
bodensee_acq4-eco,die_area_um2,4.17059e+06
bodensee_acq4-eco,excepted_endpoints,1796
bodensee_acq4-eco,exceptions,10
bodensee_acq4-eco,hold_slack_ns,0.104835
bodensee_acq4-eco,max_delays_ns,11.111
bodensee_acq4-eco,moved_cells,1967
bodensee_acq4-eco,period_ns,11.111
bodensee_acq4-eco,power_mw,94.9584
bodensee_acq4-eco,setup_slack_ns,0.641122
bodensee_acq4-eco,sweep_cycles_at_4_lanes,19626
bodensee_acq4-eco,synth_cells,23389
bodensee_acq4-eco,timed_endpoints,21111
bodensee_acq4-eco,wire_length_um,1.99279e+06
