# Written by scripts/power_report.py from release 2.0, run 033's build of commit 362dfdc
kind,name,cells,internal_mw,switching_mw,leakage_tt_mw,total_mw,leakage_ss_mw
class,flops,11839,17.666308,1.365624,0.030263,19.062195,0.300326
class,logic,60197,4.94826,7.756005,0.153976,12.85824,1.349236
class,clock tree buffers,744,4.344217,5.614679,0.002981,9.961878,0.057291
class,clock gates,160,0.283495,0.459353,0.000527,0.743376,0.006922
class,repair buffers,5012,0.511665,3.100927,0.036175,3.648767,0.281317
class,hold buffers,5042,1.257846,0.390801,0.005874,1.654521,0.084515
class,port buffers,843,0.188297,0.252078,0.00089,0.441266,0.012556
class,spare cells,1400,0.138807,0.0,0.001308,0.140116,0.016033
class,macros,10,0.0,0.107616,0.0,0.107616,
class,fill,44835,0.0,0.0,0.0,0.0,
class,decap,58457,0.0,0.0,0.0,0.0,
class,taps,3859,0.0,0.0,0.0,0.0,
total,standard cells,85237,29.338895,18.939468,0.231995,48.510358,2.108197
slvt,SLVT cells,13095,1.074198,2.451891,0.141697,3.667786,1.027531
total,table,192398,29.338895,19.047084,0.231995,48.617974,2.108197
total,macros counted beyond the table,10,,,,30.0,
total,block,,,,,78.617974,
signoff,power_mw,,,,,78.617974,
signoff,macro_power_mw,,,,,30.107616,
rule,master FILLER*,44835,0.0,0.0,0.0,0.0,
rule,master DECAP*,58457,0.0,0.0,0.0,0.0,
rule,master TAPCELL*,3859,0.0,0.0,0.0,0.0,
rule,master fakeram_256x64 or fakeregfile_64x64,10,0.0,0.107616,0.0,0.107616,
rule,name spare_*,1400,0.138807,0.0,0.001308,0.140116,0.016033
rule,master ICG*,160,0.283495,0.459353,0.000527,0.743376,0.006922
rule,master SDFH* or DFF*,11839,17.666308,1.365624,0.030263,19.062195,0.300326
rule,name clkbuf_*,740,4.33941,5.613375,0.002979,9.955764,0.057239
rule,name eco_skew_*,4,0.004807,0.001304,3e-06,0.006114,5.2e-05
rule,buffer or inverter reaching a clock pin,0,0.0,0.0,0.0,0.0,
rule,name hold*,5042,1.257846,0.390801,0.005874,1.654521,0.084515
rule,name rebuffer*,4987,0.507436,3.067552,0.03614,3.611128,0.280882
rule,name load_slew*,25,0.004229,0.033375,3.5e-05,0.037639,0.000435
rule,name input* or output*,793,0.18794,0.251959,0.000828,0.440728,0.011886
rule,"name scan_out_buffer_*, scan_en_port_buffer*, test_mode_port_buffer*",50,0.000357,0.000119,6.2e-05,0.000538,0.00067
rule,name remap*,452,0.07393,0.075972,0.00365,0.153551,0.029191
rule,every other cell,59745,4.874329,7.680033,0.150326,12.704689,1.320046
cell_type,flops/SDFHx1_ASAP7_75t_L,11761,17.556277,1.362129,0.030023,18.948428,0.297977
cell_type,flops/SDFHx2_ASAP7_75t_L,66,0.097912,0.003494,0.000204,0.101609,0.001992
cell_type,flops/DFFASRHQNx1_ASAP7_75t_L,8,0.006445,0.0,2.2e-05,0.006467,0.000218
cell_type,flops/SDFHx3_ASAP7_75t_L,4,0.005675,2e-06,1.4e-05,0.005691,0.00014
cell_type,clock tree buffers/BUFx12f_ASAP7_75t_L,740,4.33941,5.613375,0.002979,9.955764,0.057239
cell_type,clock tree buffers/BUFx2_ASAP7_75t_L,4,0.004807,0.001304,3e-06,0.006114,5.2e-05
cell_type,clock gates/ICGx2_ASAP7_75t_L,142,0.198797,0.198982,0.000386,0.398165,0.005085
cell_type,clock gates/ICGx8DC_ASAP7_75t_L,18,0.084698,0.260371,0.000141,0.345211,0.001837
cell_type,repair buffers/INVx1_ASAP7_75t_L,880,0.032831,0.203392,0.000329,0.236551,0.004252
cell_type,repair buffers/INVx1_ASAP7_75t_SL,450,0.011877,0.081076,0.001769,0.094721,0.013815
cell_type,repair buffers/BUFx3_ASAP7_75t_SL,447,0.045522,0.208964,0.007757,0.262243,0.055041
cell_type,repair buffers/INVx2_ASAP7_75t_SL,418,0.021677,0.162739,0.003435,0.187851,0.025664
cell_type,repair buffers/BUFx12f_ASAP7_75t_L,330,0.067738,0.156503,0.002448,0.226689,0.025526
cell_type,repair buffers/INVx2_ASAP7_75t_L,271,0.012005,0.181804,0.00021,0.194019,0.002619
cell_type,repair buffers/BUFx2_ASAP7_75t_L,250,0.027137,0.173439,0.000263,0.200839,0.003223
cell_type,repair buffers/INVx3_ASAP7_75t_SL,227,0.010511,0.10217,0.002973,0.115654,0.020906
cell_type,repair buffers/BUFx2_ASAP7_75t_SL,220,0.015845,0.066838,0.002441,0.085124,0.01806
cell_type,repair buffers/BUFx3_ASAP7_75t_L,215,0.037087,0.229759,0.000339,0.267185,0.004158
cell_type,repair buffers/INVx3_ASAP7_75t_L,204,0.012995,0.17027,0.000252,0.183516,0.002957
cell_type,repair buffers/INVx4_ASAP7_75t_L,143,0.012601,0.166442,0.000246,0.179289,0.002764
cell_type,repair buffers/INVx4_ASAP7_75t_SL,136,0.006529,0.06514,0.002455,0.074125,0.0167
cell_type,repair buffers/BUFx4_ASAP7_75t_L,124,0.024737,0.154657,0.000224,0.179618,0.002798
cell_type,repair buffers/BUFx6f_ASAP7_75t_SL,86,0.014813,0.048802,0.003031,0.066645,0.02118
cell_type,repair buffers/BUFx5_ASAP7_75t_SL,85,0.018993,0.093827,0.002103,0.114923,0.015704
cell_type,repair buffers/BUFx6f_ASAP7_75t_L,75,0.030357,0.190377,0.000233,0.220967,0.002901
cell_type,repair buffers/INVx5_ASAP7_75t_L,54,0.005663,0.059171,0.000117,0.064951,0.001305
cell_type,repair buffers/INVx5_ASAP7_75t_SL,54,0.004554,0.036329,0.001244,0.042127,0.008289
cell_type,repair buffers/BUFx5_ASAP7_75t_L,50,0.017466,0.098661,0.000112,0.116239,0.00145
cell_type,repair buffers/BUFx4_ASAP7_75t_SL,49,0.005047,0.027503,0.001091,0.033641,0.007042
cell_type,repair buffers/BUFx8_ASAP7_75t_L,44,0.01176,0.058442,0.000171,0.070373,0.001985
cell_type,repair buffers/BUFx10_ASAP7_75t_L,32,0.016543,0.076245,0.000151,0.092939,0.001856
cell_type,repair buffers/INVx8_ASAP7_75t_L,26,0.002915,0.019779,9.3e-05,0.022787,0.001005
cell_type,repair buffers/BUFx4f_ASAP7_75t_SL,24,0.001735,0.008072,0.000612,0.010419,0.00394
cell_type,repair buffers/INVx6_ASAP7_75t_SL,23,0.007878,0.044136,0.000572,0.052586,0.004236
cell_type,repair buffers/INVx6_ASAP7_75t_L,20,0.002065,0.022131,5.2e-05,0.024248,0.00058
cell_type,repair buffers/BUFx4f_ASAP7_75t_L,18,0.002766,0.015733,3.9e-05,0.018538,0.000464
cell_type,repair buffers/INVx11_ASAP7_75t_L,13,0.003913,0.043558,5.9e-05,0.047531,0.000691
cell_type,repair buffers/BUFx16f_ASAP7_75t_L,12,0.010805,0.046625,9.1e-05,0.057521,0.00116
cell_type,repair buffers/BUFx12f_ASAP7_75t_SL,9,0.004743,0.01959,0.000658,0.024991,0.004433
cell_type,repair buffers/BUFx12_ASAP7_75t_L,5,0.004021,0.031197,2.6e-05,0.035243,0.000338
cell_type,repair buffers/INVx13_ASAP7_75t_L,5,0.00291,0.017599,2.6e-05,0.020535,0.000314
cell_type,repair buffers/INVx8_ASAP7_75t_SL,5,0.000789,0.002252,0.000192,0.003234,0.001228
cell_type,repair buffers/BUFx10_ASAP7_75t_SL,4,0.000944,0.003539,0.0002,0.004684,0.001478
cell_type,repair buffers/BUFx8_ASAP7_75t_SL,1,1.9e-05,8e-05,4.6e-05,0.000145,0.000287
cell_type,repair buffers/CKINVDCx16_ASAP7_75t_L,1,0.001731,0.013632,4e-06,0.015368,7.7e-05
cell_type,repair buffers/CKINVDCx16_ASAP7_75t_SL,1,0.000139,0.000444,7.7e-05,0.00066,0.000491
cell_type,repair buffers/INVx13_ASAP7_75t_SL,1,4e-06,1.1e-05,3.5e-05,5.1e-05,0.000399
cell_type,hold buffers/BUFx2_ASAP7_75t_L,3030,0.415525,0.237377,0.002941,0.655843,0.039061
cell_type,hold buffers/BUFx4_ASAP7_75t_L,2011,0.841991,0.148566,0.002926,0.993483,0.045372
cell_type,hold buffers/BUFx2_ASAP7_75t_SL,1,0.00033,0.004858,7e-06,0.005194,8.2e-05
cell_type,port buffers/BUFx2_ASAP7_75t_L,698,0.124538,0.217241,0.000633,0.342412,0.008998
cell_type,port buffers/BUFx4_ASAP7_75t_L,140,0.063759,0.034837,0.000196,0.098791,0.003159
cell_type,port buffers/BUFx4f_ASAP7_75t_L,2,0.0,0.0,5e-06,5e-06,5.2e-05
cell_type,port buffers/BUFx2_ASAP7_75t_SL,1,0.0,1e-06,1.4e-05,1.5e-05,8.2e-05
cell_type,port buffers/BUFx3_ASAP7_75t_L,1,0.0,0.0,2e-06,2e-06,1.9e-05
cell_type,port buffers/BUFx6f_ASAP7_75t_SL,1,0.0,0.0,4.1e-05,4.1e-05,0.000246
cell_type,spare cells/BUFx2_ASAP7_75t_L,200,0.0,0.0,0.000264,0.000264,0.002578
cell_type,spare cells/INVx2_ASAP7_75t_L,200,0.0,0.0,0.000208,0.000208,0.001933
cell_type,spare cells/NAND2x1_ASAP7_75t_L,200,0.0,0.0,7.6e-05,7.6e-05,0.001448
cell_type,spare cells/NOR2x1_ASAP7_75t_L,200,0.0,0.0,0.000208,0.000208,0.001792
cell_type,spare cells/AOI21x1_ASAP7_75t_L,100,0.0,0.0,0.000107,0.000107,0.001223
cell_type,spare cells/AOI22x1_ASAP7_75t_L,100,0.0,0.0,7.6e-05,7.6e-05,0.001586
cell_type,spare cells/OAI21x1_ASAP7_75t_L,100,0.0,0.0,5.5e-05,5.5e-05,0.001305
cell_type,spare cells/OAI22x1_ASAP7_75t_L,100,0.0,0.0,7.6e-05,7.6e-05,0.001635
cell_type,spare cells/SDFHx1_ASAP7_75t_L,100,0.138807,0.0,0.000238,0.139046,0.002534
cell_type,spare cells/TIELOx1_ASAP7_75t_L,100,0.0,0.0,0.0,0.0,0.0
cell_type,macros/fakeregfile_64x64,8,0.0,0.101749,0.0,0.101749,
cell_type,macros/fakeram_256x64,2,0.0,0.005867,0.0,0.005867,
cell_type,fill/FILLERxp5_ASAP7_75t_L,22074,0.0,0.0,0.0,0.0,
cell_type,fill/FILLER_ASAP7_75t_L,16049,0.0,0.0,0.0,0.0,
cell_type,fill/FILLERxp5_ASAP7_75t_SL,4069,0.0,0.0,0.0,0.0,
cell_type,fill/FILLER_ASAP7_75t_SL,2643,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx10_ASAP7_75t_L,21361,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx2_ASAP7_75t_L,9987,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx6_ASAP7_75t_L,7736,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx1_ASAP7_75t_L,7432,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx4_ASAP7_75t_L,5853,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx2_ASAP7_75t_SL,1519,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx10_ASAP7_75t_SL,1482,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx1_ASAP7_75t_SL,1264,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx6_ASAP7_75t_SL,981,0.0,0.0,0.0,0.0,
cell_type,decap/DECAPx4_ASAP7_75t_SL,842,0.0,0.0,0.0,0.0,
cell_type,taps/TAPCELL_ASAP7_75t_L,3859,0.0,0.0,0.0,0.0,
unit,u_apb,1181,0.043989,0.013629,0.001723,0.059341,0.018332
unit,u_descriptor_queue,4037,0.50149,0.144134,0.006628,0.652251,0.066882
unit,u_completion_queue,336,0.130834,0.041688,0.00108,0.173602,0.009329
unit,u_descriptor,2794,1.102009,0.351088,0.005451,1.458549,0.053042
unit,u_axi_read,4419,2.368044,1.457822,0.005908,3.831774,0.081873
unit,u_unpacker,9489,3.952842,2.820116,0.012111,6.78507,0.14602
unit,u_partition.u_pv*,210,0.077774,0.195113,0.000153,0.273041,0.002833
unit,u_partition (rest),4324,2.490145,1.46381,0.008441,3.962396,0.112989
unit,u_bank*,440,0.26771,0.901516,0.000595,1.169821,0.009477
unit,u_scatter.u_alloc,4373,1.56674,1.588212,0.012764,3.167716,0.123248
unit,u_scatter.u_window,18287,4.310874,4.711584,0.077183,9.099642,0.635961
unit,u_crossbar,2089,1.405512,1.187874,0.003857,2.597242,0.045145
unit,u_emitter.u_line_table,16166,6.030568,2.252255,0.040853,8.323677,0.365985
unit,u_emitter.u_credits,8158,2.158626,0.700149,0.021396,2.880171,0.165641
unit,u_emitter.u_output,4853,2.468366,0.900658,0.008828,3.377852,0.08879
unit,u_emitter (rest),2155,0.213458,0.148847,0.02312,0.385425,0.158498
unit,top,1936,0.249914,0.168588,0.001905,0.420407,0.024153
unit_class,u_apb/flops,230,0.028923,9e-06,0.00058,0.029513,0.005827
unit_class,u_apb/logic,734,0.000123,0.000327,0.000702,0.001153,0.00724
unit_class,u_apb/clock tree buffers,25,0.014497,0.012861,0.000101,0.027459,0.001934
unit_class,u_apb/clock gates,3,0.000381,0.000202,8e-06,0.000591,0.000107
unit_class,u_apb/repair buffers,36,2.7e-05,0.000172,9.1e-05,0.00029,0.000883
unit_class,u_apb/hold buffers,101,1.8e-05,5e-06,0.000154,0.000176,0.001476
unit_class,u_apb/port buffers,52,1.8e-05,5.3e-05,8.7e-05,0.000159,0.000864
unit_class,u_descriptor_queue/flops,970,0.387613,0.0,0.002452,0.390064,0.024576
unit_class,u_descriptor_queue/logic,2359,0.0,0.0,0.002196,0.002196,0.022994
unit_class,u_descriptor_queue/clock tree buffers,61,0.110201,0.139326,0.000246,0.249773,0.004718
unit_class,u_descriptor_queue/clock gates,7,0.003664,0.004804,1.9e-05,0.008487,0.000251
unit_class,u_descriptor_queue/repair buffers,113,0.0,0.0,0.000989,0.000989,0.007437
unit_class,u_descriptor_queue/hold buffers,516,1.2e-05,4e-06,0.00071,0.000726,0.006758
unit_class,u_descriptor_queue/port buffers,11,0.0,0.0,1.5e-05,1.5e-05,0.000148
unit_class,u_completion_queue/flops,70,0.072261,2e-06,0.000175,0.072437,0.001774
unit_class,u_completion_queue/logic,203,1.1e-05,3.4e-05,0.00076,0.000804,0.005507
unit_class,u_completion_queue/clock tree buffers,16,0.050923,0.033475,6.4e-05,0.084463,0.001238
unit_class,u_completion_queue/clock gates,7,0.007638,0.008176,1.9e-05,0.015833,0.000251
unit_class,u_completion_queue/repair buffers,34,0.0,2e-06,5.4e-05,5.6e-05,0.000484
unit_class,u_completion_queue/hold buffers,6,0.0,0.0,8e-06,8e-06,7.7e-05
unit_class,u_descriptor/flops,483,0.69341,0.000316,0.001217,0.694943,0.012242
unit_class,u_descriptor/logic,2085,0.001872,0.003394,0.003443,0.008709,0.031548
unit_class,u_descriptor/clock tree buffers,58,0.38126,0.320699,0.000233,0.702193,0.004486
unit_class,u_descriptor/clock gates,17,0.025321,0.025047,4.6e-05,0.050414,0.000609
unit_class,u_descriptor/repair buffers,51,0.00014,0.00163,0.000343,0.002113,0.002539
unit_class,u_descriptor/hold buffers,100,7e-06,2e-06,0.000168,0.000177,0.001618
unit_class,u_axi_read/flops,735,1.203383,0.057251,0.0019,1.262534,0.018622
unit_class,u_axi_read/logic,1917,0.172906,0.4811,0.001543,0.655549,0.022387
unit_class,u_axi_read/clock tree buffers,48,0.319548,0.389601,0.000193,0.709341,0.003713
unit_class,u_axi_read/clock gates,10,0.015007,0.014075,2.7e-05,0.029109,0.000358
unit_class,u_axi_read/repair buffers,111,0.049356,0.322107,0.000684,0.372147,0.00768
unit_class,u_axi_read/hold buffers,1337,0.501769,0.110591,0.001313,0.613673,0.024595
unit_class,u_axi_read/port buffers,261,0.106076,0.083097,0.000247,0.18942,0.004517
unit_class,u_unpacker/flops,1065,2.078507,0.18305,0.002762,2.26432,0.02708
unit_class,u_unpacker/logic,7801,1.458056,2.027779,0.006742,3.492578,0.095814
unit_class,u_unpacker/clock tree buffers,58,0.379222,0.546808,0.000227,0.926257,0.004357
unit_class,u_unpacker/clock gates,7,0.010738,0.008397,1.9e-05,0.019154,0.000251
unit_class,u_unpacker/repair buffers,415,0.008856,0.049673,0.002188,0.060717,0.016375
unit_class,u_unpacker/hold buffers,142,0.017462,0.004409,0.000173,0.022043,0.00213
unit_class,u_unpacker/port buffers,1,0.0,0.0,1e-06,1e-06,1.3e-05
unit_class,u_partition.u_pv*/logic,47,0.0,0.0,0.0,0.0,0.0
unit_class,u_partition.u_pv*/clock tree buffers,2,0.013163,0.014945,8e-06,0.028116,0.000155
unit_class,u_partition.u_pv*/clock gates,2,0.009481,0.028649,1.6e-05,0.038146,0.000204
unit_class,u_partition.u_pv*/repair buffers,59,0.020188,0.112336,4.6e-05,0.13257,0.000881
unit_class,u_partition.u_pv*/hold buffers,98,0.034943,0.033316,8.3e-05,0.068342,0.001592
unit_class,u_partition.u_pv*/macros,2,0.0,0.005867,0.0,0.005867,
unit_class,u_partition (rest)/flops,647,1.345368,0.154919,0.001681,1.501968,0.016397
unit_class,u_partition (rest)/logic,3181,0.825978,0.889291,0.005893,1.721162,0.084496
unit_class,u_partition (rest)/clock tree buffers,36,0.229484,0.328981,0.000138,0.558603,0.002656
unit_class,u_partition (rest)/clock gates,4,0.006184,0.003678,1.1e-05,0.009873,0.000143
unit_class,u_partition (rest)/repair buffers,153,0.012469,0.066805,0.000451,0.079725,0.004791
unit_class,u_partition (rest)/hold buffers,302,0.070661,0.020137,0.000265,0.091063,0.004493
unit_class,u_partition (rest)/port buffers,1,0.0,0.0,1e-06,1e-06,1.3e-05
unit_class,u_bank*/logic,16,0.0,0.0,1.1e-05,1.1e-05,0.000135
unit_class,u_bank*/clock tree buffers,5,0.033509,0.061716,2e-05,0.095246,0.000387
unit_class,u_bank*/clock gates,16,0.075217,0.231722,0.000126,0.307064,0.001633
unit_class,u_bank*/repair buffers,100,0.040892,0.405149,0.000149,0.446191,0.002241
unit_class,u_bank*/hold buffers,295,0.118092,0.101179,0.000289,0.21956,0.005081
unit_class,u_bank*/macros,8,0.0,0.101749,0.0,0.101749,
unit_class,u_scatter.u_alloc/flops,506,0.973329,0.148927,0.001316,1.123572,0.01282
unit_class,u_scatter.u_alloc/logic,3567,0.35872,1.131136,0.010773,1.500629,0.102279
unit_class,u_scatter.u_alloc/clock tree buffers,29,0.193724,0.250261,0.000117,0.444102,0.002243
unit_class,u_scatter.u_alloc/clock gates,4,0.005876,0.005095,1.1e-05,0.010982,0.000143
unit_class,u_scatter.u_alloc/repair buffers,157,0.009577,0.047044,0.000413,0.057034,0.003939
unit_class,u_scatter.u_alloc/hold buffers,108,0.025514,0.005749,0.00013,0.031393,0.001798
unit_class,u_scatter.u_alloc/port buffers,2,0.0,0.0,3e-06,3e-06,2.6e-05
unit_class,u_scatter.u_window/flops,1315,2.088872,0.460663,0.0034,2.552935,0.03338
unit_class,u_scatter.u_window/logic,14462,1.51572,1.840182,0.051902,3.407804,0.43505
unit_class,u_scatter.u_window/clock tree buffers,54,0.370322,0.659286,0.000217,1.029825,0.004177
unit_class,u_scatter.u_window/clock gates,3,0.004515,0.00533,8e-06,0.009853,0.000107
unit_class,u_scatter.u_window/repair buffers,2333,0.305332,1.739975,0.021495,2.066802,0.16112
unit_class,u_scatter.u_window/hold buffers,110,0.026113,0.006148,0.000146,0.032408,0.001989
unit_class,u_scatter.u_window/port buffers,10,0.0,0.0,1.4e-05,1.4e-05,0.000139
unit_class,u_crossbar/flops,320,0.680043,0.265217,0.000834,0.946095,0.008108
unit_class,u_crossbar/logic,848,0.115868,0.561683,0.001412,0.678963,0.01584
unit_class,u_crossbar/clock tree buffers,44,0.290612,0.239561,0.000177,0.53035,0.003403
unit_class,u_crossbar/clock gates,9,0.013177,0.013019,2.4e-05,0.02622,0.000322
unit_class,u_crossbar/repair buffers,130,0.01042,0.032135,0.000724,0.043278,0.005028
unit_class,u_crossbar/hold buffers,738,0.295392,0.07626,0.000684,0.372336,0.012444
unit_class,u_emitter.u_line_table/flops,3136,4.495494,0.015885,0.007932,4.519311,0.079628
unit_class,u_emitter.u_line_table/logic,11612,0.164994,0.36727,0.027773,0.560037,0.230849
unit_class,u_emitter.u_line_table/clock tree buffers,191,1.261046,1.532778,0.000769,2.794593,0.014774
unit_class,u_emitter.u_line_table/clock gates,32,0.046849,0.046459,8.7e-05,0.093395,0.001146
unit_class,u_emitter.u_line_table/repair buffers,765,0.04529,0.285174,0.003671,0.334135,0.032939
unit_class,u_emitter.u_line_table/hold buffers,410,0.016896,0.004688,0.000588,0.022172,0.00632
unit_class,u_emitter.u_line_table/port buffers,20,0.0,0.0,3.4e-05,3.4e-05,0.000329
unit_class,u_emitter.u_credits/flops,1165,1.693877,0.01459,0.002949,1.711416,0.029521
unit_class,u_emitter.u_credits/logic,6537,0.055262,0.087936,0.017141,0.160339,0.121585
unit_class,u_emitter.u_credits/clock tree buffers,52,0.346316,0.527918,0.000209,0.874443,0.004022
unit_class,u_emitter.u_credits/clock gates,34,0.05192,0.057366,9.2e-05,0.109379,0.001218
unit_class,u_emitter.u_credits/repair buffers,206,0.00115,0.005675,0.000766,0.007591,0.006727
unit_class,u_emitter.u_credits/hold buffers,148,0.008268,0.001703,0.000221,0.010192,0.002353
unit_class,u_emitter.u_credits/port buffers,16,0.001833,0.004961,1.8e-05,0.006811,0.000216
unit_class,u_emitter.u_output/flops,1131,1.821584,0.052437,0.002891,1.876912,0.028655
unit_class,u_emitter.u_output/logic,2865,0.184822,0.264796,0.002244,0.451862,0.027965
unit_class,u_emitter.u_output/clock tree buffers,46,0.309561,0.527158,0.000185,0.836904,0.003558
unit_class,u_emitter.u_output/clock gates,4,0.00606,0.005808,1.1e-05,0.01188,0.000143
unit_class,u_emitter.u_output/repair buffers,183,0.003641,0.023849,0.002524,0.030014,0.016545
unit_class,u_emitter.u_output/hold buffers,623,0.142698,0.02661,0.000931,0.170239,0.011677
unit_class,u_emitter.u_output/port buffers,1,0.0,0.0,4.1e-05,4.1e-05,0.000246
unit_class,u_emitter (rest)/flops,54,0.094048,0.01236,0.000139,0.106546,0.001378
unit_class,u_emitter (rest)/logic,1939,0.093855,0.100987,0.021394,0.216236,0.145264
unit_class,u_emitter (rest)/clock tree buffers,3,0.019765,0.024806,1.2e-05,0.044584,0.000232
unit_class,u_emitter (rest)/clock gates,1,0.001466,0.001526,3e-06,0.002995,3.6e-05
unit_class,u_emitter (rest)/repair buffers,154,0.004323,0.009168,0.001568,0.015059,0.011536
unit_class,u_emitter (rest)/hold buffers,4,0.0,0.0,5e-06,5e-06,5.2e-05
unit_class,top/flops,12,0.009596,0.0,3.2e-05,0.009628,0.000319
unit_class,top/logic,24,7.1e-05,9e-05,4.6e-05,0.000207,0.000284
unit_class,top/clock tree buffers,16,0.021063,0.004499,6.4e-05,0.025626,0.001238
unit_class,top/repair buffers,12,5e-06,3.3e-05,1.8e-05,5.6e-05,0.000172
unit_class,top/hold buffers,4,0.0,0.0,6e-06,6e-06,6.1e-05
unit_class,top/port buffers,468,0.08037,0.163967,0.000429,0.244766,0.006046
unit_class,top/spare cells,1400,0.138807,0.0,0.001308,0.140116,0.016033
narrow,flops,11939,17.805115,1.365624,0.030501,19.201241,0.30286
narrow,logic,61576,4.957653,7.790802,0.155146,12.903601,1.363893
narrow,clock tree buffers,740,4.33941,5.613375,0.002979,9.955764,0.057239
narrow,clock gates,160,0.283495,0.459353,0.000527,0.743376,0.006922
narrow,repair buffers,4987,0.507436,3.067552,0.03614,3.611128,0.280882
narrow,hold buffers,5042,1.257846,0.390801,0.005874,1.654521,0.084515
narrow,port buffers,793,0.18794,0.251959,0.000828,0.440728,0.011886
narrow,macros,10,0.0,0.107616,0.0,0.107616,
narrow,fill,44835,0.0,0.0,0.0,0.0,
narrow,decap,58457,0.0,0.0,0.0,0.0,
narrow,taps,3859,0.0,0.0,0.0,0.0,
