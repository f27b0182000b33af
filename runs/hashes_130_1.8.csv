run,file,bytes,sha256
final-1.8,track_engine_130/1_synth.v,901844,f56353cf8ba23ae005ff46b1d8ac9f759de67de8292b932902c38cd9bee1bcb9
final-1.8,track_engine_130/11_final.v,2601548,f3fe26a9df61211cfbe27d0ab4e1b1cbe654fd131996e234b321b1bd81e1b996
final-1.8,track_engine_130/11_final.def,13648361,34049ff1b1f3d3b7d6b02f734982eb75e4c45570ce3f74f4b46e9ab72d65eb70
final-1.8,otb_chip_130/1_synth.v,4286856,a2b6d7a1dc1123b4da78ae61bee04f3bd622cb38b73af310920998511e32d925
final-1.8,otb_chip_130/10_final.v,7747624,3bbf3da0117d4d3835e69ade9a477660c6cc412e2ce927d6178e5646307b7196
final-1.8,otb_chip_130/10_final.def,54418867,e1b70892c19f4af1b988cbe68c4ef7571cadc24d146643b9d2797b94ef15d120
