name,figure,value
menkib_rpf,bench_dense_fill_absent_per_kcycle,0
menkib_rpf,bench_dense_fill_refused_per_kcycle,0
menkib_rpf,bench_dense_inst_stall_per_kcycle,5
menkib_rpf,bench_dense_lines_per_kcycle,1000
menkib_rpf,bench_dense_miss_refused_per_kcycle,0
menkib_rpf,bench_fill_lines_per_kcycle,1000
menkib_rpf,bench_installs_per_kcycle,3976
menkib_rpf,bench_mix2_lines_per_kcycle,996
menkib_rpf,bench_mix3_lines_per_kcycle,987
menkib_rpf,bench_pattern_5111_lines_per_kcycle,1000
menkib_rpf,bench_pattern_8000_lines_per_kcycle,1000
menkib_rpf,bench_records_per_kcycle,4000
menkib_rpf,cell_area_um2,8978.36
menkib_rpf,core_area_um2,35668.5
menkib_rpf,die_area_um2,37366.3
menkib_rpf,excepted_endpoints,0
menkib_rpf,exceptions,2
menkib_rpf,hold_slack_ns,0.013979
menkib_rpf,period_ns,1.111
menkib_rpf,power_mw,98.8962
menkib_rpf,setup_slack_ns,0.057502
menkib_rpf,synth_cells,39207
menkib_rpf,timed_endpoints,44300
menkib_rpf,wire_length_um,692262
menkib_rpf_1ghz,bench_dense_fill_absent_per_kcycle,0
menkib_rpf_1ghz,bench_dense_fill_refused_per_kcycle,0
menkib_rpf_1ghz,bench_dense_inst_stall_per_kcycle,5
menkib_rpf_1ghz,bench_dense_lines_per_kcycle,1000
menkib_rpf_1ghz,bench_dense_miss_refused_per_kcycle,0
menkib_rpf_1ghz,bench_fill_lines_per_kcycle,1000
menkib_rpf_1ghz,bench_installs_per_kcycle,3976
menkib_rpf_1ghz,bench_mix2_lines_per_kcycle,996
menkib_rpf_1ghz,bench_mix3_lines_per_kcycle,987
menkib_rpf_1ghz,bench_pattern_5111_lines_per_kcycle,1000
menkib_rpf_1ghz,bench_pattern_8000_lines_per_kcycle,1000
menkib_rpf_1ghz,bench_records_per_kcycle,4000
menkib_rpf_1ghz,cell_area_um2,9201.69
menkib_rpf_1ghz,core_area_um2,35668.5
menkib_rpf_1ghz,die_area_um2,37366.3
menkib_rpf_1ghz,excepted_endpoints,0
menkib_rpf_1ghz,exceptions,2
menkib_rpf_1ghz,hold_slack_ns,0.00708
menkib_rpf_1ghz,period_ns,1
menkib_rpf_1ghz,power_mw,109.355
menkib_rpf_1ghz,setup_slack_ns,0.041239
menkib_rpf_1ghz,synth_cells,39753
menkib_rpf_1ghz,timed_endpoints,44304
menkib_rpf_1ghz,wire_length_um,721647
menkib_rpf_compact,bench_dense_fill_absent_per_kcycle,0
menkib_rpf_compact,bench_dense_fill_refused_per_kcycle,0
menkib_rpf_compact,bench_dense_inst_stall_per_kcycle,5
menkib_rpf_compact,bench_dense_lines_per_kcycle,1000
menkib_rpf_compact,bench_dense_miss_refused_per_kcycle,0
menkib_rpf_compact,bench_fill_lines_per_kcycle,1000
menkib_rpf_compact,bench_installs_per_kcycle,3976
menkib_rpf_compact,bench_mix2_lines_per_kcycle,996
menkib_rpf_compact,bench_mix3_lines_per_kcycle,987
menkib_rpf_compact,bench_pattern_5111_lines_per_kcycle,1000
menkib_rpf_compact,bench_pattern_8000_lines_per_kcycle,1000
menkib_rpf_compact,bench_records_per_kcycle,4000
menkib_rpf_compact,cell_area_um2,9059.41
menkib_rpf_compact,core_area_um2,30814.8
menkib_rpf_compact,die_area_um2,32394.3
menkib_rpf_compact,excepted_endpoints,0
menkib_rpf_compact,exceptions,2
menkib_rpf_compact,hold_slack_ns,0.008012
menkib_rpf_compact,period_ns,1.111
menkib_rpf_compact,power_mw,98.8721
menkib_rpf_compact,setup_slack_ns,0.050939
menkib_rpf_compact,synth_cells,39207
menkib_rpf_compact,timed_endpoints,44300
menkib_rpf_compact,wire_length_um,662978
menkib_rpf_eco_all,bench_dense_fill_absent_per_kcycle,0
menkib_rpf_eco_all,bench_dense_fill_refused_per_kcycle,0
menkib_rpf_eco_all,bench_dense_inst_stall_per_kcycle,5
menkib_rpf_eco_all,bench_dense_lines_per_kcycle,1000
menkib_rpf_eco_all,bench_dense_miss_refused_per_kcycle,0
menkib_rpf_eco_all,bench_fill_lines_per_kcycle,1000
menkib_rpf_eco_all,bench_installs_per_kcycle,3976
menkib_rpf_eco_all,bench_mix2_lines_per_kcycle,996
menkib_rpf_eco_all,bench_mix3_lines_per_kcycle,987
menkib_rpf_eco_all,bench_pattern_5111_lines_per_kcycle,1000
menkib_rpf_eco_all,bench_pattern_8000_lines_per_kcycle,1000
menkib_rpf_eco_all,bench_records_per_kcycle,4000
menkib_rpf_eco_all,cell_area_um2,8819.86
menkib_rpf_eco_all,core_area_um2,35668.5
menkib_rpf_eco_all,die_area_um2,37366.3
menkib_rpf_eco_all,excepted_endpoints,0
menkib_rpf_eco_all,exceptions,2
menkib_rpf_eco_all,hold_slack_ns,0.01459
menkib_rpf_eco_all,period_ns,1.111
menkib_rpf_eco_all,power_mw,98.6785
menkib_rpf_eco_all,setup_slack_ns,0.047894
menkib_rpf_eco_all,synth_cells,39421
menkib_rpf_eco_all,timed_endpoints,44298
menkib_rpf_eco_all,wire_length_um,652958
