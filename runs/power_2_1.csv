# Written by scripts/power_report.py from release 2.1, run 038's build of commit c1f4ec0
kind,name,cells,internal_mw,switching_mw,leakage_tt_mw,total_mw,leakage_ss_mw
class,flops,11839,17.113001,1.356204,0.007778,18.476982,0.08765
class,logic,60613,4.771537,7.621677,0.124333,12.517548,1.080441
class,clock tree buffers,750,2.719209,5.151545,0.001825,7.872579,0.035065
class,clock gates,160,0.292045,0.508362,0.000527,0.800934,0.006922
class,repair buffers,5101,0.362543,3.05883,0.025778,3.447152,0.201408
class,hold buffers,2955,0.672129,0.339783,0.000562,1.012474,0.010912
class,port buffers,843,0.14997,0.249661,0.000126,0.399756,0.001926
class,spare cells,1400,0.139362,0.0,0.001308,0.140671,0.016033
class,macros,10,0.0,0.107219,0.0,0.107219,
class,fill,45661,0.0,0.0,0.0,0.0,
class,decap,59275,0.0,0.0,0.0,0.0,
class,taps,3859,0.0,0.0,0.0,0.0,
total,standard cells,83661,26.219796,18.286062,0.162237,44.668095,1.440358
slvt,SLVT cells,10596,0.74725,1.7971,0.112939,2.657288,0.804508
total,table,192466,26.219796,18.393282,0.162237,44.775315,1.440358
total,macros counted beyond the table,10,,,,30.0,
total,block,,,,,74.775315,
signoff,power_mw,,,,,74.775315,
signoff,macro_power_mw,,,,,30.107219,
rule,master FILLER*,45661,0.0,0.0,0.0,0.0,
rule,master DECAP*,59275,0.0,0.0,0.0,0.0,
rule,master TAPCELL*,3859,0.0,0.0,0.0,0.0,
rule,master fakeram_256x64 or fakeregfile_64x64,10,0.0,0.107219,0.0,0.107219,
rule,name spare_*,1400,0.139362,0.0,0.001308,0.140671,0.016033
rule,master ICG*,160,0.292045,0.508362,0.000527,0.800934,0.006922
rule,master SDFH* or DFF*,11839,17.113001,1.356204,0.007778,18.476982,0.08765
rule,name clkbuf_*,566,2.493686,5.094247,0.001701,7.589634,0.032693
rule,name eco_skew_*,184,0.225523,0.057299,0.000123,0.282945,0.002372
rule,buffer or inverter reaching a clock pin,0,0.0,0.0,0.0,0.0,
rule,name hold*,2955,0.672129,0.339783,0.000562,1.012474,0.010912
rule,name rebuffer*,5032,0.356307,3.010676,0.025753,3.392737,0.201086
rule,name load_slew*,69,0.006236,0.048154,2.5e-05,0.054415,0.000322
rule,name input* or output*,793,0.149655,0.249549,0.00011,0.399314,0.00174
rule,"name scan_out_buffer_*, scan_en_port_buffer*, test_mode_port_buffer*",50,0.000315,0.000112,1.6e-05,0.000442,0.000186
rule,name remap*,2354,0.212288,0.230219,0.019107,0.461613,0.134301
rule,every other cell,58259,4.559249,7.391459,0.105227,12.055935,0.94614
cell_type,flops/SDFHx1_ASAP7_75t_R,9807,13.648784,1.000045,0.002605,14.651434,0.036412
cell_type,flops/SDFHx1_ASAP7_75t_L,1954,3.355211,0.351719,0.004999,3.71193,0.049507
cell_type,flops/SDFHx2_ASAP7_75t_L,42,0.064666,0.003895,0.00013,0.06869,0.001267
cell_type,flops/SDFHx2_ASAP7_75t_R,24,0.03219,0.000542,8e-06,0.03274,0.000106
cell_type,flops/DFFASRHQNx1_ASAP7_75t_L,8,0.006442,0.0,2.2e-05,0.006464,0.000218
cell_type,flops/SDFHx3_ASAP7_75t_L,4,0.005707,2e-06,1.4e-05,0.005723,0.00014
cell_type,clock tree buffers/BUFx12f_ASAP7_75t_L,315,1.83561,3.661662,0.001268,5.49854,0.024365
cell_type,clock tree buffers/BUFx2_ASAP7_75t_L,184,0.225523,0.057299,0.000123,0.282945,0.002372
cell_type,clock tree buffers/BUFx6f_ASAP7_75t_L,120,0.387707,0.911614,0.000242,1.299563,0.004641
cell_type,clock tree buffers/BUFx4f_ASAP7_75t_L,115,0.255886,0.505765,0.000154,0.761806,0.002965
cell_type,clock tree buffers/BUFx8_ASAP7_75t_L,16,0.014483,0.015204,3.8e-05,0.029725,0.000722
cell_type,clock gates/ICGx2_ASAP7_75t_L,142,0.198373,0.248223,0.000386,0.446982,0.005085
cell_type,clock gates/ICGx8DC_ASAP7_75t_L,18,0.093672,0.260138,0.000141,0.353952,0.001837
cell_type,repair buffers/INVx1_ASAP7_75t_R,684,0.017475,0.238408,2.5e-05,0.255909,0.000484
cell_type,repair buffers/INVx1_ASAP7_75t_L,571,0.013706,0.177899,0.000229,0.191834,0.002759
cell_type,repair buffers/INVx1_ASAP7_75t_SL,460,0.01117,0.074106,0.001894,0.087169,0.014122
cell_type,repair buffers/BUFx2_ASAP7_75t_R,399,0.045109,0.390395,4.1e-05,0.435546,0.000752
cell_type,repair buffers/INVx2_ASAP7_75t_SL,346,0.011977,0.113301,0.002869,0.128147,0.021244
cell_type,repair buffers/BUFx3_ASAP7_75t_SL,325,0.032571,0.154149,0.00547,0.19219,0.040019
cell_type,repair buffers/BUFx2_ASAP7_75t_L,281,0.024375,0.178779,0.00031,0.203464,0.003623
cell_type,repair buffers/INVx2_ASAP7_75t_L,274,0.007116,0.182133,0.000236,0.189485,0.002648
cell_type,repair buffers/BUFx12f_ASAP7_75t_L,272,0.0,0.0,0.002152,0.002152,0.021039
cell_type,repair buffers/BUFx2_ASAP7_75t_SL,251,0.02315,0.113695,0.002757,0.139602,0.020604
cell_type,repair buffers/INVx3_ASAP7_75t_SL,177,0.00865,0.077933,0.002353,0.088936,0.016301
cell_type,repair buffers/INVx2_ASAP7_75t_R,97,0.004508,0.167674,7e-06,0.172188,0.000137
cell_type,repair buffers/INVx3_ASAP7_75t_L,95,0.00367,0.073432,0.000124,0.077226,0.001377
cell_type,repair buffers/BUFx3_ASAP7_75t_L,92,0.009691,0.077391,0.000161,0.087244,0.001779
cell_type,repair buffers/BUFx4_ASAP7_75t_L,88,0.010679,0.11624,0.000185,0.127103,0.001985
cell_type,repair buffers/INVx4_ASAP7_75t_SL,87,0.005191,0.056105,0.001481,0.062776,0.010683
cell_type,repair buffers/BUFx4_ASAP7_75t_SL,59,0.005019,0.027625,0.001248,0.033892,0.008479
cell_type,repair buffers/BUFx4_ASAP7_75t_R,56,0.010255,0.079947,1.1e-05,0.090213,0.000185
cell_type,repair buffers/BUFx6f_ASAP7_75t_SL,47,0.009966,0.021939,0.0016,0.033505,0.011575
cell_type,repair buffers/BUFx3_ASAP7_75t_R,43,0.011408,0.099124,6e-06,0.110538,0.000122
cell_type,repair buffers/BUFx8_ASAP7_75t_R,39,0.029586,0.106527,1.1e-05,0.136124,0.000257
cell_type,repair buffers/BUFx5_ASAP7_75t_SL,36,0.008768,0.034891,0.000861,0.04452,0.006651
cell_type,repair buffers/INVx4_ASAP7_75t_L,33,0.001619,0.02666,5.9e-05,0.028338,0.000638
cell_type,repair buffers/BUFx5_ASAP7_75t_R,31,0.006067,0.041674,8e-06,0.047749,0.000132
cell_type,repair buffers/BUFx6f_ASAP7_75t_R,28,0.009411,0.060084,9e-06,0.069504,0.000158
cell_type,repair buffers/INVx3_ASAP7_75t_R,28,0.001629,0.038769,3e-06,0.040401,5.9e-05
cell_type,repair buffers/BUFx5_ASAP7_75t_L,25,0.008263,0.055708,6.3e-05,0.064034,0.000725
cell_type,repair buffers/INVx5_ASAP7_75t_SL,25,0.001495,0.009087,0.000532,0.011114,0.003837
cell_type,repair buffers/INVx5_ASAP7_75t_L,20,0.000894,0.010894,4.7e-05,0.011835,0.000483
cell_type,repair buffers/BUFx6f_ASAP7_75t_L,19,0.003119,0.021822,6.9e-05,0.025009,0.000735
cell_type,repair buffers/INVx4_ASAP7_75t_R,14,0.001178,0.03034,2e-06,0.03152,4e-05
cell_type,repair buffers/INVx5_ASAP7_75t_R,12,0.000669,0.013003,3e-06,0.013675,4.2e-05
cell_type,repair buffers/INVx6_ASAP7_75t_L,12,0.00156,0.038844,3.1e-05,0.040434,0.000348
cell_type,repair buffers/INVx8_ASAP7_75t_L,11,0.001035,0.015028,4.1e-05,0.016104,0.000425
cell_type,repair buffers/INVx6_ASAP7_75t_SL,10,0.002788,0.012237,0.000249,0.015273,0.001842
cell_type,repair buffers/BUFx8_ASAP7_75t_L,9,0.004526,0.038645,3.3e-05,0.043203,0.000406
cell_type,repair buffers/BUFx4f_ASAP7_75t_SL,8,0.001204,0.00505,0.000182,0.006435,0.001313
cell_type,repair buffers/BUFx10_ASAP7_75t_R,7,0.003059,0.013654,3e-06,0.016716,5.9e-05
cell_type,repair buffers/BUFx10_ASAP7_75t_L,6,0.003559,0.031078,2.9e-05,0.034666,0.000348
cell_type,repair buffers/INVx6_ASAP7_75t_R,4,1e-06,1.8e-05,1e-06,2e-05,1.7e-05
cell_type,repair buffers/BUFx10_ASAP7_75t_SL,3,0.001534,0.004196,0.000159,0.005889,0.001109
cell_type,repair buffers/BUFx4f_ASAP7_75t_L,3,0.000661,0.003571,7e-06,0.004239,7.7e-05
cell_type,repair buffers/BUFx8_ASAP7_75t_SL,2,0.000716,0.002435,7.2e-05,0.003224,0.000575
cell_type,repair buffers/CKINVDCx12_ASAP7_75t_R,2,0.000241,0.002186,1e-06,0.002427,1.7e-05
cell_type,repair buffers/INVx11_ASAP7_75t_L,2,0.00118,0.003782,9e-06,0.00497,0.000106
cell_type,repair buffers/INVx8_ASAP7_75t_R,2,0.000111,0.001401,1e-06,0.001513,1.1e-05
cell_type,repair buffers/INVx8_ASAP7_75t_SL,2,0.000795,0.002944,5.7e-05,0.003796,0.000491
cell_type,repair buffers/CKINVDCx12_ASAP7_75t_L,1,0.000959,0.013535,3e-06,0.014497,5.8e-05
cell_type,repair buffers/CKINVDCx14_ASAP7_75t_L,1,0.000204,0.00039,7e-06,0.0006,6.8e-05
cell_type,repair buffers/INVx13_ASAP7_75t_L,1,3e-05,0.000104,4e-06,0.000138,6.3e-05
cell_type,repair buffers/INVx13_ASAP7_75t_SL,1,0.0,0.0,6.7e-05,6.7e-05,0.000399
cell_type,hold buffers/BUFx2_ASAP7_75t_R,2500,0.567549,0.309708,0.000196,0.877453,0.004715
cell_type,hold buffers/BUFx2_ASAP7_75t_L,416,0.089591,0.027651,0.000318,0.11756,0.005363
cell_type,hold buffers/BUFx4_ASAP7_75t_L,30,0.012166,0.001892,4e-05,0.014097,0.000677
cell_type,hold buffers/BUFx3_ASAP7_75t_L,8,0.002356,0.000453,8e-06,0.002817,0.000155
cell_type,hold buffers/BUFx4_ASAP7_75t_R,1,0.000467,8e-05,0.0,0.000546,3e-06
cell_type,port buffers/BUFx2_ASAP7_75t_R,833,0.149911,0.249612,7.5e-05,0.399598,0.001571
cell_type,port buffers/BUFx2_ASAP7_75t_L,6,5.8e-05,4.8e-05,8e-06,0.000113,7.7e-05
cell_type,port buffers/BUFx4f_ASAP7_75t_L,2,0.0,0.0,5e-06,5e-06,5.2e-05
cell_type,port buffers/BUFx2_ASAP7_75t_SL,1,0.0,1e-06,1.4e-05,1.5e-05,8.2e-05
cell_type,port buffers/BUFx4_ASAP7_75t_SL,1,0.0,0.0,2.4e-05,2.4e-05,0.000144
cell_type,spare cells/BUFx2_ASAP7_75t_L,200,0.0,0.0,0.000264,0.000264,0.002578
cell_type,spare cells/INVx2_ASAP7_75t_L,200,0.0,0.0,0.000208,0.000208,0.001933
cell_type,spare cells/NAND2x1_ASAP7_75t_L,200,0.0,0.0,7.6e-05,7.6e-05,0.001448
cell_type,spare cells/NOR2x1_ASAP7_75t_L,200,0.0,0.0,0.000208,0.000208,0.001792
cell_type,spare cells/AOI21x1_ASAP7_75t_L,100,0.0,0.0,0.000107,0.000107,0.001223
cell_type,spare cells/AOI22x1_ASAP7_75t_L,100,0.0,0.0,7.6e-05,7.6e-05,0.001586
cell_type,spare cells/OAI21x1_ASAP7_75t_L,100,0.0,0.0,5.5e-05,5.5e-05,0.001305
cell_type,spare cells/OAI22x1_ASAP7_75t_L,100,0.0,0.0,7.6e-05,7.6e-05,0.001635
cell_type,spare cells/SDFHx1_ASAP7_75t_L,100,0.139362,0.0,0.000238,0.139601,0.002534
cell_type,spare cells/TIELOx1_ASAP7_75t_L,100,0.0,0.0,0.0,0.0,0.0
cell_type,macros/fakeregfile_64x64,8,0.0,0.101407,0.0,0.101407,
cell_type,macros/fakeram_256x64,2,0.0,0.005812,0.0,0.005812,
cell_type,fill/FILLERxp5_ASAP7_75t_L,12906,0.0,0.0,0.0,0.0,
cell_type,fill/FILLERxp5_ASAP7_75t_R,9977,0.0,0.0,0.0,0.0,
cell_type,fill/FILLER_ASAP7_75t_L,9257,0.0,0.0,0.0,0.0,
cell_type,fill/FILLER_ASAP7_75t_R,8082,0.0,0.0,0.0,0.0,
cell_type,fill/FILLERxp5_ASAP7_75t_SL,3438,0.0,0.0,0.0,0.0,
cell_type,fill/FILLER_ASAP7_75t_SL,2001,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx10_ASAP7_75t_L,11350,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx10_ASAP7_75t_R,11191,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx2_ASAP7_75t_L,5903,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx2_ASAP7_75t_R,4343,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx6_ASAP7_75t_L,4339,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx1_ASAP7_75t_L,4336,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx6_ASAP7_75t_R,3509,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx1_ASAP7_75t_R,3339,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx4_ASAP7_75t_L,3308,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx4_ASAP7_75t_R,2794,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx2_ASAP7_75t_SL,1223,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx10_ASAP7_75t_SL,1129,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx1_ASAP7_75t_SL,1039,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx6_ASAP7_75t_SL,782,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx4_ASAP7_75t_SL,690,0.0,0.0,0.0,0.0,
cell_type,taps/TAPCELL_ASAP7_75t_L,3859,0.0,0.0,0.0,0.0,
unit,u_apb,1132,0.038071,0.012155,0.000245,0.050472,0.003694
unit,u_descriptor_queue,3545,0.441581,0.138698,0.001876,0.582154,0.021486
unit,u_completion_queue,340,0.092339,0.02991,0.000346,0.122594,0.003179
unit,u_descriptor,2778,0.95784,0.311469,0.002918,1.272228,0.030726
unit,u_axi_read,3934,1.849467,1.33407,0.001751,3.185288,0.027111
unit,u_unpacker,9364,3.76691,2.757574,0.007929,6.532413,0.108014
unit,u_partition.u_pv*,192,0.050461,0.201952,3.4e-05,0.252447,0.000629
unit,u_partition (rest),4112,2.201524,1.470948,0.004766,3.677237,0.069504
unit,u_bank*,580,0.235905,0.908343,0.000259,1.144508,0.004137
unit,u_scatter.u_alloc,4285,1.403376,1.525043,0.010654,2.939073,0.100806
unit,u_scatter.u_window,18322,3.970462,4.532505,0.057224,8.560191,0.474099
unit,u_crossbar,2233,1.156614,1.187447,0.002702,2.346762,0.026126
unit,u_emitter.u_line_table,15994,5.332651,2.089904,0.027247,7.449801,0.236049
unit,u_emitter.u_credits,7969,2.05613,0.691987,0.013991,2.762107,0.106068
unit,u_emitter.u_output,4469,2.220983,0.873665,0.002584,3.097231,0.032908
unit,u_emitter (rest),2505,0.219076,0.161761,0.026295,0.407131,0.178287
unit,top,1917,0.226406,0.165851,0.001419,0.393676,0.017535
unit_class,u_apb/flops,230,0.028154,1.1e-05,6e-05,0.028225,0.000854
unit_class,u_apb/logic,734,9.7e-05,0.000314,7.1e-05,0.000482,0.001024
unit_class,u_apb/clock tree buffers,19,0.009388,0.011402,6.3e-05,0.020852,0.001205
unit_class,u_apb/clock gates,3,0.000381,0.000202,8e-06,0.000591,0.000107
unit_class,u_apb/repair buffers,36,1.8e-05,0.000163,2.8e-05,0.00021,0.000296
unit_class,u_apb/hold buffers,59,1.6e-05,5e-06,8e-06,2.9e-05,0.000111
unit_class,u_apb/port buffers,51,1.8e-05,5.8e-05,7e-06,8.3e-05,9.6e-05
unit_class,u_descriptor_queue/flops,970,0.376299,0.0,0.000329,0.376628,0.004315
unit_class,u_descriptor_queue/logic,2359,0.0,0.0,0.000961,0.000961,0.010277
unit_class,u_descriptor_queue/clock tree buffers,55,0.061714,0.134067,0.000172,0.195953,0.003313
unit_class,u_descriptor_queue/clock gates,7,0.003568,0.00463,1.9e-05,0.008217,0.000251
unit_class,u_descriptor_queue/repair buffers,113,0.0,0.0,0.000389,0.000389,0.003252
unit_class,u_descriptor_queue/hold buffers,35,0.0,0.0,5e-06,5e-06,6.6e-05
unit_class,u_descriptor_queue/port buffers,6,0.0,0.0,1e-06,1e-06,1.1e-05
unit_class,u_completion_queue/flops,70,0.069963,2e-06,3.8e-05,0.070002,0.000455
unit_class,u_completion_queue/logic,203,1e-05,3.3e-05,0.000229,0.000271,0.001578
unit_class,u_completion_queue/clock tree buffers,18,0.014727,0.013912,3.4e-05,0.028673,0.000651
unit_class,u_completion_queue/clock gates,7,0.007639,0.015962,1.9e-05,0.02362,0.000251
unit_class,u_completion_queue/repair buffers,33,0.0,1e-06,2.5e-05,2.6e-05,0.000228
unit_class,u_completion_queue/hold buffers,8,0.0,0.0,1e-06,1e-06,1.5e-05
unit_class,u_completion_queue/port buffers,1,0.0,0.0,0.0,0.0,2e-06
unit_class,u_descriptor/flops,483,0.676504,0.000358,0.000362,0.677225,0.004047
unit_class,u_descriptor/logic,2079,0.001819,0.003865,0.002191,0.007875,0.021841
unit_class,u_descriptor/clock tree buffers,127,0.253922,0.267971,0.000146,0.52204,0.00281
unit_class,u_descriptor/clock gates,17,0.025277,0.038075,4.6e-05,0.063399,0.000609
unit_class,u_descriptor/repair buffers,54,5.2e-05,0.001116,0.000166,0.001333,0.001352
unit_class,u_descriptor/hold buffers,13,0.000266,8.4e-05,5e-06,0.000355,5.8e-05
unit_class,u_descriptor/port buffers,5,0.0,0.0,1e-06,1e-06,9e-06
unit_class,u_axi_read/flops,735,1.152444,0.060964,0.000211,1.213619,0.002859
unit_class,u_axi_read/logic,1919,0.162534,0.457396,0.000889,0.62082,0.014286
unit_class,u_axi_read/clock tree buffers,55,0.20076,0.335558,0.000118,0.536436,0.002269
unit_class,u_axi_read/clock gates,10,0.01485,0.014273,2.7e-05,0.02915,0.000358
unit_class,u_axi_read/repair buffers,115,0.028256,0.308762,0.000332,0.33735,0.003707
unit_class,u_axi_read/hold buffers,839,0.217553,0.076097,0.00014,0.29379,0.003048
unit_class,u_axi_read/port buffers,261,0.073071,0.081019,3.3e-05,0.154123,0.000583
unit_class,u_unpacker/flops,1065,2.028425,0.186284,0.001409,2.216118,0.014452
unit_class,u_unpacker/logic,7793,1.463566,2.023756,0.005401,3.492723,0.082414
unit_class,u_unpacker/clock tree buffers,46,0.257284,0.49953,0.000152,0.756967,0.002926
unit_class,u_unpacker/clock gates,7,0.010325,0.007825,1.9e-05,0.018169,0.000251
unit_class,u_unpacker/repair buffers,409,0.006227,0.039855,0.000924,0.047006,0.007701
unit_class,u_unpacker/hold buffers,43,0.001082,0.000324,2.2e-05,0.001429,0.000268
unit_class,u_unpacker/port buffers,1,0.0,0.0,0.0,0.0,2e-06
unit_class,u_partition.u_pv*/logic,47,0.0,0.0,0.0,0.0,0.0
unit_class,u_partition.u_pv*/clock tree buffers,2,0.005763,0.014719,3e-06,0.020485,6.4e-05
unit_class,u_partition.u_pv*/clock gates,2,0.009847,0.028568,1.6e-05,0.03843,0.000204
unit_class,u_partition.u_pv*/repair buffers,65,0.0153,0.12297,5e-06,0.138276,0.000133
unit_class,u_partition.u_pv*/hold buffers,74,0.019551,0.029884,1e-05,0.049444,0.000228
unit_class,u_partition.u_pv*/macros,2,0.0,0.005812,0.0,0.005812,
unit_class,u_partition (rest)/flops,647,1.288236,0.161892,0.000382,1.450511,0.004349
unit_class,u_partition (rest)/logic,3181,0.753324,0.926007,0.003955,1.683286,0.059885
unit_class,u_partition (rest)/clock tree buffers,30,0.131453,0.314152,7.4e-05,0.445679,0.001431
unit_class,u_partition (rest)/clock gates,4,0.006033,0.004719,1.1e-05,0.010763,0.000143
unit_class,u_partition (rest)/repair buffers,144,0.009216,0.059459,0.000328,0.069003,0.003399
unit_class,u_partition (rest)/hold buffers,103,0.013262,0.004718,1.4e-05,0.017995,0.000291
unit_class,u_partition (rest)/port buffers,3,0.0,0.0,0.0,0.0,6e-06
unit_class,u_bank*/logic,16,0.0,0.0,1.1e-05,1.1e-05,0.000135
unit_class,u_bank*/clock tree buffers,4,0.009561,0.059259,5e-06,0.068825,0.000103
unit_class,u_bank*/clock gates,16,0.083825,0.23157,0.000126,0.315521,0.001633
unit_class,u_bank*/repair buffers,105,0.028416,0.396586,6.2e-05,0.425063,0.001066
unit_class,u_bank*/hold buffers,431,0.114104,0.119521,5.5e-05,0.23368,0.0012
unit_class,u_bank*/macros,8,0.0,0.101407,0.0,0.101407,
unit_class,u_scatter.u_alloc/flops,506,0.930031,0.149089,0.000199,1.079319,0.002463
unit_class,u_scatter.u_alloc/logic,3564,0.338712,1.074501,0.010032,1.423245,0.093424
unit_class,u_scatter.u_alloc/clock tree buffers,30,0.117526,0.23458,6.7e-05,0.352173,0.001289
unit_class,u_scatter.u_alloc/clock gates,4,0.005993,0.008283,1.1e-05,0.014287,0.000143
unit_class,u_scatter.u_alloc/repair buffers,161,0.010544,0.058408,0.000342,0.069294,0.003427
unit_class,u_scatter.u_alloc/hold buffers,16,0.00057,0.000182,3e-06,0.000755,5.2e-05
unit_class,u_scatter.u_alloc/port buffers,4,0.0,0.0,1e-06,1e-06,8e-06
unit_class,u_scatter.u_window/flops,1315,2.027009,0.438855,0.001058,2.466922,0.011476
unit_class,u_scatter.u_window/logic,14565,1.447471,1.743043,0.03928,3.229794,0.336088
unit_class,u_scatter.u_window/clock tree buffers,43,0.281509,0.633638,0.000166,0.915314,0.003197
unit_class,u_scatter.u_window/clock gates,3,0.004442,0.005395,8e-06,0.009845,0.000107
unit_class,u_scatter.u_window/repair buffers,2346,0.206648,1.710505,0.016699,1.933852,0.12304
unit_class,u_scatter.u_window/hold buffers,41,0.003382,0.00107,1.2e-05,0.004464,0.000174
unit_class,u_scatter.u_window/port buffers,9,0.0,0.0,1e-06,1e-06,1.7e-05
unit_class,u_crossbar/flops,320,0.66826,0.251634,0.000528,0.920423,0.005275
unit_class,u_crossbar/logic,874,0.109487,0.584422,0.001378,0.695287,0.01302
unit_class,u_crossbar/clock tree buffers,30,0.115074,0.208231,6.8e-05,0.323373,0.001315
unit_class,u_crossbar/clock gates,9,0.013542,0.016111,2.4e-05,0.029677,0.000322
unit_class,u_crossbar/repair buffers,130,0.013745,0.037759,0.000621,0.052124,0.004272
unit_class,u_crossbar/hold buffers,870,0.236505,0.089291,8.2e-05,0.325879,0.001922
unit_class,u_emitter.u_line_table/flops,3136,4.372096,0.016311,0.002154,4.390561,0.024376
unit_class,u_emitter.u_line_table/logic,11673,0.161866,0.352468,0.021636,0.53597,0.175735
unit_class,u_emitter.u_line_table/clock tree buffers,183,0.709244,1.367075,0.000419,2.076738,0.008057
unit_class,u_emitter.u_line_table/clock gates,32,0.048867,0.074144,8.7e-05,0.123098,0.001146
unit_class,u_emitter.u_line_table/repair buffers,808,0.031691,0.277474,0.002906,0.312071,0.026058
unit_class,u_emitter.u_line_table/hold buffers,142,0.008888,0.002432,3.9e-05,0.011359,0.000615
unit_class,u_emitter.u_line_table/port buffers,20,0.0,0.0,5e-06,5e-06,6.2e-05
unit_class,u_emitter.u_credits/flops,1165,1.637053,0.015212,0.000444,1.652709,0.005624
unit_class,u_emitter.u_credits/logic,6438,0.052691,0.086325,0.012764,0.151779,0.090926
unit_class,u_emitter.u_credits/clock tree buffers,50,0.309047,0.52945,0.000186,0.838683,0.003571
unit_class,u_emitter.u_credits/clock gates,34,0.049945,0.049159,9.2e-05,0.099196,0.001218
unit_class,u_emitter.u_credits/repair buffers,201,0.001017,0.00539,0.00048,0.006887,0.004334
unit_class,u_emitter.u_credits/hold buffers,67,0.00486,0.001467,2.4e-05,0.00635,0.000368
unit_class,u_emitter.u_credits/port buffers,14,0.001518,0.004984,1e-06,0.006503,2.6e-05
unit_class,u_emitter.u_output/flops,1131,1.754887,0.063372,0.000454,1.818714,0.005626
unit_class,u_emitter.u_output/logic,2876,0.178862,0.26006,0.001284,0.440205,0.017178
unit_class,u_emitter.u_output/clock tree buffers,52,0.226732,0.502395,0.000134,0.729261,0.002578
unit_class,u_emitter.u_output/clock gates,4,0.006006,0.007688,1.1e-05,0.013704,0.000143
unit_class,u_emitter.u_output/repair buffers,194,0.002406,0.025442,0.000536,0.028384,0.004748
unit_class,u_emitter.u_output/hold buffers,211,0.05209,0.014708,0.000141,0.066939,0.002491
unit_class,u_emitter.u_output/port buffers,1,0.0,0.0,2.4e-05,2.4e-05,0.000144
unit_class,u_emitter (rest)/flops,54,0.094111,0.012219,0.000122,0.106452,0.001226
unit_class,u_emitter (rest)/logic,2269,0.101049,0.109405,0.024227,0.234681,0.162497
unit_class,u_emitter (rest)/clock tree buffers,3,0.013407,0.023469,8e-06,0.036884,0.000155
unit_class,u_emitter (rest)/clock gates,1,0.001505,0.001757,3e-06,0.003265,3.6e-05
unit_class,u_emitter (rest)/repair buffers,177,0.009003,0.014911,0.001935,0.025849,0.014372
unit_class,u_emitter (rest)/hold buffers,1,0.0,0.0,0.0,0.0,2e-06
unit_class,top/flops,12,0.009529,0.0,2.5e-05,0.009554,0.000254
unit_class,top/logic,23,4.9e-05,8.4e-05,2.5e-05,0.000158,0.000133
unit_class,top/clock tree buffers,3,0.002099,0.002138,7e-06,0.004243,0.000129
unit_class,top/repair buffers,10,4e-06,2.9e-05,2e-06,3.5e-05,2.2e-05
unit_class,top/hold buffers,2,0.0,0.0,0.0,0.0,4e-06
unit_class,top/port buffers,467,0.075363,0.1636,5.1e-05,0.239014,0.00096
unit_class,top/spare cells,1400,0.139362,0.0,0.001308,0.140671,0.016033
narrow,flops,11939,17.252363,1.356204,0.008016,18.616583,0.090183
narrow,logic,62216,5.00361,7.727242,0.125567,12.85642,1.096821
narrow,clock tree buffers,566,2.493686,5.094247,0.001701,7.589634,0.032693
narrow,clock gates,160,0.292045,0.508362,0.000527,0.800934,0.006922
narrow,repair buffers,5032,0.356307,3.010676,0.025753,3.392737,0.201086
narrow,hold buffers,2955,0.672129,0.339783,0.000562,1.012474,0.010912
narrow,port buffers,793,0.149655,0.249549,0.00011,0.399314,0.00174
narrow,macros,10,0.0,0.107219,0.0,0.107219,
narrow,fill,45661,0.0,0.0,0.0,0.0,
narrow,decap,59275,0.0,0.0,0.0,0.0,
narrow,taps,3859,0.0,0.0,0.0,0.0,
