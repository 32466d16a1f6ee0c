name,figure,value
hrp_demod,bench_payload_symbol_cycles,12.02
hrp_demod,cell_area_um2,1.23879e+06
hrp_demod,core_area_um2,2.61455e+06
hrp_demod,die_area_um2,2.68488e+06
hrp_demod,excepted_endpoints,798
hrp_demod,exceptions,9
hrp_demod,hold_slack_ns,0.034269
hrp_demod,max_delays_ns,8
hrp_demod,period_ns,8.333
hrp_demod,power_mw,57.0153
hrp_demod,setup_slack_ns,0.158493
hrp_demod,synth_cells,45781
hrp_demod,timed_endpoints,66345
hrp_demod,wire_length_um,3.58434e+06
hrp_demod_eco1,bench_payload_symbol_cycles,12.02
hrp_demod_eco1,cell_area_um2,1.27801e+06
hrp_demod_eco1,core_area_um2,2.61455e+06
hrp_demod_eco1,die_area_um2,2.68488e+06
hrp_demod_eco1,excepted_endpoints,798
hrp_demod_eco1,exceptions,9
hrp_demod_eco1,hold_slack_ns,0.087751
hrp_demod_eco1,max_delays_ns,8
hrp_demod_eco1,period_ns,8.333
hrp_demod_eco1,power_mw,57.9218
hrp_demod_eco1,setup_slack_ns,0.103152
hrp_demod_eco1,synth_cells,51631
hrp_demod_eco1,timed_endpoints,65779
hrp_demod_eco1,wire_length_um,4.00508e+06
