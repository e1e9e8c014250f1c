source flow/setup.tcl
set_thread_count $layout_threads

read_db $results_dir/4_cts.odb
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells

# LAYERS
# Signals stay on M2 to M7 (M1 holds only the cells' own pins), clocks on M4 and above; M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# GLOBAL ROUTE
global_route -congestion_report_file $results_dir/5_route_congestion.rpt -critical_nets_percentage 10

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
hold_scan_enable 1
repair_timing -setup -skip_buffer_removal
hold_scan_enable 0
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/5_route_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
hold_scan_enable 1
report_worst_slack -max
report_tns
hold_scan_enable 0
report_worst_slack -min
report_vt_mix global_route
