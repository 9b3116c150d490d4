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

# Hold the clk_cfg registers beside the heads' C1 stage
# Every head's C1 stage reads the ownership table, and C1 sits beside the tracker, so the
# clk_cfg registers are held during placement to a box at the mean place of the C1 registers
# from the first placement. Their tree then stays short from the clock pins at the middle of
# the north edge. The AXI pins stay on the west edge, where the 950 ps port budgets leave
# room for the wire. The box holds the registers at under a third of its area, so the logic
# around them still fits in it.
set cfg_region_fill 0.3
set cfg_registers [all_registers -clock [get_clocks clk_cfg] -cells]
set c1_registers [get_cells -hierarchical "g_head*.u_head.c1_*"]
if {[llength $cfg_registers] == 0 || [llength $c1_registers] == 0} {
    error "place: found [llength $cfg_registers] clk_cfg registers and [llength $c1_registers] C1 registers"
}
set c1_x 0.0
set c1_y 0.0
foreach cell $c1_registers {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set c1_x [expr {$c1_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set c1_y [expr {$c1_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set c1_x [expr {$c1_x / [llength $c1_registers]}]
set c1_y [expr {$c1_y / [llength $c1_registers]}]
set cfg_region [odb::dbRegion_create $block cfg_registers]
$cfg_region setRegionType INCLUSIVE
set cfg_group [odb::dbGroup_create $cfg_region cfg_registers]
set cfg_area 0.0
foreach cell $cfg_registers {
    set inst [sta::sta_to_db_inst $cell]
    $cfg_group addInst $inst
    set master [$inst getMaster]
    set cfg_area [expr {$cfg_area + double([$master getWidth]) * [$master getHeight]}]
}
set cfg_half [expr {sqrt($cfg_area / $cfg_region_fill) / 2}]
set cfg_box [list \
    [expr {round(max([$core xMin], $c1_x - $cfg_half))}] [expr {round(max([$core yMin], $c1_y - $cfg_half))}] \
    [expr {round(min([$core xMax], $c1_x + $cfg_half))}] [expr {round(min([$core yMax], $c1_y + $cfg_half))}]]
odb::dbBox_create $cfg_region {*}$cfg_box
puts [format "place: %d clk_cfg registers held to %.1f %.1f %.1f %.1f um, around the mean of %d C1 registers" \
    [llength $cfg_registers] {*}[lmap value $cfg_box {expr {double($value) / $dbu}}] [llength $c1_registers]]

# Place again for timing
global_placement -timing_driven -routability_driven -density $place_density
odb::dbBlockage_destroy $blockage
odb::dbGroup_destroy $cfg_group
odb::dbRegion_destroy $cfg_region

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
