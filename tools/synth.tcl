# Synthesis of the host failover unit

lassign $argv out_dir sdc_file depth threads
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir/reports
puts "synth: depth [expr {$depth eq "" ? "default" : $depth}], $threads threads, into $out_dir"

# Read the libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Read the wires of the process
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
              $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
source $platform/setRC.tcl

# Bar cells that the layout cannot use
# Only DFFHQNx1..x3 have a scan twin (SDFHx*), which the layout swaps in after
# the floorplan. Scan flops, latches and flops with Q, a falling edge or an
# asynchronous reset are barred, and so are the thin cells that the platform bars.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Build the FIFO and tracker arrays from flops
# The write queue alone holds 8 x 543 bits.
set_memory_limit 65536

# Read the design
if {$depth eq ""} {
    read_rtl -top hfu $rtl_files
} else {
    read_rtl -top hfu -parameter TRACKER_DEPTH=$depth $rtl_files
}
read_sdc -read_dir /opt/signoff $sdc_file

# Count port delays from the registers' clock edge
# The budgets count from the mean arrival at the block's registers, so the
# tree's depth is left out of port paths here.
set_clock_latency 0 [all_clocks]

# Build
synthesize -stages $out_dir/stages
write_netlist $out_dir/hfu.v

# Report
report_results > $out_dir/reports/results.rpt
report_cell_usage > $out_dir/reports/cells.rpt
report_estimate -path_count 20 > $out_dir/reports/estimate.rpt
report_checks -path_count 20 > $out_dir/reports/checks.rpt
foreach clock {clk_core clk_cfg clk_mem} {
    report_checks -to [get_clocks $clock] -path_count 5 > $out_dir/reports/checks_$clock.rpt
}

# Count the SLVT share of standard cells
set netlist [open $out_dir/hfu.v]
set text [read $netlist]
close $netlist
set cell_count [regexp -all {_ASAP7_75t_S?L } $text]
set slvt_count [regexp -all {_ASAP7_75t_SL } $text]
set share [format %.1f [expr {100.0 * $slvt_count / max(1, $cell_count)}]]
set report [open $out_dir/reports/vt.rpt w]
puts $report "standard cells $cell_count"
puts $report "SLVT cells $slvt_count"
puts $report "SLVT share $share %"
close $report

report_results
puts "synth: $slvt_count of $cell_count standard cells are SLVT ($share %)"
puts "synth: netlist in $out_dir/hfu.v"
