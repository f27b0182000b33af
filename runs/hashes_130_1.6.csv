run,file,bytes,sha256
final-1.6,track_engine_130/1_synth.v,901844,f56353cf8ba23ae005ff46b1d8ac9f759de67de8292b932902c38cd9bee1bcb9
final-1.6,track_engine_130/11_final.v,2601548,f3fe26a9df61211cfbe27d0ab4e1b1cbe654fd131996e234b321b1bd81e1b996
final-1.6,track_engine_130/11_final.def,13648361,34049ff1b1f3d3b7d6b02f734982eb75e4c45570ce3f74f4b46e9ab72d65eb70
final-1.6,otb_chip_130/1_synth.v,4185079,f7671688e103f4ebe18b9e978f697be0dc9d1600551ce850f29cb8745d3ece16
final-1.6,otb_chip_130/10_final.v,7646213,b5046f562ff73a0464232c5b27d1b04d8599cd8482da32a278f35f3515305cac
final-1.6,otb_chip_130/10_final.def,52127514,e5886b09441af51c1404b589712252b6a74ef0e37d21440c34fb55838f366e39
