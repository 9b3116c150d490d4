# Pin placement

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set edge_gap 1.0

# Heads on the north edge, west to east in head order
set head_width [expr {$die_width / 4}]
foreach head {0 1 2 3} {
    set left [expr {$head * $head_width + $edge_gap}]
    set right [expr {($head + 1) * $head_width - $edge_gap}]
    set_io_pin_constraint -pin_names [port_names h${head}_*] -region top:$left-$right
}

# Media port on the south edge between the log banks
set south_left [expr {$core_lx + $cluster_width}]
set south_right [expr {$core_ux - $cluster_width}]
set_io_pin_constraint -pin_names [port_names mem_*] -region bottom:$south_left-$south_right

# Configuration port on the west edge above bank 0
set side_bottom [expr {$bank_top + $macro_halo}]
set side_top [expr {$die_height - $edge_gap}]
set_io_pin_constraint -pin_names [port_names cfg_*] -region left:$side_bottom-$side_top

# Test, scan and resets on the east edge above bank 1
set test_ports [port_names {scan_* test_mode rst_*}]
set_io_pin_constraint -pin_names $test_ports -region right:$side_bottom-$side_top

# Clocks together at the middle of the north edge
# Each clock mux is placed beside its own pin and clk_tst stands among them, so the tester
# clock reaches every mux within a few microns and adds little more than the mux to each
# functional tree in shift. The pins stand on the north edge because most clk_core registers
# lie in the north half behind the head ports. From the middle of the south edge the clk_core
# tree ran about 100 um of trunk before its first branch and took 373 ps at SS (run
# clock_pins_south), while the smaller clk_mem tree has room for that trunk.
set clock_pin_order {clk_cfg clk_core clk_tst clk_mem}
set clock_pin_pitch 2.0
set clock_pin_x [expr {$die_width / 2 - ([llength $clock_pin_order] - 1) * $clock_pin_pitch / 2}]
foreach clock $clock_pin_order {
    place_pin -pin_name $clock -layer M5 -location [list $clock_pin_x $die_height] -force_to_die_boundary
    set clock_pin_x [expr {$clock_pin_x + $clock_pin_pitch}]
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2.0
