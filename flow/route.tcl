# Routing stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $::env(FLOW_HOOKS)

# Read the tree and time it with the port budgets that follow it
read_db $build_dir/cts/hfu.odb
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
source $flow_dir/modes.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
file mkdir $build_dir/route

# Route globally and count the overflow
# At 62% utilization the global route of this block can end with a few gcell edges over
# capacity. Detailed routing then goes on, so that its markers show what is left. The count
# comes from the total row of the final congestion table, since the congestion report file
# is written only when there is overflow.
file delete -force $build_dir/route/congestion.rpt
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $build_dir/route/congestion.rpt -verbose
set global_route_log [utl::teeStringEnd]
set congestion_rows [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $global_route_log]
if {[llength $congestion_rows] == 0} {
    error "route: the global route printed no total row of its congestion table"
}
set overflow_tracks [lindex $congestion_rows end]
set overflow_report [open $build_dir/route/overflow.txt w]
puts $overflow_report "overflow_tracks $overflow_tracks"
close $overflow_report
puts "route: global route overflow of $overflow_tracks tracks"

# Repair on global-route parasitics
# Margins are in ps, as in the clock tree stage.
set setup_margin 5
set hold_margin 5
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

# Route the repaired netlist afresh and repair what that moved
# The repair routes its new nets without regard to capacity, and the incremental update then
# spreads that overflow over the neighbouring nets. A fresh global route of the repaired
# netlist leaves only the second, smaller repair to the update.
detailed_placement
global_route -allow_congestion
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

# Repair the limits of the test nets
# Both modes hold scan_en and test_mode constant, so the repairs above see no slew on the nets
# behind them, while sign-off judges slew and load on every net. On the layout of run
# route_98747e9 all 27 pins over the slew limit at SS were on the scan_en tree, behind an
# inverter that a setup repair had put at its head. With the two ports free in the functional
# mode for this call alone, the repair sees those nets as well.
set held_test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $held_test_ports
repair_design
set_case_analysis 0 $held_test_ports

# Legalize the repairs and update their global routes
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
write_db $build_dir/route/global.odb

# Report timing at global route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Route in detail on M1 to M7
# The time limit ends a route that does not converge, with its violations left for the report.
# At this size the markers fell to about 14,000 in the first 45 minutes and then stalled.
set route_time_limit 2700
route_within_limit $route_time_limit \
    -output_drc $build_dir/route/drc.rpt \
    -verbose 1
write_db $build_dir/route/detailed.odb

# Repair timing and hold on extracted wires, and route the changes
# The repair's routes first take the markers of the route above from about a thousand to a few
# tens, which took 900 s at four threads and 758 s at eight (runs route_fa03d91 and
# ci_c36347e). The limit of 900 s then left the repair rounds nothing at four threads and
# 142 s at eight, so the routed database changed with the machine's speed. The limit now lies
# far above that work, and the flow stops if it is ever reached.
set routed_hold_margin 3
set repair_route_limit 3600
set repair_rounds 3
repair_routed_wires $platform_dir/rcx_patterns.rules $routed_hold_margin $repair_route_limit $repair_rounds

# Save the routed block
write_db $build_dir/route/hfu.odb
