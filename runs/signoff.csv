name,figure,value
crdsa_sic,bench_cancel_cycles,305
crdsa_sic,bench_cycles,43533
crdsa_sic,bench_job_done_cycles,1011
crdsa_sic,bench_load_end_ns,406768
crdsa_sic,bench_load_start_ns,80574.8
crdsa_sic,bench_mbist_cycles,10253
crdsa_sic,bench_restart_every_16_job_done_cycles,1013
crdsa_sic,bench_restart_every_1_job_done_cycles,1013
crdsa_sic,cell_area_um2,398729
crdsa_sic,core_area_um2,1.42353e+07
crdsa_sic,die_area_um2,1.43008e+07
crdsa_sic,excepted_endpoints,11614
crdsa_sic,exceptions,14
crdsa_sic,hold_slack_ns,0.08627
crdsa_sic,max_delays_ns,9.52
crdsa_sic,period_ns,9.52
crdsa_sic,power_mw,152.471
crdsa_sic,setup_slack_ns,0.364664
crdsa_sic,synth_cells,18213
crdsa_sic,timed_endpoints,36463
crdsa_sic,wire_length_um,2.43835e+06
sic_carrier,bench_cancel_cycles,305
sic_carrier,bench_cycles,43533
sic_carrier,bench_job_done_cycles,1011
sic_carrier,bench_load_end_ns,406768
sic_carrier,bench_load_start_ns,80574.8
sic_carrier,bench_mbist_cycles,10253
sic_carrier,bench_restart_every_16_job_done_cycles,1013
sic_carrier,bench_restart_every_1_job_done_cycles,1013
sic_carrier,cell_area_um2,560033
sic_carrier,core_area_um2,2.17471e+06
sic_carrier,die_area_um2,2.19993e+06
sic_carrier,excepted_endpoints,16220
sic_carrier,exceptions,5
sic_carrier,hold_slack_ns,0.078876
sic_carrier,max_delays_ns,9.52
sic_carrier,period_ns,9.52
sic_carrier,power_mw,28.9283
sic_carrier,setup_slack_ns,0.0961
sic_carrier,synth_cells,33462
sic_carrier,timed_endpoints,51559
sic_carrier,wire_length_um,1.91466e+06
