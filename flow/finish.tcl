# Finishing stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $::env(FLOW_HOOKS)

read_db $build_dir/eco/hfu.odb
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
source $flow_dir/modes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
file mkdir $build_dir/final

# Fill the rows and join the fillers to the supply
filler_placement
global_connect
check_placement -verbose

# Check the wiring, the router's rules and the antenna rules
set wiring_faults [count_wiring_faults]
detailed_route -check_only -output_drc $build_dir/final/drc.rpt
set router_violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $build_dir/final/antenna.rpt]

# Stop on a count that did not come back as a number
foreach {name count} [list wiring_faults $wiring_faults router_violations $router_violations antenna_violations $antenna_violations] {
    if {![string is integer -strict $count]} {
        error "finish: the $name count is not a number: '$count'"
    }
}

# Save the final block before extraction, which drops the router's patches
write_db $build_dir/final/hfu.odb
write_def $build_dir/final/hfu.def
write_verilog $build_dir/final/hfu.v

# Time the block on extracted wires at each corner
# Opens and shorts that the router left are counted above, so the reports keep the extraction despite them.
# The extraction reaches timing only through a SPEF that is written and read back; without that
# the figures below had no wire in them, and hold at FF read about 60 ps worse than sign-off's
# (run route_fa03d91: -38.0 ps against +21 ps).
extract_routed_wires $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/hfu.spef
read_spef $build_dir/final/hfu.spef
set report [open $build_dir/final/summary.txt w]
puts $report [format "instances %d" [llength [$block getInsts]]]
puts $report [format "wiring_faults %s" $wiring_faults]
puts $report [format "router_violations %s" $router_violations]
puts $report [format "antenna_violations %s" $antenna_violations]
foreach corner {ss tt ff} {
    foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
        if {[llength $paths] == 0} {
            puts $report [format "%s_%s none" $kind $corner]
        } else {
            puts $report [format "%s_%s %.1f" $kind $corner [get_property [lindex $paths 0] slack]]
        }
    }
}
close $report
report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded > $build_dir/final/worst_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded > $build_dir/final/worst_hold.txt
report_design_area
