# Host failover unit, scan shift

# Times in ps and loads in fF, as in the ASAP7 libraries
source /opt/signoff/sdc.tcl

# Tester clock
create_clock -name clk_tst -period 10000 [get_ports clk_tst]
set_clock_uncertainty -setup 60 [get_clocks clk_tst]
set_clock_uncertainty -hold 10 [get_clocks clk_tst]

# Put every register on clk_tst and shift
# The tester holds test_mode and scan_en high for the whole shift, so each
# clock mux passes clk_tst and each scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the functional clock pins low and the resets inactive
# The tester keeps clk_core, clk_cfg and clk_mem low and every reset high for the whole
# shift, so the clock muxes see no second clock and no register leaves the chain.
set_case_analysis 0 [get_ports {clk_core clk_cfg clk_mem}]
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n rst_mem_n}]

# Skip the data-input checks of the scan flops
# With scan_en at 1 every scan flop takes SI, so D is never sampled in this mode. The
# library also gives D a setup and hold check with no condition on SE, which would
# time every functional path and crossing as if it were captured.
set_disable_timing -from CLK -to D [get_cells -hierarchical -filter "ref_name =~ SDF*"]

# Neighbour's driver and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a single typical view, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]

# Every other port, against the tester clock
set tst_edge [at_mean_arrival clk_tst]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$tst_edge -max 2000 $tester_inputs
set_input_delay {*}$tst_edge -min 0 $tester_inputs
set_output_delay {*}$tst_edge -max 2000 [all_outputs]
set_output_delay {*}$tst_edge -min 0 [all_outputs]
