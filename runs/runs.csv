run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
rpu_tile-place-0,rpu_tile,place,-0.106,-5.423,,,,5174,46a4b0e
rpu_tile-place-272,rpu_tile,place,0.030,0.000,0.011,,,5077,b7019f4
rpu_tile-place-1,rpu_tile,place,-0.008,-0.008,0.011,,,5076,face8bf
rpu_tile-cts-1,rpu_tile,cts,0.006,0.000,0.029,,,5334,da2524f
rpu_tile-place-2,rpu_tile,place,0.001,0.000,,,,4837,e6dd4ad
rpu-place-1,rpu,place,-0.925,-1656.527,,,,18032,fb3669a
rpu-place-2,rpu,place,-0.511,-822.316,,,,19131,ddf2547
rpu-place-3,rpu,place,-0.429,-832.748,,,,,cca7f48
rpu_tile-route-1,rpu_tile,route,0.000,0.000,0.000,0,0,5192,b9c5357
rpu-place-4,rpu,place,-0.635,-419.836,,,,,working tree
rpu-place-5,rpu,place,-0.294,-260.614,,,,21480,405dbf5
rpu_tile-route-2,rpu_tile,finish,-0.009,-0.084,0.000,0,0,5197,079839a
rpu-route-1,rpu,cts,-0.434,,-0.833,,,,405dbf5
rpu-place-6,rpu,place,-0.274,-40.806,,,,21383,1cdcf7a
rpu_tile-route-3,rpu_tile,finish,-0.012,-0.317,0.000,0,0,5189,ca219c3
rpu-place-7,rpu,place,-0.119,-3.312,,,,,cc3af68
rpu-place-8,rpu,place,-0.069,-1.236,,,,,3f236e1
rpu-place-9,rpu,place,-0.050,-0.573,,,,21416,e4dc171
rpu-route-3,rpu,groute stopped,,,,over 20000 gcells at iteration 5,,,ba8a5f4
rpu-cts-4,rpu,cts,-1.133,-95.946,-0.202,,,,16ada33
rpu-route-5,rpu,groute,,,,72619 tracks after 5 iterations (stopped by GRT-0116),,,2808ad2
rpu_tile-route-5,rpu_tile,finish,0.013,0.000,0.005,0,0,5177,0415a08
rpu-place-10,rpu,place,-0.077,-0.877,,,,21436,49cdf01
rpu-cts-5,rpu,cts_repair,-0.346,-43.045,-0.267,,,,14e2433
rpu-route-6,rpu,finish,-0.433,-185.3,-0.569,61070 tracks after 3 iterations,132999,,14e2433
rpu-place-11,rpu,place,-0.065,-2.95,,7746 tracks after 3 iterations,,21306,9325009
rpu-route-7,rpu,finish,-1.008,-1828,-1.046,17418 tracks after 10 iterations,23352,23991,6746ddf
rpu-place-12,rpu,place,-0.128,-0.51,0.011,,,21841,524bba6
rpu-cts-12,rpu,cts,-0.984,-1846,-1.701,,,,524bba6
rpu-place-13,rpu,place,-0.098,-0.36,0.011,,,,df8c491
rpu-place-14,rpu,place,-0.099,-0.67,0.011,,,,bef6ced
rpu-place-15,rpu,place,-0.339,-3.94,0.011,,,,f449b09
rpu-place-16,rpu,place,-0.036,-2.00,0.011,,,21819,d94fc98
rpu-cts-16,rpu,cts,-0.197,-37.9,-0.224,,,,d94fc98
rpu-place-17,rpu,place,-0.079,-1.09,0.011,,,21841,671e245
rpu-cts-17,rpu,cts,-0.337,-39.6,-0.253,,,,671e245
rpu-cts-18,rpu,cts,-0.043,-6.29,-0.224,,,,2e896ea
rpu-cts-19,rpu,cts,-0.284,-94.1,-0.401,,,,437fb43
rpu-congestion-18,rpu,groute,,,,13346 tracks after 10 iterations,,,2e896ea
rpu-cts-20,rpu,cts,-0.236,-21.3,-0.374,,,,98d7481
rpu-cts-20-repaired,rpu,cts,-0.621,-270.0,-0.002,,,,98d7481
rpu-cts-21,rpu,cts,-0.208,,-0.387,,,,98d7481
rpu-place-18,rpu,place,,,,,,,98d7481
rpu-place-19,rpu,place,-0.036,,0.011,,,22119,98d7481
rpu-cts-22,rpu,cts,-0.111,-46.7,-0.075,159491 tracks (groute),,,98d7481
rpu-cts-23,rpu,cts,-0.122,-39.6,-0.069,,,,84619af
rpu-place-20,rpu,place,-0.036,-0.188,0.011,,,22135,2c0bc97
rpu-cts-24,rpu,cts,-0.136,-42.5,-0.070,45352 tracks (groute),,,2c0bc97
rpu-place-21,rpu,place,-0.025,-0.165,0.011,,,22190,671c6b8
rpu-cts-25,rpu,cts,-0.114,-57.7,-0.085,38987 tracks (groute),,,671c6b8
rpu-place-22,rpu,place,-0.011,-0.078,0.011,,,22118,671c6b8 + PLACE_DENSITY 0.80
rpu-cts-26,rpu,cts,-0.094,-33.6,-0.063,75957 tracks (groute),,,671c6b8 + PLACE_DENSITY 0.80
rpu-place-23,rpu,place,0.019,0.000,0.011,,,,671c6b8 + PLACE_DENSITY 0.80 + POSE_COLUMNS 1
rpu-cts-27,rpu,cts,-0.089,-31.6,-0.058,91197 tracks (groute),,,671c6b8 + PLACE_DENSITY 0.80 + POSE_COLUMNS 1
rpu-place-24,rpu,place,0.002,0.000,0.011,,,,671c6b8 + POSE_COLUMNS 1
rpu-cts-28,rpu,cts,-0.088,-32.0,-0.063,49193 tracks (groute),,,671c6b8 + POSE_COLUMNS 1
rpu-route-8,rpu,groute,,,,8623 tracks (groute),,,66c6190 + M7 not a transition layer
rpu-route-8b,rpu,groute,,,,544 tracks (groute),,,4bd2f6d + tile abstract with M6 by shape
rpu-place-25,rpu,place,0.002,0.000,0.011,,,,4bd2f6d + POSE_COLUMNS 1
rpu-cts-29,rpu,cts,-0.088,-32.0,-0.063,21962 tracks (groute),,,4bd2f6d + POSE_COLUMNS 1
rpu-place-26,rpu,place,-0.003,-0.004,0.011,,,,afaff48 (synthesis database of the twentieth run)
rpu-cts-30,rpu,cts,-0.110,-59.3,-0.047,global route killed (out of memory),,,afaff48 (synthesis database of the twentieth run)
rpu-route-9,rpu,route,,,,544 tracks (groute),25746 (3 passes),,4bd2f6d + tile abstract with M6 by shape
rpu_tile-coupling-1,rpu_tile,timing with M6 coupling load,0.0126,0.000,0.0048,,,5177,b8f218b on the fifth routed tile
rpu-place-27,rpu,place,-0.009,-0.029,0.011,,,22163,1db4d8a (rebuilt from synthesis on the tile abstract with M6 open)
rpu-cts-31,rpu,cts,-0.096,-23.6,-0.078,901 tracks (groute),,,1db4d8a (rebuilt from synthesis on the tile abstract with M6 open)
rpu-cts-32,rpu,cts,-0.113,-27.4,-0.078,608 tracks (groute),,,42bb206 (tile clock muxes on the core tree)
rpu_tile-eco-1,rpu_tile,eco (hold margin 25 ps),-0.010,-0.010,0.0215,,0 (router),,flow/common/eco.tcl on the fifth routed tile
rpu-place-28,rpu,place,-0.022,-0.183,0.011,,,22270,42bb206 + PLACE_DENSITY 0.62
rpu-cts-33,rpu,cts,-0.106,-34.1,-0.070,1372 tracks (groute),,,42bb206 + PLACE_DENSITY 0.62
rpu-route-10,rpu,route,,,,1372 tracks (groute),31521 (2 passes),,42bb206 + PLACE_DENSITY 0.62
rpu-route-11,rpu,route,,,,608 tracks (groute),6441 (4 passes),,42bb206 (rpu-cts-32)
rpu-route-12,rpu,route,,,,608 tracks (groute),140 (after pass 30),,640492d (rpu-cts-32 global route)
rpu_tile-eco-2,rpu_tile,eco,0.020,,0.008,,0,,b5a0b35
rpu_tile-route-6,rpu_tile,route,0.0127,0.000,0.0048,,0,5177,e639b50 (clean rebuild on a new machine; tile files as the fifth routed tile)
rpu-place-29,rpu,place (stopped: 35951 top scan flops for 35896 chain places),,,,,,,c58aee1 (first form of the scheduler change)
rpu-place-30,rpu,place,-0.0038,-0.0039,0.011,,,22080,3a5ea87
rpu-cts-34,rpu,cts,-0.1145,-65.8,-0.0584,805 tracks (groute),,,3a5ea87
rpu-place-31,rpu,place,0.0020,0.000,0.011,,,22111,3a5ea87 + WEST_POCKET_DENSITY 30
rpu-cts-35,rpu,cts,-0.0927,-71.4,-0.0676,1514 tracks (groute),,,3a5ea87 + WEST_POCKET_DENSITY 30
rpu-route-13,rpu,route,,,,805 tracks (groute),451 (16 passes),,3a5ea87 (rpu-cts-34 global route)
rpu-eco-1,rpu,eco,,,,,,,62a7985 (stopped in the first route)
rpu-eco-2,rpu,eco,,,,,,,f88c558 (hold passes with one route; running at the time of the record)
