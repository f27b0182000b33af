run,file,bytes,sha256
final-1.7,track_engine_130/1_synth.v,901844,f56353cf8ba23ae005ff46b1d8ac9f759de67de8292b932902c38cd9bee1bcb9
final-1.7,track_engine_130/11_final.v,2601548,f3fe26a9df61211cfbe27d0ab4e1b1cbe654fd131996e234b321b1bd81e1b996
final-1.7,track_engine_130/11_final.def,13648361,34049ff1b1f3d3b7d6b02f734982eb75e4c45570ce3f74f4b46e9ab72d65eb70
final-1.7,otb_chip_130/1_synth.v,4180121,877946c18fe60cef436c1294f0589a7ee4f33a3212374a13f0aca3402ba751ee
final-1.7,otb_chip_130/10_final.v,7642753,e2ede07e312cc3d3d59aa0ef104617d90a83168253dba3723262d71a429e4a74
final-1.7,otb_chip_130/10_final.def,51833562,02eea4ec4f9b235a5635a16e904c3fe177178df939cb58ec7eeccf2aef9966dd
