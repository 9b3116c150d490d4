# Placement stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

read_db $build_dir/floorplan/hfu.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build_dir/place
set place_density 0.65

# Keep room for routes behind the middle of the head ports
# Routed at the plain density, the rows behind head 1's east end and head 2's west end held
# 110 of the 137 router markers left in run route_80d754f, among port and hold buffers and
# the first registers of both heads' write data. A partial blockage over those rows holds
# them to half their sites during global placement, and is removed before legalization.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set blockage [odb::dbBlockage_create $block [expr {round(150.0 * $dbu)}] [expr {[$core yMax] - round(25.0 * $dbu)}] [expr {round(210.0 * $dbu)}] [$core yMax]]
$blockage setMaxDensity 50

# Place once to order the scan chains
global_placement -density $place_density

# Stitch the chains and buffer scan_en
source $flow_dir/scan_stitch.tcl

# Place again for timing
global_placement -timing_driven -routability_driven -density $place_density
odb::dbBlockage_destroy $blockage

# Put each clock mux beside its clock pin
source $flow_dir/clock_mux.tcl
foreach port {clk_core clk_cfg clk_mem} {
    set mux [clock_mux $port]
    set pin_box [[$block findBTerm $port] getBBox]
    set mux_width [[$mux getMaster] getWidth]
    set mux_height [[$mux getMaster] getHeight]
    set mux_y [expr {max([$core yMin], min([$core yMax] - $mux_height, ([$pin_box yMin] + [$pin_box yMax] - $mux_height) / 2))}]
    $mux setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - $mux_width) / 2}] $mux_y
    $mux setPlacementStatus PLACED
}

# Free the scan_en tree for repair
foreach inst [$block getInsts] {
    if {[string match scan_en_l* [$inst getName]]} {
        $inst setDoNotTouch 0
        [[$inst findITerm Y] getNet] setDoNotTouch 0
    }
}

# Buffer every switching port, so that no port drives or loads a register or a long wire alone
buffer_ports

# Repair limits and setup on estimated wires
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# Save the placement
write_db $build_dir/place/hfu.odb
write_def $build_dir/place/hfu.def
write_verilog $build_dir/place/hfu.v

# Report size and timing at the slow corner
estimate_parasitics -placement
set report [open $build_dir/place/summary.txt w]
set instances [llength [$block getInsts]]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
puts $report [format "instances %d" $instances]
puts $report [format "core_um %.3f %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
set slvt_cells 0
set std_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr std_cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / $std_cells}]]
puts $report [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]
foreach clock [all_clocks] {
    set paths [find_timing_paths -path_group [get_name $clock] -path_delay max -scenes ss -sort_by_slack]
    if {[llength $paths] == 0} {
        puts $report [format "wns_ss %s none" [get_name $clock]]
    } else {
        puts $report [format "wns_ss %s %.1f" [get_name $clock] [get_property [lindex $paths 0] slack]]
    }
}

# Report the hazard loop of each head, from its C1 search address
foreach head {0 1 2 3} {
    set start [get_cells -hierarchical "g_head?${head}?.u_head.c1_search_line*"]
    set paths [find_timing_paths -from $start -path_delay max -scenes ss -sort_by_slack]
    puts $report [format "hazard_loop_ss head%d %.1f" $head [get_property [lindex $paths 0] slack]]
}
close $report
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout cap slew} -format full_clock_expanded > $build_dir/place/worst_paths.txt

# Route globally for the congestion map only
global_route -allow_congestion -congestion_report_file $build_dir/place/congestion.rpt
