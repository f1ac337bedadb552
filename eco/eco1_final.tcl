source [file join [file dirname [info script]] eco1_common.tcl]

set ::clock_tree_built 1
read_corner_libraries
read_db $eco_dir/eco1_route.odb
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the views of the changed layout, under the flow's final names
write_verilog $eco_dir/6_final.v
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_OPTIONS)
write_spef $eco_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/6_final.spef
}
align_port_references
