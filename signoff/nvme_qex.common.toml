# SCAN PORT BUDGETS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# REDUCED STACK
[platform]
lef = [
  "build/stack/asap7_tech_1x_201209_reduced.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains; the RTL ties the scan outputs low"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
reason = "asynchronous reset pins, each released through a synchronizer in every domain that it resets"

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
  "sq_data[2]", "sq_data[4]", "sq_data[5]", "sq_data[6]", "sq_data[7]",
  "sq_data[8]", "sq_data[9]", "sq_data[10]", "sq_data[11]", "sq_data[12]",
  "sq_data[13]", "sq_data[14]", "sq_data[15]", "sq_data[24]", "sq_data[25]",
  "sq_data[26]", "sq_data[27]", "sq_data[28]", "sq_data[29]", "sq_data[30]",
  "sq_data[31]", "sq_data[64]", "sq_data[65]", "sq_data[66]", "sq_data[67]",
  "sq_data[68]", "sq_data[69]", "sq_data[70]", "sq_data[71]", "sq_data[72]",
  "sq_data[73]", "sq_data[74]", "sq_data[75]", "sq_data[76]", "sq_data[77]",
  "sq_data[78]", "sq_data[79]", "sq_data[80]", "sq_data[81]", "sq_data[82]",
  "sq_data[83]", "sq_data[84]", "sq_data[85]", "sq_data[86]", "sq_data[87]",
  "sq_data[88]", "sq_data[89]", "sq_data[90]", "sq_data[91]", "sq_data[92]",
  "sq_data[93]", "sq_data[94]", "sq_data[95]", "sq_data[96]", "sq_data[97]",
  "sq_data[98]", "sq_data[99]", "sq_data[100]", "sq_data[101]",
  "sq_data[102]", "sq_data[103]", "sq_data[104]", "sq_data[105]",
  "sq_data[106]", "sq_data[107]", "sq_data[108]", "sq_data[109]",
  "sq_data[110]", "sq_data[111]", "sq_data[112]", "sq_data[113]",
  "sq_data[114]", "sq_data[115]", "sq_data[116]", "sq_data[117]",
  "sq_data[118]", "sq_data[119]", "sq_data[120]", "sq_data[121]",
  "sq_data[122]", "sq_data[123]", "sq_data[124]", "sq_data[125]",
  "sq_data[126]", "sq_data[127]", "sq_data[128]", "sq_data[129]",
  "sq_data[130]", "sq_data[131]", "sq_data[132]", "sq_data[133]",
  "sq_data[134]", "sq_data[135]", "sq_data[136]", "sq_data[137]",
  "sq_data[138]", "sq_data[139]", "sq_data[140]", "sq_data[141]",
  "sq_data[142]", "sq_data[143]", "sq_data[144]", "sq_data[145]",
  "sq_data[146]", "sq_data[147]", "sq_data[148]", "sq_data[149]",
  "sq_data[150]", "sq_data[151]", "sq_data[152]", "sq_data[153]",
  "sq_data[154]", "sq_data[155]", "sq_data[156]", "sq_data[157]",
  "sq_data[158]", "sq_data[159]", "sq_data[160]", "sq_data[161]",
  "sq_data[162]", "sq_data[163]", "sq_data[164]", "sq_data[165]",
  "sq_data[166]", "sq_data[167]", "sq_data[168]", "sq_data[169]",
  "sq_data[170]", "sq_data[171]", "sq_data[172]", "sq_data[173]",
  "sq_data[174]", "sq_data[175]", "sq_data[176]", "sq_data[177]",
  "sq_data[178]", "sq_data[179]", "sq_data[180]", "sq_data[181]",
  "sq_data[182]", "sq_data[183]", "sq_data[184]", "sq_data[185]",
  "sq_data[186]", "sq_data[187]", "sq_data[188]", "sq_data[189]",
  "sq_data[190]", "sq_data[191]", "sq_data[256]", "sq_data[257]",
  "sq_data[258]", "sq_data[259]", "sq_data[260]", "sq_data[261]",
  "sq_data[262]", "sq_data[263]", "sq_data[264]", "sq_data[265]",
  "sq_data[266]", "sq_data[267]", "sq_data[268]", "sq_data[269]",
  "sq_data[270]", "sq_data[271]", "sq_data[272]", "sq_data[273]",
  "sq_data[274]", "sq_data[275]", "sq_data[276]", "sq_data[277]",
  "sq_data[278]", "sq_data[279]", "sq_data[280]", "sq_data[281]",
  "sq_data[282]", "sq_data[283]", "sq_data[284]", "sq_data[285]",
  "sq_data[286]", "sq_data[287]", "sq_data[288]", "sq_data[289]",
  "sq_data[290]", "sq_data[291]", "sq_data[292]", "sq_data[293]",
  "sq_data[294]", "sq_data[295]", "sq_data[296]", "sq_data[297]",
  "sq_data[298]", "sq_data[299]", "sq_data[300]", "sq_data[301]",
  "sq_data[302]", "sq_data[303]", "sq_data[304]", "sq_data[305]",
  "sq_data[306]", "sq_data[307]", "sq_data[308]", "sq_data[309]",
  "sq_data[310]", "sq_data[311]", "sq_data[312]", "sq_data[313]",
  "sq_data[314]", "sq_data[315]", "sq_data[316]", "sq_data[317]",
  "sq_data[318]", "sq_data[319]", "sq_data[388]", "sq_data[389]",
  "sq_data[390]", "sq_data[391]", "sq_data[392]", "sq_data[393]",
  "sq_data[394]", "sq_data[395]", "sq_data[396]", "sq_data[397]",
  "sq_data[398]", "sq_data[399]", "sq_data[400]", "sq_data[401]",
  "sq_data[402]", "sq_data[403]", "sq_data[404]", "sq_data[405]",
  "sq_data[406]", "sq_data[407]", "sq_data[408]", "sq_data[410]",
  "sq_data[411]", "sq_data[412]", "sq_data[413]", "sq_data[414]",
  "sq_data[415]", "sq_data[416]", "sq_data[417]", "sq_data[418]",
  "sq_data[419]", "sq_data[420]", "sq_data[421]", "sq_data[422]",
  "sq_data[423]", "sq_data[424]", "sq_data[425]", "sq_data[426]",
  "sq_data[427]", "sq_data[428]", "sq_data[429]", "sq_data[430]",
  "sq_data[431]", "sq_data[432]", "sq_data[433]", "sq_data[434]",
  "sq_data[435]", "sq_data[436]", "sq_data[437]", "sq_data[438]",
  "sq_data[439]", "sq_data[440]", "sq_data[441]", "sq_data[442]",
  "sq_data[443]", "sq_data[444]", "sq_data[445]", "sq_data[446]",
  "sq_data[447]", "sq_data[448]", "sq_data[449]", "sq_data[450]",
  "sq_data[451]", "sq_data[452]", "sq_data[453]", "sq_data[454]",
  "sq_data[455]", "sq_data[456]", "sq_data[457]", "sq_data[458]",
  "sq_data[459]", "sq_data[460]", "sq_data[461]", "sq_data[462]",
  "sq_data[463]", "sq_data[464]", "sq_data[465]", "sq_data[466]",
  "sq_data[467]", "sq_data[468]", "sq_data[469]", "sq_data[470]",
  "sq_data[471]", "sq_data[472]", "sq_data[473]", "sq_data[474]",
  "sq_data[475]", "sq_data[476]", "sq_data[477]", "sq_data[478]",
  "sq_data[479]", "sq_data[480]", "sq_data[481]", "sq_data[482]",
  "sq_data[483]", "sq_data[484]", "sq_data[485]", "sq_data[486]",
  "sq_data[487]", "sq_data[488]", "sq_data[489]", "sq_data[490]",
  "sq_data[491]", "sq_data[492]", "sq_data[493]", "sq_data[494]",
  "sq_data[495]", "sq_data[496]", "sq_data[497]", "sq_data[498]",
  "sq_data[499]", "sq_data[500]", "sq_data[501]", "sq_data[502]",
  "sq_data[503]", "sq_data[504]", "sq_data[505]", "sq_data[506]",
  "sq_data[507]", "sq_data[508]", "sq_data[509]", "sq_data[510]",
  "sq_data[511]"
]
reason = "fields of the SQ entry that the interface specification fixes at zero: opcode bits that no used opcode sets, fused operation and PRP/SGL selection, command ID bits 15:8, dwords 2 to 5, PRP2, the upper bits of the zero-based LBA count (at most 15), and dwords 12 to 15 outside the count and the Deallocate bit"

