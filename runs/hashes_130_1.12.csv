run,file,bytes,sha256
final-1.12,track_engine_130/1_synth.v,901844,f56353cf8ba23ae005ff46b1d8ac9f759de67de8292b932902c38cd9bee1bcb9
final-1.12,track_engine_130/11_final.v,2601548,f3fe26a9df61211cfbe27d0ab4e1b1cbe654fd131996e234b321b1bd81e1b996
final-1.12,track_engine_130/11_final.def,13648361,34049ff1b1f3d3b7d6b02f734982eb75e4c45570ce3f74f4b46e9ab72d65eb70
final-1.12,otb_chip_130/1_synth.v,4335760,3e631319262a5baf367289d67a3c3343e6437cfb6ca67b38ed5ef6dfecfea2a6
final-1.12,otb_chip_130/10_final.v,7773960,6284cc92157cebe987a22d1b40ad9d4151827ec6c0a8de90a7c7e889002b641d
final-1.12,otb_chip_130/10_final.def,54530375,9036112acbedf302825640050055ac821dca4706aa90b67008bb2d8a3ecd84d8
