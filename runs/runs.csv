run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
probe_bank_place_1,probe_bank,synthesis,,,,,,484.5
probe_bank_place_1,probe_bank,floorplan,187.2,0.0,,,,484.5
probe_bank_place_1,probe_bank,global_place,130.7,0.0,,0.0986,,655.2
probe_bank_place_1,probe_bank,place,129.6,0.0,11.3,,,655.2
probe_batcher_place_1,probe_batcher,synthesis,,,,,,3242.4
probe_batcher_place_1,probe_batcher,floorplan,134.8,0.0,,,,3242.4
probe_batcher_place_1,probe_batcher,global_place,-196.6,-13626.9,,0.0988,,3567.2
probe_batcher_place_1,probe_batcher,place,1.0,0.0,10.9,,,3567.4
probe_batcher_place_2,probe_batcher,floorplan,153.8,0.0,,,,2581.1
probe_batcher_place_2,probe_batcher,global_place,6.6,0.0,,0.0,,2836.0
probe_batcher_place_2,probe_batcher,place,15.7,0.0,10.9,,,2836.0
probe_engine_placement_E,probe_engine,floorplan,72.1,0.0,,,,2660.0
probe_engine_placement_E,probe_engine,place,43.5,0.0,10.6,,,3218.0
probe_engine_placement_E,probe_engine,place_global_route,-18.3,-62.8,10.7,,,3218.0
probe_engine_placement_C,probe_engine,place,-55.2,-55.2,10.6,,,3217.0
probe_engine_placement_C,probe_engine,place_global_route,-289.4,-893.8,10.7,0,,3217.0
probe_bank_route_1,probe_bank,stitch,125.7,0.0,,,,655.3
probe_bank_route_1,probe_bank,cts,56.1,0.0,5.5,,,822.7
probe_bank_route_1,probe_bank,global_route,26.9,0.0,4.2,0,,903.2
probe_bank_route_1,probe_bank,route,41.8,0.0,-10.8,,0,903.2
probe_bank_route_1,probe_bank,signoff,36.9,0.0,-6.2,,0,903.2
probe_batcher_route_1,probe_batcher,stitch,15.2,0.0,,,,2836.1
probe_batcher_route_1,probe_batcher,cts,24.5,0.0,12.9,,,3007.4
probe_batcher_route_1,probe_batcher,global_route,7.4,0.0,10.4,0,,3008.9
probe_batcher_route_1,probe_batcher,route,11.1,0.0,9.5,,0,3008.9
probe_batcher_route_1,probe_batcher,signoff,8.9,0.0,10.4,,0,3008.9
probe_bank_route_2,probe_bank,stitch,125.7,0.0,,,,655.3
probe_bank_route_2,probe_bank,cts,93.0,0.0,10.4,,,776.9
probe_bank_route_2,probe_bank,global_route,88.4,0.0,14.8,0,,845.3
probe_bank_route_2,probe_bank,route,93.7,0.0,8.8,,0,845.3
probe_bank_route_2,probe_bank,signoff,87.2,0.0,14.7,,0,845.3
probe_batcher_route_2,probe_batcher,stitch,15.2,0.0,,,,2836.1
probe_batcher_route_2,probe_batcher,cts,19.3,0.0,14.4,,,2966.3
probe_batcher_route_2,probe_batcher,global_route,11.2,0.0,20.0,0,,3076.9
probe_batcher_route_2,probe_batcher,route,23.8,0.0,17.6,,0,3076.9
probe_batcher_route_2,probe_batcher,signoff,24.8,0.0,17.6,,0,3076.9
probe_engine_route_1,probe_engine,cts,-49.8,-624.4,-30.4,,,3739.4
probe_engine_route_1,probe_engine,global_route,-24.8,-306.8,-16.7,0,,3994.1
probe_engine_route_1,probe_engine,route,,,,,0,3994.1
partitions_route_3,probe_bank,cts,93.0,0.0,10.4,,,776.9
partitions_route_3,probe_bank,global_route,88.4,0.0,14.8,0,,845.3
partitions_route_3,probe_bank,eco,93.7,0.0,8.8,,0,845.3
partitions_route_3,probe_bank,signoff,87.2,0.0,14.7,,0,845.3
partitions_route_3,probe_batcher,cts,19.3,0.0,14.4,,,2966.3
partitions_route_3,probe_batcher,global_route,11.2,0.0,20.0,0,,3077.1
partitions_route_3,probe_batcher,eco,19.2,0.0,18.7,,0,3077.1
partitions_route_3,probe_batcher,signoff,21.0,0.0,17.9,,0,3077.1
probe_engine_route_2,probe_engine,signoff,-78.8,-107.2,-34.2,,0,3994.8
probe_engine_route_3,probe_engine,cts,11.7,0.0,-168.2,,,3634.1
probe_engine_route_3,probe_engine,global_route,-38.9,-765.1,-4.8,0,,3962.9
probe_engine_route_3,probe_engine,route,53.4,0.0,,,0,3962.9
probe_engine_route_3,probe_engine,eco,-57.3,-162.3,1.9,,1,4062.5
probe_engine_route_3,probe_engine,signoff,-57.3,-118.0,5.5,,0,4062.5
probe_engine_route_4,probe_engine,placement,1.5,0.0,11.3,,,3229.3
probe_engine_route_4,probe_engine,cts,10.8,0.0,-25.8,,,3619.6
probe_engine_route_4,probe_engine,global_route,-64.1,-76.6,14.0,0,,3873.3
probe_engine_route_4,probe_engine,route,39.9,0.0,,,0,3873.3
probe_engine_route_4,probe_engine,eco,-45.6,-83.6,-39.7,,172,3873.3
probe_engine_route_4,probe_engine,signoff,-45.6,-100.1,-9.7,,,3873.3
probe_engine_route_5,probe_engine,placement,-74.3,-74.3,11.5,,,3237.4
probe_engine_route_5,probe_engine,cts,10.2,0.0,11.4,,,3610.8
probe_engine_route_5,probe_engine,global_route,-145.8,-181.9,13.5,0,,3829.4
probe_engine_route_5,probe_engine,route,70.5,0.0,,,0,3829.4
probe_engine_route_5,probe_engine,eco,-10.6,-10.6,-0.7,,0,3844.8
probe_engine_route_5,probe_engine,signoff,-22.2,-22.2,-0.7,,0,3844.8
probe_engine_route_6,probe_engine,placement,0.6,0.0,11.6,,,3256.5
probe_engine_route_6,probe_engine,cts,7.7,0.0,12.4,,,3668.3
probe_engine_route_6,probe_engine,global_route,-6.7,-38.1,16.9,0,,3919.6
probe_engine_route_6,probe_engine,route,53.6,0.0,,,0,3919.6
probe_engine_route_6,probe_engine,eco,7.8,0.0,2.2,,0,3961.5
probe_engine_route_6,probe_engine,signoff,2.2,0.0,2.2,,0,3961.5
probe_engine_route_7,probe_engine,placement,11.3,0.0,11.4,,,3381.1
probe_engine_route_7,probe_engine,cts,12.0,0.0,-7.2,,,3764.8
probe_engine_route_7,probe_engine,global_route,7.2,0.0,-22.7,0,,4001.7
probe_engine_route_7,probe_engine,route,70.7,0.0,,,0,4001.7
probe_engine_route_7,probe_engine,eco,21.9,0.0,-13.1,,0,4002.4
probe_engine_route_7,probe_engine,signoff,12.5,0.0,-5.3,,0,4002.4
probe_engine_route_8,probe_engine,eco,16.0,0.0,-7.7,,0,4002.4
probe_engine_route_8,probe_engine,trim,2.3,0.0,0.2,,,4002.4
probe_engine_route_8,probe_engine,signoff,2.3,0.0,0.15,,0,4002.4
release_3,probe_engine,signoff,2.3,0.0,0.15,,0,4002.4
partitions_route_4,probe_bank,placement,129.6,0.0,,,,655.2
partitions_route_4,probe_bank,cts,95.9,0.0,13.9,,,799.6
partitions_route_4,probe_bank,global_route,73.2,0.0,17.5,0,,859.3
partitions_route_4,probe_bank,eco,89.9,0.0,8.8,,0,859.3
partitions_route_4,probe_bank,signoff,92.0,0.0,9.0,,0,859.3
partitions_route_4,probe_batcher,synthesis,,,,,,4530.0
partitions_route_4,probe_batcher,placement,1.7,0.0,,,,5074.6
partitions_route_4,probe_batcher,cts,12.4,0.0,13.2,,,5249.7
partitions_route_4,probe_batcher,global_route,4.1,0.0,16.3,0,,5393.6
partitions_route_4,probe_batcher,eco,-38.8,-6808.1,17.0,,0,5393.6
partitions_route_4,probe_batcher,signoff,-38.8,-6808.1,17.1,,0,5393.6
probe_engine_route_9,probe_engine,placement,32.9,0.0,11.1,,,3512.7
probe_engine_route_9,probe_engine,cts,-18.6,-18.6,9.3,,,3939.8
probe_engine_route_9,probe_engine,global_route,-36.1,-549.5,20.0,0,,4320.3
probe_engine_route_9,probe_engine,eco,-0.3,-0.3,2.2,,0,4326.3
probe_engine_route_9,probe_engine,trim,0.9,0.0,-0.3,,,4326.3
partitions_route_5,probe_bank,placement,61.1,0.0,,,,656.6
partitions_route_5,probe_bank,cts,18.1,0.0,12.9,,,
partitions_route_5,probe_bank,global_route,-0.0,-0.0,13.2,0,,
partitions_route_5,probe_bank,eco,5.5,0.0,4.4,,0,890.0
partitions_route_5,probe_bank,signoff,5.9,0.0,3.4,,0,890.0
partitions_route_5,probe_batcher,placement,3.6,0.0,,,,5060.7
partitions_route_5,probe_batcher,cts,13.3,0.0,9.2,,,5248.5
partitions_route_5,probe_batcher,global_route,18.7,0.0,20.0,0,,5391.3
partitions_route_5,probe_batcher,eco,-2.3,-2.3,15.8,,0,5391.3
partitions_route_5,probe_batcher,trim,16.8,0.0,15.8,,,5391.3
partitions_route_5,probe_batcher,signoff,16.8,0.0,15.8,,0,5391.3
probe_engine_route_10,probe_engine,placement,-12.9,-107.5,11.3,,,3521.1
probe_engine_route_10,probe_engine,cts,11.1,0.0,1.6,,,3881.0
probe_engine_route_10,probe_engine,global_route,0.4,0.0,20.0,0,,4213.9
probe_engine_route_10,probe_engine,routed,-26.4,-307.6,-9.0,,0,4213.9
probe_engine_route_10,probe_engine,eco,19.2,0.0,4.9,,0,4222.8
probe_engine_route_10,probe_engine,trim,19.2,0.0,4.6,,,4222.8
partitions_route_6,probe_bank,placement,61.1,0.0,,,,656.6
partitions_route_6,probe_bank,cts,18.1,0.0,12.9,,,812.7
partitions_route_6,probe_bank,global_route,-0.0,-0.0,13.2,0,,888.8
partitions_route_6,probe_bank,eco,5.5,0.0,4.4,,0,890.0
partitions_route_6,probe_bank,signoff,5.9,0.0,3.4,,0,890.0
partitions_route_6,probe_batcher,placement,3.6,0.0,,,,5060.7
partitions_route_6,probe_batcher,cts,13.3,0.0,9.2,,,5248.5
partitions_route_6,probe_batcher,global_route,18.7,0.0,20.0,0,,5391.3
partitions_route_6,probe_batcher,eco,-2.3,-2.3,15.8,,0,5391.3
partitions_route_6,probe_batcher,trim,16.8,0.0,15.8,,,5391.3
partitions_route_6,probe_batcher,signoff,16.8,0.0,15.8,,0,5391.3
probe_engine_route_11,probe_engine,placement,12.6,0.0,11.4,,,3510.2
probe_engine_route_11,probe_engine,cts,12.4,0.0,-3.9,,,3863.7
probe_engine_route_12,probe_engine,cts,7.1,0.0,-12.4,,,3935.2
probe_engine_route_12,probe_engine,global_route,-30.6,-30.6,18.6,0,,4194.0
probe_engine_route_12,probe_engine,routed,-23.8,-27.5,3.2,,0,4194.0
probe_engine_route_12,probe_engine,eco,24.9,0.0,1.9,,0,4194.9
probe_engine_route_12,probe_engine,trim,24.9,0.0,-4.7,,,4194.9
probe_engine_route_12,probe_engine,signoff,24.3,0.0,4.1,,0,4195.2
probe_engine_route_13,probe_engine,cts,-4.8,-4.8,2.4,,,3945.8
probe_engine_route_13,probe_engine,global_route,-49.8,-68.1,18.4,0,,4205.6
probe_engine_route_13,probe_engine,routed,-26.8,-49.7,4.0,,0,4205.6
probe_engine_route_13,probe_engine,eco,2.0,0.0,7.2,,0,4206.2
probe_engine_route_13,probe_engine,trim,2.0,0.0,-7.6,,,4206.2
probe_engine_route_13,probe_engine,signoff,1.6,0.0,2.9,,0,4206.6
partitions_route_7,probe_batcher,placement,9.7,0.0,,,,5074.7
partitions_route_7,probe_batcher,cts,13.1,0.0,14.3,,,5259.9
partitions_route_7,probe_batcher,global_route,15.7,0.0,19.5,0,,5399.0
partitions_route_7,probe_batcher,eco,3.3,0.0,13.4,,0,5399.0
partitions_route_7,probe_batcher,trim,3.3,0.0,13.4,,,5399.0
partitions_route_7,probe_batcher,signoff,3.3,0.0,13.4,,0,5399.0
probe_engine_route_14,probe_engine,cts,12.2,0.0,2.4,,,3895.9
probe_engine_route_14,probe_engine,global_route,5.7,0.0,18.7,0,,4204.7
probe_engine_route_14,probe_engine,routed,-47.4,-67.6,2.6,,0,4204.7
probe_engine_route_14,probe_engine,eco,-31.5,-31.5,-11.9,,0,4205.9
probe_engine_route_15,probe_engine,cts,13.5,0.0,5.4,,,3888.7
probe_engine_route_15,probe_engine,global_route,-4.3,-4.3,18.5,0,,4193.6
probe_engine_route_15,probe_engine,routed,-45.5,-88.8,-8.1,,0,4193.6
probe_engine_route_15,probe_engine,eco,4.3,0.0,5.1,,0,4202.5
probe_engine_route_15,probe_engine,signoff,4.3,0.0,5.0,,0,4202.5
probe_engine_route_16,probe_engine,placement,0.4,0.0,11.4,,,3509.5
probe_engine_route_16,probe_engine,cts,14.5,0.0,2.7,,,3899.6
probe_engine_route_16,probe_engine,global_route,-44.1,-48.1,18.0,0,,4202.3
probe_engine_route_16,probe_engine,routed,-40.1,-87.1,6.1,,0,4202.3
probe_engine_route_16,probe_engine,eco,,,,,180,
probe_engine_route_16,probe_engine,trim,10.2,0.0,6.6,,,4202.3
probe_engine_route_16,probe_engine,eco_third_pass,15.3,0.0,0.6,,0,
release_5,probe_bank,signoff,6.1,0.0,3.9,,0,890.0
release_5,probe_batcher,trim,-4.0,,13.4,,,
release_5,probe_batcher,signoff,-4.0,-5.9,13.4,,0,5398.9
release_5,probe_engine,placement,14.1,0.0,11.1,,,3510.7
release_5,probe_engine,cts,13.6,0.0,8.7,,,3891.3
release_5,probe_engine,global_route,-76.3,-76.3,18.2,0,,4194.3
release_5,probe_engine,routed,-15.5,-20.9,1.3,,0,4194.3
release_5,probe_engine,eco,17.5,0.0,6.9,,0,
probe_engine_route_17,probe_batcher,trim,15.1,0.0,13.4,,,
probe_engine_route_17,probe_batcher,signoff,15.1,0.0,13.4,,0,
probe_engine_route_17,probe_engine,global_route,-76.3,-76.3,18.2,0,,4197.6
probe_engine_route_17,probe_engine,routed,-19.0,-22.5,0.4,,0,4197.6
probe_engine_route_17,probe_engine,eco,21.8,0.0,6.6,,0,
probe_engine_route_17,probe_engine,trim,20.2,0.0,4.7,,,
probe_engine_route_17,probe_engine,signoff,20.2,0.0,4.7,,0,4198.5
release_6,probe_bank,eco,5.7,0.0,4.4,,0,890.0
release_6,probe_bank,signoff,6.1,0.0,3.9,,0,890.0
release_6,probe_batcher,global_route,15.5,0.0,19.5,0,,5435.8
release_6,probe_batcher,routed,-6.1,-10.2,13.5,,0,5435.8
release_6,probe_batcher,trim,5.4,0.0,13.5,,,
release_6,probe_batcher,signoff,5.4,0.0,13.5,,0,5435.8
release_6,probe_engine,placement,-2.6,-2.6,11.4,,,3519.9
release_6,probe_engine,cts,18.7,0.0,5.2,,,3865.1
release_6,probe_engine,global_route,-115.3,-899.3,18.1,0,,4170.0
release_6,probe_engine,routed,-33.7,-396.6,-6.3,,0,4170.0
release_6,probe_engine,eco,15.6,0.0,-2.7,,0,4178.6
release_6,probe_engine,trim,13.6,0.0,-2.7,,,
