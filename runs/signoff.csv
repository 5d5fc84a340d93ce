name,figure,value
moonrise_me,bench_mb_cycles,1683
moonrise_me,cell_area_um2,11456.1
moonrise_me,core_area_um2,28829.9
moonrise_me,die_area_um2,30345.8
moonrise_me,excepted_endpoints,2228
moonrise_me,exceptions,20
moonrise_me,hold_slack_ns,0.008812
moonrise_me,max_delays_ns,1
moonrise_me,period_ns,1
moonrise_me,power_mw,191.697
moonrise_me,setup_slack_ns,0.02439
moonrise_me,synth_cells,63043
moonrise_me,timed_endpoints,62146
moonrise_me,wire_length_um,422378
moonrise_me_eco,bench_mb_cycles,1683
moonrise_me_eco,cell_area_um2,11545.1
moonrise_me_eco,core_area_um2,28829.9
moonrise_me_eco,die_area_um2,30345.8
moonrise_me_eco,eco_cells,266
moonrise_me_eco,excepted_endpoints,2324
moonrise_me_eco,exceptions,20
moonrise_me_eco,hold_slack_ns,0.007669
moonrise_me_eco,max_delays_ns,1
moonrise_me_eco,period_ns,1
moonrise_me_eco,power_mw,191.893
moonrise_me_eco,setup_slack_ns,0.024981
moonrise_me_eco,synth_cells,64946
moonrise_me_eco,timed_endpoints,62638
moonrise_me_eco,wire_length_um,428296
moonrise_me_tiebreak,bench_mb_cycles,1683
moonrise_me_tiebreak,cell_area_um2,11501.8
moonrise_me_tiebreak,core_area_um2,28829.9
moonrise_me_tiebreak,die_area_um2,30345.8
moonrise_me_tiebreak,eco_cells,266
moonrise_me_tiebreak,excepted_endpoints,2228
moonrise_me_tiebreak,exceptions,20
moonrise_me_tiebreak,hold_slack_ns,0.00764
moonrise_me_tiebreak,max_delays_ns,1
moonrise_me_tiebreak,period_ns,1
moonrise_me_tiebreak,power_mw,191.859
moonrise_me_tiebreak,setup_slack_ns,0.024831
moonrise_me_tiebreak,synth_cells,63459
moonrise_me_tiebreak,timed_endpoints,62370
moonrise_me_tiebreak,wire_length_um,424849
