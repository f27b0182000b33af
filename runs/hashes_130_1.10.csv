run,file,bytes,sha256
final-1.10,track_engine_130/1_synth.v,901844,f56353cf8ba23ae005ff46b1d8ac9f759de67de8292b932902c38cd9bee1bcb9
final-1.10,track_engine_130/11_final.v,2601548,f3fe26a9df61211cfbe27d0ab4e1b1cbe654fd131996e234b321b1bd81e1b996
final-1.10,track_engine_130/11_final.def,13648361,34049ff1b1f3d3b7d6b02f734982eb75e4c45570ce3f74f4b46e9ab72d65eb70
final-1.10,otb_chip_130/1_synth.v,4299708,7635ad40b3889f8f657270cf5e677f67444631e3090443318aa00f6d4bab08ff
final-1.10,otb_chip_130/10_final.v,7831002,84d99e8b037ea4839da0cb893924bb384803382c6e8e3e248e76cbeba99d8606
final-1.10,otb_chip_130/10_final.def,54535231,20c141ed96aa078f61f32e36e837eb33488dda6f64f322c2eb11e92459cd6a16
