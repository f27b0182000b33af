run,file,bytes,sha256
final-1.3,track_engine/1_synth.v,846013,dd92f301c33c958345c4f1121f615cde02c1aed22fef86690b077d521398f337
final-1.3,track_engine/11_final.v,2540552,c0ae3aa03233c5e290ff5bcc92dbd9beceb636b4537b530887c016e93b07adbb
final-1.3,track_engine/11_final.def,13158774,d602d3084d6bd341ef7a71c83c90ab457da56b8b57614af1f87ba449e4b8daeb
final-1.3,otb_chip/1_synth.v,4149050,d40840551ecbf5fadb76cf0f45b365f4189cceadcc4705ec89fedb5a9c66b664
final-1.3,otb_chip/10_final.v,7606975,7fddc66e289d33fbf29171adf63e9d7b1a5ae13e2b813dc83b6938c9706c3d4e
final-1.3,otb_chip/10_final.def,52481972,1af24b957f375e0e06bac0fb64a271e0031c1ea6ba47fddcac55b41bcc4af3f1
final-1.3,otb_chip_eco/1_eco.v,4150217,a1515b753cb27f113cfd6683cdae054eeed714b663e1db50b459330169fd8dd4
final-1.3,otb_chip_eco/10_final.v,7607397,3150ed3f923d323c1507e7bdc908101da08ce2b6d2cf09cfb0b3c00d8187fd74
final-1.3,otb_chip_eco/10_final.def,52497585,4841fda93e58f1c7e11bc050a12fa5b5e49c452601b340c0e15d3585a968d0d0
