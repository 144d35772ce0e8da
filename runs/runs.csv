run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
Y1,synth,-37,,,,,20887,9666707
P1,place,22.9,0,18.5,,,23358,27d7f2f
P2,place,21.4,0,27.5,,,20887,9666707
C1,cts,28.2,0,10.0,,,,a3c9514
C2,cts,7.2,0,10.0,,,23255,2fb3398
R1,route,20.3,0,9.0,0,stopped,23362,2fb3398
R2,route,20.6,0,7.4,0,272,23478,2fb3398
S1,signoff_pre,,,-26.4,,,23478,2fb3398
R3,route,15.9,0,9.8,0,264,23541,2fb3398
S2,signoff,24.4,0,9.0,0,0,23541,2fb3398
R4,route,18.7,0,9.8,0,264,,2fb3398
V1,recover,24.7,0,9.0,0,,23541,e439abd
R5,route,6.1,0,9.9,0,264,23608,db80749
S3,signoff_partial,,,,,,23608,db80749
R6,route,5.9,0,9.5,0,264,,b890a8c
S4,signoff_partial,,,,,,,b890a8c
R7,route,5.4,0,8.9,0,264,,764f391
S5,signoff_partial,,,,,,,764f391
S6,signoff_partial,,,,,,,764f391
R8,route,4.9,0,8.8,0,264,23676,58ca69e
S7,signoff_partial,,,,,,,842b7ef
S8,signoff,7.5,0,8.6,0,0,23676,f922008
S9,signoff_partial,,,,,,23676,f922008
S10,signoff,7.5,0,8.5,0,0,23676,a17e5fc
R9,eco,-122.2,-1782.3,7.7,0,0,,1abf329+
R10,eco,-99.8,-1122.5,8.7,0,0,,1abf329+
R11,eco,9.3,0,9.1,0,0,23627,1abf329+
H1,handoff,,,,,,,1abf329+
H2,handoff,,,,,,,9a2d1bc+
V2,recover,9.2,0,8.9,0,0,23627,2396acc+
V3,recover,9.2,0,8.9,0,0,23627,2396acc+
R12,eco,16.4,0,9.4,0,0,23615,f4c0c75
W1,recover,16.8,0,9.2,0,0,23615,a527094+
W2,recover,15.0,0,9.0,,0,23476,a527094+
S11,signoff_partial,,,,,,,a527094
S12,signoff_error,,,,,,,0f881ff
S13,signoff,21.0,0,9.4,0,1,23615,b3a2313
R13,eco,17.1,0,9.5,0,0,23650,c60a40e
S14,signoff,22.3,0,8.9,0,0,23650,c60a40e
S15,signoff,11.0,0,8.6,0,0,23650,c60a40e
S16,signoff_release,22.3,0,8.9,0,0,23650,2e3b0b5
H3,handoff,,,,,,,c60a40e
C5,ci,,,,,0,,c489150
S17,signoff_release,11.0,0,8.6,0,0,23650,548411f
C6,ci,,,,,0,,6735434
R14,recover,14.0,0,5.2,0,0,23072,bf6b171+
S18,signoff_partial,20.0,0,4.2,,,23072,bf6b171+
R15,recover,12.7,0,5.2,0,0,23048,bf6b171+
R16,recover,18.9,0,4.8,0,0,23059,9365d30
S19,signoff_partial,15.1,0,2.3,,,23059,9365d30
R17,recover,18.9,0,4.8,0,0,23059,0ccc740
S20,signoff,24.3,0,2.3,0,0,23059,0ccc740
S21,signoff_fail,15.1,0,2.3,0,0,23059,0ccc740
C7,ci,,,,,0,,0ccc740
S22,signoff_drc,,,,,0,,0ccc740
S23,signoff_drc,,,,,0,,0ccc740
R18,recover,18.9,0,4.8,0,0,23059,6f3b12b
S24,signoff,24.3,0,2.3,0,0,23059,6f3b12b
S25,signoff,15.1,0,2.3,0,0,23059,6f3b12b
S27,signoff_drc,,,,,0,,6f3b12b
S28,signoff_drc,,,,,0,,6f3b12b
C8,ci,,,,,0,,de3247e
S26,signoff_release,15.1,0,2.3,0,0,23059,de3247e
R19,route,22.1,0,8.0,,,,159065c
R20,eco,15.5,0,5.1,,,,87c37f5
R21,eco,12.7,0,5.3,,,,08ddb65
R22,eco,14.2,0,-3.3,,,,1314464
R23,eco,8.6,0,-4.4,,,,77b61c6
R24,route,,,-16.4,,,,9fcb42b
R25,route,7.7,,-49.2,,,,da83995
R26,eco,19.0,0,5.3,,,,afcd864
R27,eco,12.2,0,5.2,,,,f3edaa3
I1,power_idle,,,,,,,6f3b12b
I2,power_idle,,,,,,,77b61c6
R28,final,19.0,0,5.3,0,0,11854,1fc6069
S29,signoff,23.8,0,2.5,0,0,11854,1fc6069
S30,signoff,18.1,0,2.5,0,0,11854,1fc6069
I3,power_idle,,,,,,,1fc6069
S31,signoff_drc,,,,,0,,1fc6069
C9,ci,,,,,0,,650670d
S32,signoff_release,18.1,0,2.5,0,0,11854,650670d
C10,ci,,,,,0,,62ad71d
R29,eco,14.4,0,5.3,,,,
R30,eco,13.8,0,5.3,,,,5ea2209
R31,eco,13.8,0,5.2,,,,
R32,eco,13.8,0,5.3,,,,6811aa6
R33,final,13.8,0,5.3,0,0,11708,8cd6edb
S33,signoff,19.2,0,2.2,0,0,11708,8cd6edb
S34,signoff,16.4,0,2.2,0,0,11708,8cd6edb
R35,eco,19.3,0,6.0,,,,c1c302b
R36,final,19.3,0,6.0,0,0,11722,3fbd607
S35,signoff,26.1,0,1.4,0,0,11722,3fbd607
S36,signoff,17.4,0,1.4,0,0,11722,3fbd607
I4,power_idle,,,,,,,3fbd607
I5,power_idle,,,,,,,3fbd607
S37,signoff_release,17.4,0,1.4,0,0,11722,be68c30
S38,signoff_drc,,,,,0,,3fbd607
C11,ci,,,,,0,,3718281
C12,ci,,,,,0,,e7a3bce
R37,recover,14.5,0,6.9,,,,0ca0bb8+
R38,recover,15.1,0,5.7,,,,0ca0bb8+
R39,recover,15.1,0,5.3,,,,0ca0bb8+
R40,recover,15.0,0,5.2,,,,3a5abfd
R41,recover,14.6,0,5.2,,,,edef5b7
S39,signoff_partial,17.4,0,2.9,,,11713,fc3e2ae
R42,final,37.9,0,2.9,0,0,11713,fc3e2ae
S40,signoff,37.9,0,2.9,0,0,11713,fc3e2ae
S41,signoff,17.4,0,2.9,0,0,11713,fc3e2ae
I6,power_idle,,,,,,,fc3e2ae
I7,power_idle,,,,,,,fc3e2ae
S42,signoff_release,17.4,0,2.9,0,0,11713,2a3156f
S43,signoff_drc,,,,,0,,fc3e2ae
C13,ci,,,,,0,,4880fe0
C14,ci,,,,,0,,8fdd79a
F1,bench_probe,,,,,,,4910ebb+
F2,bench_probe,,,,,,,4910ebb+
F3,bench_probe,,,,,,,4910ebb+
F4,bench_probe,,,,,,,4910ebb+
R43,final,16.8,0,5.6,0,0,,4910ebb
R44,final,21.4,0,6.0,0,0,,e0b7e41
R45,final,21.4,0,7.2,0,0,,ebc70fa
R46,final,25.0,0,5.9,0,0,,df69117
R47,final,6.1,0,5.4,0,0,,417bbf5
S44,signoff_partial,17.7,0,4.9,,,,4910ebb
S45,signoff_final,,,,,,,8b35707
S46,signoff_final,,,,,,,88d856c
S47,signoff_partial,,,,,,,c6eb6cf
S48,signoff_final,7.7,0,4.1,0,0,11693,c6eb6cf
S49,signoff_recovered,9.7,0,4.0,0,0,11693,c6eb6cf
I8,power_idle,,,,,,,c6eb6cf
I9,power_idle,,,,,,,c6eb6cf
S50,signoff_release,9.7,0,4.0,0,0,11693,6a6c2fc
C15,ci,,,,,1,,d867a5d
C16,ci,,,,,0,,b627551
C17,ci,,,,,0,,dd0a859
C18,ci,,,,,0,,bf89029
R48,final,,,,,,,761a05c
R49,final,17.1,0,5.6,0,0,,0506272
S51,signoff_partial,23.3,0,2.3,,,,0506272
S52,signoff_partial,,,,,,,0506272
S53,signoff_final,23.3,0,2.3,0,0,11640,0506272
S54,signoff_recovered,17.2,0,2.3,0,0,11640,0506272
I10,power_idle,,,,,,,0506272
I11,power_idle,,,,,,,0506272
S55,signoff_release,17.2,0,2.3,0,0,11640,45eb3be
C19,ci,,,,,0,,84b3dd3
C20,ci,,,,,0,,84a28e0
