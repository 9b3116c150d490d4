# Clock tree stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

read_db $build_dir/place/hfu.odb
set_mode func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
file mkdir $build_dir/cts

# Estimate clock wires on M5, where the tree is routed
# The platform's estimate is about 51 ohm/um, nearly three times M5's.
set_wire_rc -clock -layer M5

# Split clock gates whose registers lie far apart
# A gate whose registers spread along the die drives a subtree as long, which routing makes
# later still, so each 100 um of its registers' span along x gets a copy of the gate.
source $flow_dir/clock_gates.tcl
set clock_gate_span 100
puts "cts: [split_clock_gates $block $clock_gate_span] clock gate copies"
global_connect
detailed_placement

# Find each domain's clock mux
source $flow_dir/clock_mux.tcl
set domain_mux [dict create]
foreach domain {clk_core clk_cfg clk_mem} {
    dict set domain_mux $domain [clock_mux $domain]
}
set cfg_mux [dict get $domain_mux clk_cfg]

# Build the trees of clk_core, clk_cfg and clk_mem behind their clock muxes
# The SRAM clock pins are sinks of the register tree, so a macro is clocked with its neighbours.
# SLVT buffers keep insertion under the 380 ps limit at this size; LVT ones reached 396 ps at the SRAM clock pins.
# BUFx4 is left out, because three levels of it behind a clock gate took 40 ps each.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 30
set clock_max_slew 60
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -no_timing
set ::clock_tree_built 1
estimate_parasitics -placement
report_clock_latency -digits 1

# Pad clk_cfg to the latency of clk_core
# The small clk_cfg tree comes out early, and paths between the two clocks are timed
# both ways, so delay cells at the root of the clk_cfg tree take up the difference.
set cfg_root_net [[clock_mux_output $cfg_mux] getName]
set core_latency [mean_clock_arrival clk_core ss]
set cfg_latency [mean_clock_arrival clk_cfg ss]
puts [format "cts: mean latency at ss clk_core %.1f clk_cfg %.1f" $core_latency $cfg_latency]
set clock_pad_buffer BUFx4_ASAP7_75t_SL
set clock_pad_tolerance 10
set clock_pad_limit 12
set pad_count 0
while {$core_latency - $cfg_latency > $clock_pad_tolerance && $pad_count < $clock_pad_limit} {
    insert_buffer -net $cfg_root_net -buffer_cell $clock_pad_buffer \
        -buffer_name cfg_clock_pad -net_name cfg_clock_pad_net
    incr pad_count
    estimate_parasitics -placement
    set cfg_latency [mean_clock_arrival clk_cfg ss]
    puts [format "cts: pad %d, clk_cfg %.1f" $pad_count $cfg_latency]
}
if {$core_latency - $cfg_latency > $clock_pad_tolerance} {
    puts "cts: warning, clk_cfg still [format %.1f [expr {$core_latency - $cfg_latency}]] ps early after $pad_count pads"
}
detailed_placement

# Reorder the scan chains by clock arrival
source $flow_dir/scan_reorder.tcl

# Add the shift mode and bring clk_tst to the clock muxes
source $flow_dir/modes.tcl
source $flow_dir/test_clock.tcl

# Read the constraints of both modes again, so that the port budgets follow the trees
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $flow_dir/modes.tcl
estimate_parasitics -placement
write_db $build_dir/cts/tree.odb

# Repair setup, then hold with a margin, at every corner
# Margins are in ps. The buffer cap counts cells, and the hold-buffer area is judged against its own budget of 7% of cell area after routing.
set setup_margin 10
set hold_margin 5
set hold_buffer_percent 20
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# Save the tree
write_db $build_dir/cts/hfu.odb
write_def $build_dir/cts/hfu.def
write_verilog $build_dir/cts/hfu.v

# Report the slack after the tree
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout cap slew} -format full_clock_expanded > $build_dir/cts/worst_setup.txt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -format full_clock_expanded > $build_dir/cts/worst_hold.txt
