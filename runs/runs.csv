run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2
synth-1,3e9d6ce,synthesis,-0.132,-40.931,-0.021,,,52370.6
synth-2,3e9d6ce,synthesis,-0.132,-40.931,-0.021,,,52370.6
synth-3,6c0af5c,synthesis,-0.180,-2.551,-0.021,,,50234.1
synth-4,48e7af9,synthesis,0.021,0.000,-0.021,,,47251.0
synth-4-layout,48e7af9,gds,0.007,0.000,0.007,44,0,51844
layout-5,3730cef,placement,0.012,0.000,,957,,
layout-6,48e7af9,cts,-0.015,-0.064,0.001,,,51341
layout-7,48e7af9,global_route,-0.011,-0.025,0.010,45,,51982
layout-7,48e7af9,route,-0.020,-0.603,0.009,45,0,51982
layout-7,48e7af9,signoff,0.015,0.000,0.010,45,0,51983
layout-8,c950a35,global_route,-0.026,-0.186,0.010,57,,51896
layout-8,c950a35,route,0.004,0.000,0.010,57,0,51896
signoff-2,86a50e1,signoff,0.006,0.000,0.010,57,0,51896
signoff-3,cc943cf,signoff,0.006,0.000,0.010,57,0,51896
layout-9,e422378,global_route,0.005,0.000,0.010,8,,52080
layout-9,e422378,route,0.014,0.000,0.010,8,0,52081
signoff-4,e422378,signoff,0.008,0.000,0.007,8,0,52081
strip-layout-1,e422378,route,,,,18,81,
strip-layout-2,dabb10d,route,0.003,0.000,0.010,9,0,
strip-layout-3,dabb10d,route,-0.004,-0.004,0.010,5,0,
strip-layout-4,d701b1b,route,0.001,0.000,0.010,26,0,52179
strip-signoff-1,d701b1b,signoff,0.004,0.000,0.010,26,0,52179
strip-layout-5,de32e3a,route,0.0005,0.000,0.010,6,0,
strip-layout-6,c674746,route,0.001,0.000,0.010,26,0,52179
signoff-5,cd14577,signoff,0.008,0.000,0.007,8,0,52081
strip-signoff-2,0b28150,signoff,0.004,0.000,0.010,26,0,52179
release-1-bsdet,0b28150,signoff,0.008,0.000,0.007,8,0,52081
release-1-bsdet_strip,0b28150,signoff,0.004,0.000,0.010,26,0,52179
layout-10,5ed2aa7+,global_route,0.008,0.000,0.010,3,,51903
layout-10,5ed2aa7+,route,0.011,0.000,0.010,0,0,51905
strip-layout-7,5ed2aa7+,global_route,-0.010,-0.033,0.010,2,,52022
strip-layout-7,5ed2aa7+,route,0.012,0.000,0.010,0,0,
layout-11,56b301b,global_route,-0.058,-0.409,0.010,1,,51856
layout-11,56b301b,route,0.011,0.000,0.010,0,0,51858
strip-layout-8,56b301b,global_route,0.008,0.000,0.010,1,,52073
strip-layout-8,56b301b,route,0.010,0.000,0.010,0,0,52079
layout-12,244decf,global_route,0.009,0.000,0.010,0,,51910
layout-12,244decf,route,0.011,0.000,0.010,0,0,51912
strip-layout-9,244decf,global_route,-0.007,-0.020,0.010,0,,51930
strip-layout-9,244decf,route,0.015,0.000,0.010,0,0,51929
release-2-bsdet,27872f2,signoff,0.010,0.000,0.009,0,0,51912
release-2-bsdet_strip,27872f2,signoff,0.010,0.000,0.006,0,0,51929
layout-13,ea116a1,global_route,-0.004,-0.004,0.010,0,,51969
layout-13,ea116a1,route,0.010,0.000,0.010,0,0,51974
strip-layout-10,ea116a1,global_route,-0.017,-0.046,0.010,0,,52087
strip-layout-10,ea116a1,route,0.010,0.000,0.010,0,0,52083
signoff-6,ea116a1,signoff,0.002,0.000,0.008,0,0,51974
strip-signoff-4,ea116a1,signoff,0.004,0.000,0.007,0,0,52083
release-3-bsdet,118db07,signoff,0.002,0.000,0.008,0,0,51974
release-3-bsdet_strip,118db07,signoff,0.004,0.000,0.007,0,0,52083
signoff-7,a69e18a,signoff,0.002,0.000,0.008,0,0,51974
eco-1-bsdet,7f39643,eco,0.002,0.000,0.008,0,0,51974
eco-1-bsdet_strip,7f39643,eco,0.004,0.000,0.007,0,0,52083
strip-signoff-5,f1d98d3,signoff,0.004,0.000,0.007,0,0,52083
release-4-bsdet,0206101,signoff,0.002,0.000,0.008,0,0,51974
release-4-bsdet_strip,0206101,signoff,0.004,0.000,0.007,0,0,52083
release-5-bsdet,41fe8a5,signoff,0.002,0.000,0.008,0,0,51974
release-5-bsdet_strip,41fe8a5,signoff,0.004,0.000,0.007,0,0,52083
layout-14,a8c15c6,route,0.010,0.000,0.010,0,0,51913
strip-layout-11,a8c15c6,route,0.019,0.000,0.010,0,0,51943
layout-15,c4e904a,route,0.014,0.000,0.010,0,0,51933
strip-layout-12,c4e904a,route,-0.088,-1.847,0.010,0,0,52044
strip-layout-13,d506b27,route,0.003,0.000,0.010,0,0,52027
signoff-8,7f47521+,signoff,0.015,0.000,0.008,0,0,51933
signoff-9,2ca52ea,signoff,0.015,0.000,0.008,0,0,51933
strip-signoff-6,ebff10d,signoff,0.002,0.000,0.008,0,0,52027
release-6-bsdet,c42f551,signoff,0.015,0.000,0.008,0,0,51933
release-6-bsdet_strip,c42f551,signoff,0.002,0.000,0.008,0,0,52027
