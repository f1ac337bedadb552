source [file join [file dirname [info script]] common.tcl]

open_stage 5_eco
write_verilog $flow_dir/6_final.v
save_stage 6_final
