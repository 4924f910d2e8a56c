run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
subarray_channels run 1,subarray,global route,-0.714,-15.952,-0.297,602,,459504
subarray_channels run 2,subarray,global route,-0.090,-0.474,-0.031,13030,,457160
subarray_channels run 3,subarray,global route,-4.008,-123.931,-0.337,1266,,458230
subarray_channels run 4,subarray,global route,0.365,0.000,-0.409,0,,455177
subarray_channels run 5,subarray,global route,-0.581,-9.729,-0.542,11217,,459337
subarray_channels final,subarray,global route,0.506,0.000,-0.546,0,,455852
first_placement,subarray,global route,0.279,0.000,-0.432,0,,463351
first_placement,rx_core,placement,0.023,0.000,0.425,,,174560
first_synthesis,subarray,synthesis,-0.749,-30.250,,,,359534
first_synthesis,rx_core,synthesis,-0.422,-13.670,,,,126387
