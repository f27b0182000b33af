run,file,bytes,sha256
final-1.12,track_engine/1_synth.v,846013,dd92f301c33c958345c4f1121f615cde02c1aed22fef86690b077d521398f337
final-1.12,track_engine/11_final.v,2540552,c0ae3aa03233c5e290ff5bcc92dbd9beceb636b4537b530887c016e93b07adbb
final-1.12,track_engine/11_final.def,13158774,d602d3084d6bd341ef7a71c83c90ab457da56b8b57614af1f87ba449e4b8daeb
final-1.12,otb_chip/1_synth.v,4312931,32b73a67192a2587db0db65ea605ff3b7d0e47e0b91d69b0e7356ec457a68c90
final-1.12,otb_chip/10_final.v,7817108,ba3a08126e156c1e7bb41287f4e1d17cffc6a1147873f935de55192fe2476117
final-1.12,otb_chip/10_final.def,53885903,b0493da1288c11d2bb7650070a434bfaf0c8a394b1a639de1f496e31af59aece
