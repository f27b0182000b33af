run,file,bytes,sha256
final-1.10,track_engine/1_synth.v,846013,dd92f301c33c958345c4f1121f615cde02c1aed22fef86690b077d521398f337
final-1.10,track_engine/11_final.v,2540552,c0ae3aa03233c5e290ff5bcc92dbd9beceb636b4537b530887c016e93b07adbb
final-1.10,track_engine/11_final.def,13158774,d602d3084d6bd341ef7a71c83c90ab457da56b8b57614af1f87ba449e4b8daeb
final-1.10,otb_chip/1_synth.v,4271763,f25148a7cc6caba3357625cb4797d28f70abf3c4f992ec4e7e1957f9aa674845
final-1.10,otb_chip/10_final.v,7788899,e28276c58dfbfc06e425f76977236f13d827576ba057394b162365e2839be390
final-1.10,otb_chip/10_final.def,53923865,075565eecf31c211f76b8bfbff5b8e15e523213a6484e6220fd0c899b13aa79a
