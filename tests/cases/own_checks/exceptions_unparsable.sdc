
# outputs in func, with the false path inside the condition's line
if {$mode eq "func"} { set_false_path -hold -to [all_outputs] }
