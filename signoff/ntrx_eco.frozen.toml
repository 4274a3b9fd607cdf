# Written by eco/frozen.py from the ECO steps' own lists of changes.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER*", "_088510_", "_088797_", "_088798_", "_088800_", "_088801_", "_100122_", "_100204_", "_100205_", "_100274_", "_100275_", "_100318_", "_100352_", "_100353_", "_100526_", "_110217_", "_110218_", "_111121_", "_117830_", "_118406_", "_118407_", "_118409_", "_118410_", "_118411_", "_119103_", "_119104_", "_124806_", "_125043_", "_125044_", "_125045_", "_125046_", "_125047_", "_125048_", "_125049_", "_125050_", "_125051_", "_125052_", "_125053_", "_125054_", "_125055_", "_125056_", "_125057_", "_125058_", "_125059_", "_125060_", "_125061_", "_125062_", "_125063_", "_125064_", "_125065_", "_125066_", "_125067_", "_125070_", "_125071_", "_125072_", "_125073_", "_125074_", "_125075_", "_125076_", "_125077_", "_125078_", "_125079_", "_125080_", "_125093_", "_125197_", "_135060_", "_135087_", "_135122_", "_135123_", "_135124_", "_135127_", "_135128_", "_135129_", "_135130_", "_135131_", "_135133_", "_135134_", "_135135_", "_135136_", "_135137_", "_135138_", "_135139_", "_135140_", "_135141_", "_135142_", "_135143_", "_135144_", "_135145_", "_135146_", "_135147_", "_135148_", "_135149_", "_135150_", "_135151_", "_135189_", "_135190_", "_135191_", "_135192_", "_135193_", "_135194_", "_135195_", "_135196_", "_135214_", "_135215_", "_135790_", "_135791_", "_135792_", "_135793_", "_135794_", "_135795_", "_135796_", "_135797_", "_135798_", "_135799_", "_135800_", "_135801_", "_135802_", "_135803_", "_135804_", "_135805_", "_135806_", "_135807_", "_135808_", "_135809_", "_135810_", "_135811_", "_135812_", "_135813_", "_135814_", "_135815_", "_135816_", "_135817_", "_135818_", "_135819_", "_135820_", "_135821_", "_135822_", "_135823_", "_135826_", "_135827_", "_135828_", "_135829_", "_135830_", "_135831_", "_135832_", "_135833_", "_135834_", "_135835_", "_135841_", "_135842_", "_135843_", "_135845_", "_135846_", "_135847_", "_135848_", "_135849_", "_135850_", "_135851_", "_135852_", "_135853_", "_135854_", "_135855_", "_135856_", "_135857_", "_135858_", "_135859_", "_135860_", "_135861_", "_135862_", "_135863_", "_135864_", "_135865_", "_135866_", "_135867_", "_135868_", "_135869_", "_135870_", "_135871_", "_135872_", "_135873_", "_135874_", "_135875_", "_135876_", "_135877_", "_135878_", "_135880_", "_135881_", "_135882_", "_135883_", "_135916_", "_135917_", "_135991_", "_135992_", "_135998_", "_136033_", "_136034_", "_136035_", "_136036_", "_136037_", "_136038_", "_136039_", "_136040_", "_136137_", "_136138_", "_136141_", "_136254_", "_136673_", "_136674_", "_136675_", "_136676_", "_136677_", "_136678_", "_136679_", "_136680_", "_136681_", "_136682_", "_136871_", "_136872_", "rebuffer10381", "rebuffer16272", "rebuffer3077", "rebuffer3078", "rebuffer3569", "rebuffer3574", "rebuffer3575", "rebuffer3577", "rebuffer3578", "rebuffer3579", "rebuffer3580", "rebuffer3581", "rebuffer6612", "rebuffer6860", "rebuffer6912", "rebuffer6913", "rebuffer6914", "rebuffer6915", "rebuffer6916", "rebuffer6917", "rebuffer6918", "rebuffer6919", "rebuffer9492", "rebuffer9498", "rebuffer9500", "remap14571", "remap17180", "remap17317", "remap17318", "_084243_", "_084249_", "_084250_", "_084255_", "_084256_", "_084262_", "_084264_", "_084265_", "_084275_", "_084349_", "_084352_", "_084353_", "_084358_", "_084359_", "_084360_", "_084363_", "_084364_", "_084378_", "_084651_", "_084652_", "_084654_", "_084680_", "_084690_", "_084727_", "_084731_", "_084734_", "_084736_", "_084740_", "_084744_", "_084772_", "_084778_", "_084890_", "_084893_", "_084897_", "_084899_", "_085298_", "_085466_", "_087846_", "_088795_", "_089182_", "_089183_", "_089403_", "_089404_", "_092565_", "_092566_", "_097309_", "_097316_", "_097321_", "_097334_", "_097359_", "_097360_", "_097392_", "_097394_", "_097438_", "_097450_", "_097458_", "_097469_", "_097471_", "_097601_", "_097602_", "_097603_", "_097604_", "_097605_", "_097606_", "_097607_", "_097608_", "_097609_", "_097610_", "_097611_", "_097613_", "_097614_", "_097615_", "_098425_", "_099443_", "_099832_", "_106994_", "_107043_", "_107543_", "_107710_", "_107711_", "_107839_", "_110407_", "_115636_", "_116465_", "_116466_", "_125189_", "_125909_", "_135057_", "_135317_", "_135475_", "_135490_", "_135712_", "_135783_", "hold18934", "rebuffer10192", "rebuffer10193", "rebuffer10226", "rebuffer10232", "rebuffer10247", "rebuffer10250", "rebuffer10372", "rebuffer1102", "rebuffer1114", "rebuffer1123", "rebuffer1134", "rebuffer1140", "rebuffer1141", "rebuffer1158", "rebuffer1159", "rebuffer1160", "rebuffer1173", "rebuffer1188", "rebuffer1189", "rebuffer1193", "rebuffer1195", "rebuffer1204", "rebuffer1223", "rebuffer1227", "rebuffer1230", "rebuffer1235", "rebuffer1251", "rebuffer1260", "rebuffer1264", "rebuffer1327", "rebuffer1377", "rebuffer1379", "rebuffer1386", "rebuffer1388", "rebuffer16097", "rebuffer16099", "rebuffer16170", "rebuffer16179", "rebuffer16182", "rebuffer16186", "rebuffer16188", "rebuffer16193", "rebuffer16313", "rebuffer16314", "rebuffer16385", "rebuffer20265", "rebuffer20271", "rebuffer357", "rebuffer364", "rebuffer367", "rebuffer380", "rebuffer381", "rebuffer382", "rebuffer383", "rebuffer384", "rebuffer396", "rebuffer5294", "rebuffer6141", "rebuffer6151", "rebuffer6155", "rebuffer6317", "rebuffer6342", "rebuffer6343", "rebuffer663", "rebuffer6712", "rebuffer763", "rebuffer8728", "rebuffer8730", "rebuffer8732", "rebuffer8863", "rebuffer8880", "rebuffer8885", "rebuffer8888", "u_front.u_aligner.field_hot[10]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[11]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[12]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[13]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[14]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[16]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[17]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[18]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[19]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[1]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[23]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[24]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[25]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[29]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[2]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[3]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[4]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[5]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[6]$_SDFFE_PP0P_", "u_front.u_aligner.field_hot[7]$_SDFFE_PP0P_", "u_front.u_aligner.pdu_start[0]$_SDFFE_PP0P_", "u_front.u_aligner.pdu_start[1]$_SDFFE_PP0P_", "u_front.u_aligner.pdu_start[2]$_SDFFE_PP0P_", "u_front.u_rx_skid.head_user[2]$_DFF_P_", "u_front.u_rx_skid.head_user[6]$_DFF_P_", "u_front.u_rx_skid.head_user[7]$_DFF_P_", "u_front.u_rx_skid.out_data[107]$_DFF_P_", "u_front.u_rx_skid.out_data[111]$_DFF_P_", "u_front.u_rx_skid.out_data[120]$_DFF_P_", "u_front.u_rx_skid.out_data[15]$_DFF_P_", "u_front.u_rx_skid.out_data[19]$_DFF_P_", "u_front.u_rx_skid.out_data[1]$_DFF_P_", "u_front.u_rx_skid.out_data[20]$_DFF_P_", "u_front.u_rx_skid.out_data[23]$_DFF_P_", "u_front.u_rx_skid.out_data[245]$_DFF_P_", "u_front.u_rx_skid.out_data[253]$_DFF_P_", "u_front.u_rx_skid.out_data[255]$_DFF_P_", "u_front.u_rx_skid.out_data[2]$_DFF_P_", "u_front.u_rx_skid.out_data[35]$_DFF_P_", "u_front.u_rx_skid.out_data[36]$_DFF_P_", "u_front.u_rx_skid.out_data[44]$_DFF_P_", "u_front.u_rx_skid.out_data[47]$_DFF_P_", "u_front.u_rx_skid.out_data[4]$_DFF_P_", "u_front.u_rx_skid.out_data[51]$_DFF_P_", "u_front.u_rx_skid.out_data[52]$_DFF_P_", "u_front.u_rx_skid.out_data[53]$_DFF_P_", "u_front.u_rx_skid.out_data[59]$_DFF_P_", "u_front.u_rx_skid.out_data[62]$_DFF_P_", "u_front.u_rx_skid.out_data[74]$_DFF_P_", "u_front.u_rx_skid.out_data[7]$_DFF_P_", "u_front.u_rx_skid.out_data[82]$_DFF_P_", "u_front.u_rx_skid.out_data[90]$_DFF_P_", "u_protocol.u_scheduler.init_active$_SDFFE_PP0P_", "u_protocol.u_tracker.b_arg[4]$_DFF_P_", "u_protocol.u_tracker.d_type[0]$_DFF_P_", "u_protocol.u_tracker.skid_arg[35]$_DFFE_PP_", "u_protocol.u_tracker.skid_arg[36]$_DFFE_PP_", "u_protocol.u_tracker.skid_arg[37]$_DFFE_PP_", "u_protocol.u_tracker.skid_pass[0]$_DFFE_PP_", "u_protocol.u_tracker.skid_read$_SDFFE_PP0P_", "u_protocol.u_tracker.skid_type[3]$_DFFE_PP_", "u_protocol.u_tracker.room_seen$_SDFF_PP0_", "u_protocol.u_tracker.skid_overtaken$_SDFF_PP0_"]
reason = "fill is placed again around the new cells; the ECO removed 246 cells of the old cones that drove nothing once their sinks took the new cones; repair resized 228 cells, which legalization may move; 2 new registers join the clock tree's leaf nets"
