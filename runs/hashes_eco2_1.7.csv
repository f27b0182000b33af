run,file,bytes,sha256
final-1.7,otb_chip_eco2/1_eco.v,4152435,e9efdd929dfe811a8544a6b8b6cd44fe630fb67217487afb53ff3c1e45e79e15
final-1.7,otb_chip_eco2/10_final.v,7608318,9d7e4b1519ebaee99b60d0be35a96623a5f4ccaa6d285dd7c0a4f6f115832a54
final-1.7,otb_chip_eco2/10_final.def,52518741,5a6511e62d6783793eba681d56652811bb0d657ed7c9fad32a6d8c48ac118931