[[allow]]
what = "unread_input"
names = [
  "cq_data[0]", "cq_data[1]", "cq_data[2]", "cq_data[3]", "cq_data[4]",
  "cq_data[5]", "cq_data[6]", "cq_data[7]", "cq_data[8]", "cq_data[9]",
  "cq_data[10]", "cq_data[11]", "cq_data[12]", "cq_data[13]", "cq_data[14]",
  "cq_data[15]", "cq_data[16]", "cq_data[17]", "cq_data[18]", "cq_data[19]",
  "cq_data[20]", "cq_data[21]", "cq_data[22]", "cq_data[23]", "cq_data[24]",
  "cq_data[25]", "cq_data[26]", "cq_data[27]", "cq_data[28]", "cq_data[29]",
  "cq_data[30]", "cq_data[31]", "cq_data[32]", "cq_data[33]", "cq_data[34]",
  "cq_data[35]", "cq_data[36]", "cq_data[37]", "cq_data[38]", "cq_data[39]",
  "cq_data[40]", "cq_data[41]", "cq_data[42]", "cq_data[43]", "cq_data[44]",
  "cq_data[45]", "cq_data[46]", "cq_data[47]", "cq_data[48]", "cq_data[49]",
  "cq_data[50]", "cq_data[51]", "cq_data[52]", "cq_data[53]", "cq_data[54]",
  "cq_data[55]", "cq_data[56]", "cq_data[57]", "cq_data[58]", "cq_data[59]",
  "cq_data[60]", "cq_data[61]", "cq_data[62]", "cq_data[63]", "cq_data[64]",
  "cq_data[65]", "cq_data[66]", "cq_data[67]", "cq_data[68]", "cq_data[69]",
  "cq_data[70]", "cq_data[71]", "cq_data[72]", "cq_data[73]", "cq_data[74]",
  "cq_data[75]", "cq_data[76]", "cq_data[77]", "cq_data[78]", "cq_data[79]",
  "cq_data[80]", "cq_data[81]", "cq_data[82]", "cq_data[83]", "cq_data[84]",
  "cq_data[85]", "cq_data[86]", "cq_data[87]", "cq_data[88]", "cq_data[89]",
  "cq_data[90]", "cq_data[91]", "cq_data[92]", "cq_data[93]", "cq_data[94]",
  "cq_data[95]", "cq_data[112]"
]
reason = "the block reads only dword 3 of a CQ entry, and not its phase tag (bit 112): the valid/ready port replaces the phase"
