name,figure,value
courser_chip,bench_bist_cycles,28280
courser_chip,bench_sample_rate_ksps,130
courser_chip,cell_area_um2,1.20353e+06
courser_chip,core_area_um2,3.39184e+06
courser_chip,die_area_um2,6.944e+06
courser_chip,excepted_endpoints,65247
courser_chip,exceptions,18
courser_chip,hold_slack_ns,0.058399
courser_chip,max_delays_ns,48.474
courser_chip,multicycles,1
courser_chip,period_ns,8.474
courser_chip,power_mw,66.2804
courser_chip,setup_slack_ns,0.096568
courser_chip,synth_cells,61706
courser_chip,timed_endpoints,84101
courser_chip,wire_length_um,3.62836e+06
courser_chip_eco,bench_bist_cycles,28280
courser_chip_eco,bench_sample_rate_ksps,130
courser_chip_eco,cell_area_um2,1.20353e+06
courser_chip_eco,core_area_um2,3.39184e+06
courser_chip_eco,die_area_um2,6.944e+06
courser_chip_eco,excepted_endpoints,65237
courser_chip_eco,exceptions,18
courser_chip_eco,hold_slack_ns,0.058393
courser_chip_eco,max_delays_ns,48.474
courser_chip_eco,multicycles,1
courser_chip_eco,period_ns,8.474
courser_chip_eco,power_mw,66.2853
courser_chip_eco,setup_slack_ns,0.098158
courser_chip_eco,synth_cells,61743
courser_chip_eco,timed_endpoints,84099
courser_chip_eco,wire_length_um,3.63768e+06
