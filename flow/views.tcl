source flow/setup.tcl
set_thread_count 8

# One corner a session: with several corners loaded, every timing view would get the slow clock-to-output
set corner $env(VIEW_CORNER)
set views $results_dir/views

read_db $results_dir/6_final.odb
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
}

# The view's constraints leave out the drivers' cells, which the parent supplies
set ::clock_tree_built 1
read_sdc $views/$design_name.sdc
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/${design_name}_$corner.spef
read_spef -corner $corner $views/${design_name}_$corner.spef

# TIMING VIEW
write_timing_model -corner $corner -library_name ${design_name}_$corner $views/${design_name}_$corner.lib

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
