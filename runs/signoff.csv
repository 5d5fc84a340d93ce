name,figure,value
moonrise_me,bench_mb_cycles,1683
moonrise_me,cell_area_um2,11208.5
moonrise_me,core_area_um2,28829.9
moonrise_me,die_area_um2,30345.8
moonrise_me,excepted_endpoints,844
moonrise_me,exceptions,18
moonrise_me,hold_slack_ns,-0.127525
moonrise_me,max_delays_ns,1
moonrise_me,period_ns,1
moonrise_me,power_mw,190.739
moonrise_me,setup_slack_ns,0.059571
moonrise_me,synth_cells,61609
moonrise_me,timed_endpoints,60414
moonrise_me,wire_length_um,422913
