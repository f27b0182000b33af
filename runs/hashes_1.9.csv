run,file,bytes,sha256
final-1.9,track_engine/1_synth.v,846013,dd92f301c33c958345c4f1121f615cde02c1aed22fef86690b077d521398f337
final-1.9,track_engine/11_final.v,2540552,c0ae3aa03233c5e290ff5bcc92dbd9beceb636b4537b530887c016e93b07adbb
final-1.9,track_engine/11_final.def,13158774,d602d3084d6bd341ef7a71c83c90ab457da56b8b57614af1f87ba449e4b8daeb
final-1.9,otb_chip/1_synth.v,4263855,1255cff2b08c3ece90a0eb698393287f6572f389e71e8e67d9d6d81189ee18b5
final-1.9,otb_chip/10_final.v,7740828,1d9761b928bd36903c68d5c91193175c512f8f32adb474c7b0bf245a197e72aa
final-1.9,otb_chip/10_final.def,53195080,672cb78dac1cc9bfabc4b6e1c4d498196cf767459518c9b0df14da6f32ef29da
