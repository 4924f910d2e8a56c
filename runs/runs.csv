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
first_full_pass 1,subarray,clock tree,0.062,0.000,0.100,,,
first_full_pass 1,subarray,global routing,0.117,0.000,0.075,6,,
first_full_pass 1,subarray,detailed routing,,,,,0,
first_full_pass 1,subarray,final,0.148,0.000,0.023,,0,484419
first_full_pass 1,subarray,sign-off,0.127,0.000,0.041,,0,484412
first_full_pass 1,rx_core,clock tree,0.673,0.000,0.054,,,
first_full_pass 1,rx_core,global routing,0.854,0.000,0.051,,,
first_full_pass 1,rx_core,detailed routing,,,,,0,
first_full_pass 1,rx_core,final,0.514,0.000,0.004,,0,183004
first_full_pass 2,subarray,clock tree,0.166,0.000,0.093,,,483142
first_full_pass 2,subarray,global routing,0.216,0.000,0.100,10,,483202
first_full_pass 2,subarray,detailed routing,,,,,0,483202
first_full_pass 2,subarray,final,0.057,0.000,0.084,,0,483202
first_full_pass 2,subarray,sign-off,0.065,0.000,0.083,,0,483202
first_full_pass 2,rx_core,clock tree,0.620,0.000,0.072,,,176011
first_full_pass 2,rx_core,global routing,0.485,0.000,0.055,1,,184176
first_full_pass 2,rx_core,detailed routing,,,,,0,184263
first_full_pass 2,rx_core,final,0.461,0.000,0.036,,0,184263
first_full_pass 3,subarray,clock tree,0.166,0.000,0.030,,,483142
first_full_pass 3,subarray,global routing,0.214,0.000,0.100,4,,484477
first_full_pass 3,subarray,detailed routing,,,,,0,484477
first_full_pass 3,subarray,final,0.117,0.000,0.082,,0,484477
first_full_pass 3,subarray,sign-off,0.039,0.000,0.098,,0,484477
first_full_pass 3,rx_core,clock tree,0.713,0.000,0.100,,,177779
first_full_pass 3,rx_core,global routing,0.660,0.000,0.100,0,,186185
first_full_pass 3,rx_core,detailed routing,,,,,0,186241
first_full_pass 3,rx_core,final,0.685,0.000,0.062,,0,186241
first_full_pass 3,rx_core,sign-off,0.787,0.000,0.088,,0,186206
first_full_pass 2,rx_core,flat timing,-0.059,,-0.024,,,
first_full_pass 3,rx_core,flat timing,0.016,,0.005,,,
closure_eco,subarray,eco,0.116,0.000,0.083,,0,484555
closure_eco,subarray,final,0.116,0.000,0.083,,0,484555
closure_eco 1,subarray,sign-off,0.038,0.000,0.098,,0,484555
closure_eco 2,subarray,sign-off,0.038,0.000,0.098,,0,484555
closure_eco 1,rx_core,clock tree,0.569,0.000,0.100,,,176986
closure_eco 1,rx_core,global routing,0.819,0.000,0.092,,,186589
closure_eco 1,rx_core,detailed routing,,,,,0,187163
closure_eco 1,rx_core,final,0.795,0.000,0.049,,0,187163
closure_eco 1,rx_core,sign-off,0.747,0.000,0.086,,0,187079
closure_eco 1,rx_core,flat timing,0.014,,-0.025,,,
closure_eco 2,rx_core,clock tree,0.569,0.000,0.160,,,183398
closure_eco 2,rx_core,global routing,0.650,0.000,0.155,,,191595
closure_eco 2,rx_core,detailed routing,,,,,0,192027
closure_eco 2,rx_core,final,0.487,0.000,0.121,,0,192027
closure_eco 2,rx_core,sign-off,0.521,0.000,0.132,,0,192020
closure_eco 2,rx_core,flat timing,0.014,,0.068,,,
make_signoff 1,subarray,sign-off,0.038,0.000,0.098,,0,484555
make_signoff 1,rx_core,sign-off,0.521,0.000,0.132,,0,192020
make_signoff 1,rx_core,flat timing,0.012,,0.070,,,
make_signoff 3,subarray,global routing,0.250,0.000,0.100,0,,
make_signoff 3,subarray,sign-off,0.262,0.000,0.112,,0,488732
make_signoff 3,rx_core,global routing,0.726,0.000,0.083,,,
make_signoff 3,rx_core,sign-off,0.239,0.000,0.090,,0,186733
make_signoff 3,rx_core,flat timing,0.105,,0.074,,,
make_signoff 4,subarray,clock tree,0.204,0.000,0.100,,,
make_signoff 4,subarray,global routing,0.242,0.000,0.100,0,,
make_signoff 4,subarray,final,0.137,0.000,0.117,,0,488632
make_signoff 4,subarray,sign-off,0.256,0.000,0.126,,0,488632
make_signoff 4,rx_core,clock tree,0.747,0.000,0.160,,,
make_signoff 4,rx_core,global routing,0.718,0.000,0.065,190,,
make_signoff 4,rx_core,final,0.563,0.000,0.085,,0,184470
make_signoff 4,rx_core,sign-off,0.789,0.000,0.108,,0,184470
make_signoff 4,rx_core,flat timing,0.100,,0.073,,,
make_signoff 6,subarray,clock tree,0.204,0.000,0.100,,,
make_signoff 6,subarray,global routing,0.242,0.000,0.100,0,,
make_signoff 6,subarray,final,0.137,0.000,0.117,,0,488632
make_signoff 6,subarray,sign-off,0.256,0.000,0.126,,0,488632
make_signoff 6,rx_core,clock tree,0.698,0.000,0.160,,,
make_signoff 6,rx_core,global routing,0.572,0.000,0.076,5,,
make_signoff 6,rx_core,final,0.434,0.000,0.088,,0,184365
make_signoff 6,rx_core,sign-off,0.681,0.000,0.100,,0,184365
make_signoff 6,rx_core,flat timing,0.100,,0.087,,,
outline 41 rows,rx_core,global routing,0.563,0.000,-0.018,34,,
outline 42 rows,rx_core,global routing,0.649,0.000,0.055,0,,
outline 42 rows channel 26.88,rx_core,global routing,0.496,0.000,-0.010,13,,
make_signoff 11,subarray,final,0.133,0.000,0.107,,0,485318
make_signoff 11,subarray,sign-off,0.132,0.000,0.081,,0,485318
make_signoff 11,rx_core,global routing,0.649,0.000,0.055,0,,
make_signoff 11,rx_core,final,0.347,0.000,0.073,,0,187654
make_signoff 11,rx_core,sign-off,0.199,0.000,0.072,,0,187593
make_signoff 11,rx_core,flat timing,0.128,,0.072,,,
eco_rounding 1,rx_core_eco,eco,-4.417,-131.069,0.072,,0,
eco_rounding 4,rx_core_eco,eco,-0.172,-1.313,0.073,,0,
eco_rounding 5,rx_core_eco,eco,0.332,0.000,0.073,,0,
eco_rounding 6,rx_core_eco,eco,0.339,0.000,0.073,,0,
eco_rounding 6,rx_core_eco,sign-off,0.191,0.000,0.072,,,
eco_rounding 7,rx_core_eco,eco,0.338,0.000,0.073,,0,
eco_rounding 7,rx_core_eco,sign-off,0.136,0.000,0.072,,0,190035
make_signoff 13,subarray,sign-off,0.132,0.000,0.081,,0,485318
make_signoff 13,rx_core,sign-off,0.199,0.000,0.072,,0,187593
make_signoff 13,rx_core_eco,eco,0.338,0.000,0.073,,0,
make_signoff 13,rx_core_eco,sign-off,0.136,0.000,0.072,,0,190035
make_signoff 13,rx_core_eco,flat timing,0.128,,0.072,,,
fold 1,subarray,final,0.133,0.000,0.107,,0,485318
fold 1,rx_core,final,0.587,0.000,0.051,,0,192421
hold_margins 1,subarray,final,0.214,0.000,0.070,,0,480894
hold_margins 1,subarray,sign-off timing,0.138,0.000,0.071,,,
hold_margins 2,rx_core,sign-off timing,0.181,0.000,0.069,,,
hold_margins 2,rx_core,flat timing,0.128,,0.069,,,
hold_margins 3,rx_core,final,0.193,0.000,0.070,,0,185109
hold_margins 3,rx_core,sign-off timing,0.063,0.000,0.049,,,
hold_margins 3,rx_core,flat timing,0.062,,0.026,,,
hold_margins 4,rx_core,final,0.174,0.000,0.068,,0,188358
hold_margins 4,rx_core,sign-off timing,0.073,0.000,0.065,,,
hold_margins 4,rx_core,flat timing,0.072,,0.045,,,
hold_margins 5,subarray,sign-off,0.138,0.000,0.071,,0,480894
hold_margins 5,rx_core,sign-off,0.383,0.000,0.040,,0,186261
hold_margins 5,rx_core,flat timing,0.138,,0.031,,,
make_signoff 14,subarray,sign-off,0.293,0.000,0.087,0,0,480063
make_signoff 14,rx_core,sign-off antenna fail,0.333,0.000,0.093,0,0,189877
make_signoff 15,subarray,sign-off,0.293,0.000,0.087,0,0,480063
make_signoff 15,rx_core,sign-off,0.353,0.000,0.064,0,0,189084
make_signoff 16,subarray,release,0.293,0.000,0.087,0,0,480063
make_signoff 16,rx_core,release,0.353,0.000,0.064,0,0,189084
speed_grade_bank_clock at 6.25 ns,subarray,global route,0.276,0.000,0.066,1,,
speed_grade_bank_clock at 6.25 ns,subarray,sign-off slack only,-0.287,-0.607,0.078,,0,482355
speed_grade A 7f489d7,subarray,sign-off 160 MHz slack only,-0.074,,,,,
speed_grade 5 9c89817,rx_core,global routing,0.459,0.000,0.055,,,
speed_grade 5 9c89817,rx_core,final,0.410,0.000,0.078,,0,193584
speed_grade 6 394c0dc,rx_core,final,0.424,0.000,0.054,,0,195008
speed_grade 7 9a64fa1,rx_core,final,0.362,0.000,0.078,,0,196942
make_signoff 18,subarray,record 136 MHz,0.289,0.000,0.063,0,0,482249
make_signoff 18,subarray_160,record 160 MHz,0.029,0.000,0.063,0,0,482249
make_signoff 18,rx_core,record 136 MHz,0.841,0.000,0.074,0,0,196942
make_signoff 18,rx_core_160,record 160 MHz,0.324,0.000,0.074,0,0,196942
make_signoff 20,subarray,record 136 MHz,0.289,0.000,0.063,0,0,482249
make_signoff 20,subarray_160,record 160 MHz,0.029,0.000,0.063,0,0,482249
make_signoff 20,rx_core,record 136 MHz,0.841,0.000,0.074,0,0,196942
make_signoff 20,rx_core_160,record 160 MHz,0.324,0.000,0.074,0,0,196942
make_signoff 21,subarray,release 136 MHz,0.289,0.000,0.063,0,0,482249
make_signoff 21,subarray_160,release 160 MHz,0.029,0.000,0.063,0,0,482249
make_signoff 21,rx_core,release 136 MHz,0.841,0.000,0.074,0,0,196942
make_signoff 21,rx_core_160,release 160 MHz,0.324,0.000,0.074,0,0,196942
make_signoff 22,subarray,record 136 MHz,0.418,0.000,0.062,0,0,488861
make_signoff 22,subarray_160,record 160 MHz,0.356,0.000,0.062,0,0,488861
make_signoff 22,rx_core,record 136 MHz,0.804,0.000,0.071,0,0,199931
make_signoff 22,rx_core_160,record 160 MHz,0.420,0.000,0.071,0,0,199931
make_signoff 23,subarray,release 136 MHz,0.418,0.000,0.062,0,0,488861
make_signoff 23,subarray_160,release 160 MHz,0.356,0.000,0.062,0,0,488861
make_signoff 23,rx_core,release 136 MHz,0.804,0.000,0.071,0,0,199931
make_signoff 23,rx_core_160,release 160 MHz,0.420,0.000,0.071,0,0,199931
make_signoff 26,subarray,record 136 MHz,0.333,0.000,0.087,0,0,501473
make_signoff 26,subarray_160,record 160 MHz,0.159,0.000,0.087,0,0,501473
make_signoff 26,rx_core,record 136 MHz,1.018,0.000,0.072,0,0,207567
make_signoff 26,rx_core_160,record 160 MHz,0.161,0.000,0.072,0,0,207567
make_signoff 27,subarray,release 136 MHz,0.333,0.000,0.087,0,0,501473
make_signoff 27,subarray_160,release 160 MHz,0.159,0.000,0.087,0,0,501473
make_signoff 27,rx_core,release 136 MHz,1.018,0.000,0.072,0,0,207567
make_signoff 27,rx_core_160,release 160 MHz,0.161,0.000,0.072,0,0,207567
spare enable trial held top,rx_core,routed 160 MHz (flow),-0.757,-7.865,0.083,0,0,210928
spare enable trial held top no cell moves at global route,rx_core,routed 160 MHz (flow),-0.851,-6.223,0.078,0,0,210908
spare enable trial held top no repair finish,rx_core,routed 160 MHz (flow),-0.371,-3.427,0.077,0,0,211621
spare enable trial held top no finish no cell moves,rx_core,routed 160 MHz (flow),-0.232,-2.078,0.071,0,0,211632
spare enable trial held top setup margin 0.1,rx_core,routed 160 MHz (flow),-0.148,-0.490,0.071,0,0,
spare enable trial held top hold before setup,rx_core,routed 160 MHz (flow),-0.107,-0.412,0.083,0,0,
spare enable trial held top setup margin 0,rx_core,routed 160 MHz (flow),-0.428,-0.428,0.072,0,0,
spare enable trial tied top on held partition,rx_core,routed 160 MHz (flow),0.172,0.000,0.044,0,0,203568
spare enable trial tied top on tied partition,rx_core,routed 160 MHz (flow),0.206,0.000,0.060,0,0,
spare enable trial held partition hold without padding,subarray,routed 160 MHz (flow),0.143,0.000,0.082,0,0,504507
make_signoff 28,subarray,record 136 MHz,0.291,0.000,0.086,0,0,504423
make_signoff 28,subarray_160,record 160 MHz,0.175,0.000,0.086,0,0,504423
make_signoff 28,rx_core,record 136 MHz,0.848,0.000,0.071,0,0,203568
make_signoff 28,rx_core_160,record 160 MHz,0.173,0.000,0.071,0,0,203568
spare enable trial moved after the tree,subarray,routed 160 MHz (flow),0.137,0.000,0.094,0,0,502023
make_signoff 29,subarray,release 136 MHz,0.291,0.000,0.086,0,0,504423
make_signoff 29,subarray_160,release 160 MHz,0.175,0.000,0.086,0,0,504423
make_signoff 29,rx_core,release 136 MHz,0.848,0.000,0.071,0,0,203568
make_signoff 29,rx_core_160,release 160 MHz,0.173,0.000,0.071,0,0,203568
spare enable trial run 30 (moved after the tree),subarray,make signoff 136 MHz,0.290,0.000,0.094,0,0,502023
spare enable trial run 30 (moved after the tree),rx_core,make signoff 136 MHz,0.860,0.000,0.064,0,0,204153
release 1.8 trial (RTL change),subarray,make signoff 136 MHz (release 1.7 benches failed),0.163,0.000,0.092,0,0,502846
release 1.8 trial (RTL change),rx_core,make signoff 136 MHz (electrical failed),0.943,0.000,0.072,0,0,203300
release 1.8 trial scan enable repeater,rx_core,routed 136 MHz (sign-off slack only),0.945,0.000,0.078,0,0,204699
make_signoff 31,subarray,record 136 MHz,0.163,0.000,0.092,0,0,502846
make_signoff 31,subarray_160,record 160 MHz,0.163,0.000,0.092,0,0,502846
make_signoff 31,rx_core,record 136 MHz,0.945,0.000,0.078,0,0,204699
make_signoff 31,rx_core_160,record 160 MHz,0.412,0.000,0.078,0,0,204699
make_signoff 32,subarray,release 136 MHz,0.163,0.000,0.092,0,0,502846
make_signoff 32,subarray_160,release 160 MHz,0.163,0.000,0.092,0,0,502846
make_signoff 32,rx_core,release 136 MHz,0.945,0.000,0.078,0,0,204699
make_signoff 32,rx_core_160,release 160 MHz,0.412,0.000,0.078,0,0,204699
