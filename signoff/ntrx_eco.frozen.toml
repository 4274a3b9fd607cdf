# Written by eco/frozen.py from the ECO steps' own lists of changes.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_088510_", "_088798_", "_088800_", "_088801_", "_089428_", "_100122_", "_100204_", "_100205_", "_100274_", "_100275_", "_100318_", "_100352_", "_100353_", "_110217_", "_110218_", "_111121_", "_117830_", "_118406_", "_118407_", "_118409_", "_118410_", "_118411_", "_119103_", "_119104_", "_124806_", "_125043_", "_125044_", "_125045_", "_125046_", "_125047_", "_125048_", "_125049_", "_125050_", "_125051_", "_125052_", "_125053_", "_125054_", "_125055_", "_125056_", "_125057_", "_125058_", "_125059_", "_125060_", "_125061_", "_125062_", "_125063_", "_125064_", "_125065_", "_125066_", "_125067_", "_125070_", "_125071_", "_125072_", "_125073_", "_125074_", "_125075_", "_125076_", "_125077_", "_125078_", "_125079_", "_125080_", "_125093_", "_125197_", "_128301_", "_134318_", "_134339_", "_135060_", "_135087_", "_135122_", "_135123_", "_135124_", "_135127_", "_135128_", "_135129_", "_135130_", "_135131_", "_135133_", "_135134_", "_135135_", "_135136_", "_135137_", "_135138_", "_135139_", "_135140_", "_135141_", "_135142_", "_135143_", "_135144_", "_135145_", "_135146_", "_135147_", "_135148_", "_135149_", "_135150_", "_135151_", "_135189_", "_135190_", "_135191_", "_135192_", "_135193_", "_135194_", "_135195_", "_135196_", "_135214_", "_135215_", "_135790_", "_135791_", "_135792_", "_135793_", "_135794_", "_135795_", "_135796_", "_135797_", "_135798_", "_135799_", "_135800_", "_135801_", "_135802_", "_135803_", "_135804_", "_135805_", "_135806_", "_135807_", "_135808_", "_135809_", "_135810_", "_135811_", "_135812_", "_135813_", "_135814_", "_135815_", "_135816_", "_135817_", "_135818_", "_135819_", "_135820_", "_135821_", "_135822_", "_135823_", "_135826_", "_135827_", "_135828_", "_135829_", "_135830_", "_135831_", "_135832_", "_135833_", "_135834_", "_135835_", "_135841_", "_135842_", "_135843_", "_135845_", "_135846_", "_135847_", "_135848_", "_135849_", "_135850_", "_135851_", "_135852_", "_135853_", "_135854_", "_135855_", "_135856_", "_135857_", "_135858_", "_135859_", "_135860_", "_135861_", "_135862_", "_135863_", "_135864_", "_135865_", "_135866_", "_135867_", "_135868_", "_135869_", "_135870_", "_135871_", "_135872_", "_135873_", "_135874_", "_135875_", "_135876_", "_135877_", "_135878_", "_135880_", "_135881_", "_135882_", "_135883_", "_135916_", "_135917_", "_135991_", "_135992_", "_135998_", "_136033_", "_136034_", "_136035_", "_136036_", "_136037_", "_136038_", "_136039_", "_136040_", "_136137_", "_136138_", "_136139_", "_136140_", "_136141_", "_136254_", "_136673_", "_136674_", "_136675_", "_136676_", "_136677_", "_136678_", "_136679_", "_136680_", "_136681_", "_136682_", "_136871_", "_136872_", "rebuffer10381", "rebuffer16272", "rebuffer16385", "rebuffer3077", "rebuffer3078", "rebuffer3092", "rebuffer3569", "rebuffer3574", "rebuffer3575", "rebuffer3577", "rebuffer3578", "rebuffer3579", "rebuffer3580", "rebuffer3581", "rebuffer587", "rebuffer6612", "rebuffer6860", "rebuffer6912", "rebuffer6913", "rebuffer6914", "rebuffer6915", "rebuffer6916", "rebuffer6917", "rebuffer6918", "rebuffer6919", "rebuffer9492", "rebuffer9498", "rebuffer9500", "remap14571", "remap17180", "remap17316", "remap17317", "remap17318", "_102599_", "_116466_", "_132901_", "rebuffer6151", "rebuffer759", "remap14101", "remap20494", "u_protocol.u_tracker.skid_arg[36]$_DFFE_PP_", "u_protocol.u_tracker.room_seen$_SDFF_PP0_", "u_protocol.u_tracker.skid_overtaken$_SDFF_PP0_"]
reason = "the ECO removed 254 cells of the old cones that drove nothing once their sinks took the new cones; legalization moved 8 of the 82 cells that repair resized; 2 new registers join leaf nets of the clock tree"
