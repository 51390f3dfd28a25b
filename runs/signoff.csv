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
