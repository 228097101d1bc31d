name,figure,value
bergamot_psw,bench_records_per_lane_cycle,1.0003
bergamot_psw,cell_area_um2,12716.6
bergamot_psw,core_area_um2,51435.8
bergamot_psw,die_area_um2,52447.4
bergamot_psw,excepted_endpoints,202
bergamot_psw,exceptions,12
bergamot_psw,hold_slack_ns,0.004478
bergamot_psw,max_delays_ns,2.539
bergamot_psw,period_ns,1.111
bergamot_psw,power_mw,79.9341
bergamot_psw,setup_slack_ns,0.024025
bergamot_psw,synth_cells,87377
bergamot_psw,timed_endpoints,62374
bergamot_psw,wire_length_um,623724
