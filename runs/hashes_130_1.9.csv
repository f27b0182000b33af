run,file,bytes,sha256
final-1.9,track_engine_130/1_synth.v,901844,f56353cf8ba23ae005ff46b1d8ac9f759de67de8292b932902c38cd9bee1bcb9
final-1.9,track_engine_130/11_final.v,2601548,f3fe26a9df61211cfbe27d0ab4e1b1cbe654fd131996e234b321b1bd81e1b996
final-1.9,track_engine_130/11_final.def,13648361,34049ff1b1f3d3b7d6b02f734982eb75e4c45570ce3f74f4b46e9ab72d65eb70
final-1.9,otb_chip_130/1_synth.v,4298474,d625cb4e0c86a547a0979eddb116ddd1d1f79b120b9a668b80d72c7720f44949
final-1.9,otb_chip_130/10_final.v,7793919,e6b0bb62356203e2fc793f586217230e3e9841fec1cdfd707c3533de2664ecc6
final-1.9,otb_chip_130/10_final.def,54235496,6e7e31dd8652fa0ea77214626e7de479f4847012cb739c43524e37d2251b7553
