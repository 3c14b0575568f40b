name,figure,value
bodensee_acq-base,bench_cycles,218802
bodensee_acq-base,bench_lanes,5
bodensee_acq-base,bench_sweep_cycles,17019
bodensee_acq-base,cell_area_um2,348470
bodensee_acq-base,core_area_um2,4.61006e+06
bodensee_acq-base,die_area_um2,4.70251e+06
bodensee_acq-base,excepted_endpoints,1944
bodensee_acq-base,exceptions,10
bodensee_acq-base,hold_slack_ns,0.097485
bodensee_acq-base,max_delays_ns,11.111
bodensee_acq-base,period_ns,11.111
bodensee_acq-base,power_mw,107.005
bodensee_acq-base,setup_slack_ns,0.707404
bodensee_acq-base,sweep_cycles_at_4_lanes,21273.8
bodensee_acq-base,synth_cells,28549
bodensee_acq-base,timed_endpoints,23766
bodensee_acq-base,wire_length_um,2.4255e+06
bodensee_acq-eco,bench_cycles,218802
bodensee_acq-eco,bench_lanes,5
bodensee_acq-eco,bench_sweep_cycles,17019
bodensee_acq-eco,cell_area_um2,348470
bodensee_acq-eco,changed_cells_pct,0
bodensee_acq-eco,core_area_um2,4.61006e+06
bodensee_acq-eco,die_area_um2,4.70251e+06
bodensee_acq-eco,excepted_endpoints,1944
bodensee_acq-eco,exceptions,10
bodensee_acq-eco,hold_slack_ns,0.098039
bodensee_acq-eco,max_delays_ns,11.111
bodensee_acq-eco,moved_cells,0
bodensee_acq-eco,period_ns,11.111
bodensee_acq-eco,power_mw,108.701
bodensee_acq-eco,setup_slack_ns,0.685937
bodensee_acq-eco,sweep_cycles_at_4_lanes,21273.8
bodensee_acq-eco,synth_cells,28549
bodensee_acq-eco,timed_endpoints,23766
bodensee_acq-eco,wire_length_um,2.4255e+06
bodensee_acq-revb,bench_cycles,216959
bodensee_acq-revb,bench_lanes,5
bodensee_acq-revb,bench_sweep_cycles,17019
bodensee_acq-revb,cell_area_um2,363424
bodensee_acq-revb,core_area_um2,4.61006e+06
bodensee_acq-revb,die_area_um2,4.70251e+06
bodensee_acq-revb,excepted_endpoints,1948
bodensee_acq-revb,exceptions,10
bodensee_acq-revb,hold_slack_ns,0.094373
bodensee_acq-revb,max_delays_ns,11.111
bodensee_acq-revb,period_ns,11.111
bodensee_acq-revb,power_mw,109.593
bodensee_acq-revb,revb_cells_added,0
bodensee_acq-revb,revb_cells_moved,0
bodensee_acq-revb,revb_cells_removed,0
bodensee_acq-revb,revb_cells_resized,0
bodensee_acq-revb,revb_nets_rerouted,62
bodensee_acq-revb,setup_slack_ns,0.614524
bodensee_acq-revb,sweep_cycles_at_4_lanes,21273.8
bodensee_acq-revb,synth_cells,27900
bodensee_acq-revb,timed_endpoints,23748
bodensee_acq-revb,wire_length_um,2.38847e+06
bodensee_acq4-base,bench_cycles,250087
bodensee_acq4-base,bench_lanes,4
bodensee_acq4-base,bench_sweep_cycles,19626
bodensee_acq4-base,cell_area_um2,298658
bodensee_acq4-base,core_area_um2,4.08356e+06
bodensee_acq4-base,die_area_um2,4.17059e+06
bodensee_acq4-base,excepted_endpoints,1804
bodensee_acq4-base,exceptions,10
bodensee_acq4-base,hold_slack_ns,0.097336
bodensee_acq4-base,max_delays_ns,11.111
bodensee_acq4-base,period_ns,11.111
bodensee_acq4-base,power_mw,93.1434
bodensee_acq4-base,setup_slack_ns,0.704913
bodensee_acq4-base,sweep_cycles_at_4_lanes,19626
bodensee_acq4-base,synth_cells,23883
bodensee_acq4-base,timed_endpoints,21225
bodensee_acq4-base,wire_length_um,2.02215e+06
bodensee_acq4-eco,bench_cycles,250087
bodensee_acq4-eco,bench_lanes,4
bodensee_acq4-eco,bench_sweep_cycles,19626
bodensee_acq4-eco,cell_area_um2,298674
bodensee_acq4-eco,changed_cells_pct,0.0134066
bodensee_acq4-eco,core_area_um2,4.08356e+06
bodensee_acq4-eco,die_area_um2,4.17059e+06
bodensee_acq4-eco,excepted_endpoints,1804
bodensee_acq4-eco,exceptions,10
bodensee_acq4-eco,hold_slack_ns,0.090572
bodensee_acq4-eco,max_delays_ns,11.111
bodensee_acq4-eco,moved_cells,0
bodensee_acq4-eco,period_ns,11.111
bodensee_acq4-eco,power_mw,94.5856
bodensee_acq4-eco,setup_slack_ns,0.700034
bodensee_acq4-eco,sweep_cycles_at_4_lanes,19626
bodensee_acq4-eco,synth_cells,23883
bodensee_acq4-eco,timed_endpoints,21225
bodensee_acq4-eco,wire_length_um,2.02215e+06
bodensee_acq4-revb,bench_cycles,248244
bodensee_acq4-revb,bench_lanes,4
bodensee_acq4-revb,bench_sweep_cycles,19626
bodensee_acq4-revb,cell_area_um2,310014
bodensee_acq4-revb,core_area_um2,4.08356e+06
bodensee_acq4-revb,die_area_um2,4.17059e+06
bodensee_acq4-revb,excepted_endpoints,1820
bodensee_acq4-revb,exceptions,10
bodensee_acq4-revb,hold_slack_ns,0.096607
bodensee_acq4-revb,max_delays_ns,11.111
bodensee_acq4-revb,period_ns,11.111
bodensee_acq4-revb,power_mw,95.6377
bodensee_acq4-revb,revb_cells_added,0
bodensee_acq4-revb,revb_cells_moved,0
bodensee_acq4-revb,revb_cells_removed,0
bodensee_acq4-revb,revb_cells_resized,0
bodensee_acq4-revb,revb_nets_rerouted,61
bodensee_acq4-revb,setup_slack_ns,0.666511
bodensee_acq4-revb,sweep_cycles_at_4_lanes,19626
bodensee_acq4-revb,synth_cells,23438
bodensee_acq4-revb,timed_endpoints,21213
bodensee_acq4-revb,wire_length_um,2.01043e+06
