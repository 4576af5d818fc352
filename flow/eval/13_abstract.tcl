# Abstract view of hsr_eval

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
set out $::env(EVAL_OUT)
set views $out/views
file mkdir $views

read_db $out/6_final.odb
write_abstract_lef -bloat_occupied_layers $views/hsr_eval.lef
puts "views: wrote $views/hsr_eval.lef"
