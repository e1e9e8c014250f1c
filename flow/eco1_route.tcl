source flow/setup.tcl
source flow/eco1_layout.tcl
set_thread_count 4
set eco_dir $env(ECO_RESULTS_DIR)
set reports $eco_dir/reports
file mkdir $reports

read_db $eco_dir/7_1_patch.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# FILL
# The patch left the fill out; each flavour's rows get fill of their own flavour again
set all_fill_cells {}
foreach vt $vt_flavours {
    foreach cell $fill_cells {
        lappend all_fill_cells [regsub {_L$} $cell _$vt]
    }
}
filler_placement $all_fill_cells
global_connect
check_placement

# DETAILED ROUTE
# Nets that the patch touched have guides and no wires; the router keeps the wires of all others
route_until_clean $reports/7_2_route_drc.rpt
check_antennas -report_file $reports/7_2_route_antenna.rpt

write_db $eco_dir/7_2_route.odb
