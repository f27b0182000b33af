run,file,bytes,sha256
final-1.8,track_engine/1_synth.v,846013,dd92f301c33c958345c4f1121f615cde02c1aed22fef86690b077d521398f337
final-1.8,track_engine/11_final.v,2540552,c0ae3aa03233c5e290ff5bcc92dbd9beceb636b4537b530887c016e93b07adbb
final-1.8,track_engine/11_final.def,13158774,d602d3084d6bd341ef7a71c83c90ab457da56b8b57614af1f87ba449e4b8daeb
final-1.8,otb_chip/1_synth.v,4268316,d637090dc935175a2ab8e8526c6768bf0ad70b3e46b2385b7078de08c26992e6
final-1.8,otb_chip/10_final.v,7713136,1d6d782872d1b0631fe0d3a482c033080b1d34f6d92e5d38ee0e81c2da781e61
final-1.8,otb_chip/10_final.def,53982785,be485f3f22695a97b500083243997bfe9f2e53fe598e77b46e596732ca29a41e
